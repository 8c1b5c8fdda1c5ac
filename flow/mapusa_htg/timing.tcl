# Slack of a final database at one corner, with the paths into the lanes' block valid registers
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

# Block valid of each lane, where the release 1.1 gates end
set table [open $::env(REPORT_DIR)/${corner}_block_valid.rpt w]
puts $table [format "%-44s %-6s %10s  %s" endpoint check slack_ps startpoint]
set paths {}
foreach inst [find_instances "u_front/g_lane*/u_receive/block_valid_q*"] {
  set pin [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/D"]
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
    if {$path eq ""} {
      error "no timed path ends at [$inst getName]/D"
    }
    set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    puts $table [format "%-44s %-6s %10.1f  %s" [$inst getName] $check [get_property $path slack] $start]
    lappend paths $path
  }
}
close $table
report_checks -to [get_pins -of_objects [get_cells -quiet {u_front.g_lane*.u_receive.block_valid_q*}] -filter "direction == input"] \
  -path_delay min_max -group_path_count 8 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/${corner}_block_valid_paths.rpt

# Paths through each gate that release 1.1 adds, none in release 1.0
set table [open $::env(REPORT_DIR)/${corner}_new_gates.rpt w]
puts $table [format "%-50s %-6s %10s  %s" gate check slack_ps startpoint]
foreach inst [find_instances "u_front/g_lane*/u_receive/repeat_*"] {
  set pin [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/Y"]
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
    if {$path eq ""} {
      error "no timed path through [$inst getName]"
    }
    set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    puts $table [format "%-50s %-6s %10.1f  %s" [$inst getName] $check [get_property $path slack] $start]
  }
}
close $table
