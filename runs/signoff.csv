name,figure,value
mapusa_htg,bench_counted_losses,0
mapusa_htg,bench_cycles,16025
mapusa_htg,bench_lost_records,0
mapusa_htg,bench_records_per_cycle,4
mapusa_htg,bench_scan_cadence_ns,2042.2
mapusa_htg,cell_area_um2,13021.4
mapusa_htg,core_area_um2,34095.6
mapusa_htg,die_area_um2,35308.7
mapusa_htg,excepted_endpoints,1636
mapusa_htg,exceptions,45
mapusa_htg,hold_slack_ns,0.012145
mapusa_htg,max_delays_ns,0.6
mapusa_htg,period_ns,0.9411
mapusa_htg,power_mw,161.544
mapusa_htg,setup_slack_ns,0.033892
mapusa_htg,synth_cells,72774
mapusa_htg,timed_endpoints,86753
mapusa_htg,wire_length_um,655201
mapusa_htg_eco1,bench_counted_losses,0
mapusa_htg_eco1,bench_cycles,16025
mapusa_htg_eco1,bench_lost_records,0
mapusa_htg_eco1,bench_records_per_cycle,4
mapusa_htg_eco1,bench_scan_cadence_ns,2042.2
mapusa_htg_eco1,cell_area_um2,13024.3
mapusa_htg_eco1,core_area_um2,34095.6
mapusa_htg_eco1,die_area_um2,35308.7
mapusa_htg_eco1,excepted_endpoints,1636
mapusa_htg_eco1,exceptions,45
mapusa_htg_eco1,hold_slack_ns,0.012144
mapusa_htg_eco1,max_delays_ns,0.6
mapusa_htg_eco1,period_ns,0.9411
mapusa_htg_eco1,power_mw,161.545
mapusa_htg_eco1,setup_slack_ns,0.033892
mapusa_htg_eco1,synth_cells,72721
mapusa_htg_eco1,timed_endpoints,86753
mapusa_htg_eco1,wire_length_um,655470
mapusa_htg_release12,bench_counted_losses,0
mapusa_htg_release12,bench_cycles,16025
mapusa_htg_release12,bench_lost_records,0
mapusa_htg_release12,bench_records_per_cycle,4
mapusa_htg_release12,bench_scan_cadence_ns,2042.2
mapusa_htg_release12,cell_area_um2,13252.1
mapusa_htg_release12,core_area_um2,34095.6
mapusa_htg_release12,die_area_um2,35308.7
mapusa_htg_release12,excepted_endpoints,1636
mapusa_htg_release12,exceptions,45
mapusa_htg_release12,hold_slack_ns,0.014775
mapusa_htg_release12,max_delays_ns,0.6
mapusa_htg_release12,period_ns,0.9411
mapusa_htg_release12,power_mw,161.685
mapusa_htg_release12,setup_slack_ns,0.031203
mapusa_htg_release12,synth_cells,72721
mapusa_htg_release12,timed_endpoints,86753
mapusa_htg_release12,wire_length_um,740950
mapusa_htg_release13,bench_counted_losses,0
mapusa_htg_release13,bench_cycles,16025
mapusa_htg_release13,bench_lost_records,0
mapusa_htg_release13,bench_records_per_cycle,4
mapusa_htg_release13,bench_scan_cadence_ns,2042.2
mapusa_htg_release13,cell_area_um2,13252.1
mapusa_htg_release13,core_area_um2,34095.6
mapusa_htg_release13,die_area_um2,35308.7
mapusa_htg_release13,excepted_endpoints,1652
mapusa_htg_release13,exceptions,45
mapusa_htg_release13,hold_slack_ns,0.012556
mapusa_htg_release13,max_delays_ns,0.6
mapusa_htg_release13,period_ns,0.9411
mapusa_htg_release13,power_mw,161.736
mapusa_htg_release13,setup_slack_ns,0.031563
mapusa_htg_release13,synth_cells,72960
mapusa_htg_release13,timed_endpoints,86893
mapusa_htg_release13,wire_length_um,747161
mapusa_htg_release14,bench_counted_losses,0
mapusa_htg_release14,bench_cycles,16025
mapusa_htg_release14,bench_lost_records,0
mapusa_htg_release14,bench_records_per_cycle,4
mapusa_htg_release14,bench_scan_cadence_ns,2042.2
mapusa_htg_release14,cell_area_um2,13443.4
mapusa_htg_release14,core_area_um2,34095.6
mapusa_htg_release14,die_area_um2,35308.7
mapusa_htg_release14,excepted_endpoints,1652
mapusa_htg_release14,exceptions,45
mapusa_htg_release14,hold_slack_ns,0.011986
mapusa_htg_release14,max_delays_ns,0.6
mapusa_htg_release14,period_ns,0.9411
mapusa_htg_release14,power_mw,161.964
mapusa_htg_release14,setup_slack_ns,0.037161
mapusa_htg_release14,synth_cells,74216
mapusa_htg_release14,timed_endpoints,86973
mapusa_htg_release14,wire_length_um,825828
