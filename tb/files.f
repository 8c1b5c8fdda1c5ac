model/htg_ref_matcher.sv
model/htg_ref_histogram.sv
model/htg_ref_analysis.sv
tb/htg_tb_source.sv
tb/htg_tb_lane_tx.sv
tb/htg_tb_ready.sv
tb/htg_tb_clock_gate_cell.sv
tb/htg_tb_inverter_cell.sv
tb/htg_tb_and_or_cell.sv
tb/htg_tb_ring_host.sv
tb/htg_tb.sv
