# Slack of a final database at one corner, with the worst paths from and to each tag RAM
source $::env(BLOCK_DIR)/setup.tcl

# One corner a session, as sign-off times them
set corner $::env(CORNER)
set cell_libraries [dict get {slow CELL_LIBS fast FAST_CELL_LIBS} $corner]
foreach lib [concat $::env($cell_libraries) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/8_final.odb
read_spef $::env(BUILD_DIR)/8_final.spef
set ::clock_tree_built 1
read_constraints

report_clock_slack $::env(REPORT_DIR)/${corner}_setup.rpt
report_clock_slack $::env(REPORT_DIR)/${corner}_hold.rpt min

# Tag RAMs: the read data into each matcher, and the address and data into the RAM
set table [open $::env(REPORT_DIR)/${corner}_tag_rams.rpt w]
puts $table [format "%-9s %-5s %-6s %10s  %s" ram way check slack_ps other_end]
foreach ram [find_instances "u_analysis/g_slot*/u_matcher/*u_macro"] {
  set name [string map {[ \\[ ] \\]} [$ram getName]]
  set slot [regsub {.*g_slot\\?\[(\d)\\?\].*} [$ram getName] {\1}]
  foreach {way option} {out -from in -to} {
    foreach {delay check} {max setup min hold} {
      set path [lindex [find_timing_paths $option [get_cells $name] -path_delay $delay] 0]
      if {$path eq ""} {
        error "no timed path $way of [$ram getName]"
      }
      set points [get_property $path points]
      set end [lindex $points [expr {$way eq "out" ? "end" : 0}]]
      puts $table [format "%-9s %-5s %-6s %10.1f  %s" "tag $slot" $way $check [get_property $path slack] \
        [get_full_name [get_property $end pin]]]
    }
  }
}
close $table
report_checks -from [get_cells u_analysis.g_slot*.u_matcher.u_ram.u_macro] -path_delay max -group_path_count 4 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/${corner}_tag_ram_paths.rpt
