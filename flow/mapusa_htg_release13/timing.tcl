# Slack of a final database at one corner and in one mode, with the paths and clock leaves that release 1.3 touches
source $::env(BLOCK_DIR)/setup.tcl

# One corner a session, as sign-off times them
set corner $::env(CORNER)
set mode [expr {[string match *shift* $::env(SDC_FILE)] ? "shift" : "func"}]
set cell_libraries [dict get {slow CELL_LIBS fast FAST_CELL_LIBS} $corner]
foreach lib [concat $::env($cell_libraries) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/8_final.odb
read_spef $::env(BUILD_DIR)/8_final.spef
set ::clock_tree_built 1
read_constraints

set prefix $::env(REPORT_DIR)/${corner}_$mode
report_clock_slack ${prefix}_setup.rpt
report_clock_slack ${prefix}_hold.rpt min
report_check_types -max_slew -max_capacitance -violators > ${prefix}_electrical.rpt

# The record of the fix: the spare cells used and the flops joined to a leaf and a chain
set used {}
set joined {}
set file [open $::env(ECO_FIX)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "joined"} {
    lappend joined [lrange $line 1 end]
  } else {
    lappend used [list [lindex $line 2] [lindex $line 0]]
  }
}
close $file
if {![llength $used] || ![llength $joined]} {
  error "no cells or no flops in $::env(ECO_FIX)"
}

proc quoted {name} {
  return $name
}

proc worst_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    return "untimed"
  }
  format %.1f [get_property $path slack]
}

# Clock arrival at the flop ahead of which each group of spare flops was joined, on the same leaf. In the start
# database the spares are not on the leaf, so the difference between the two runs is the shift that they cause.
set table [open ${prefix}_leaves.rpt w]
puts $table [format "%-40s %-16s %12s %12s" leaf flop_after late_ps early_ps]
foreach entry [lsort -unique -index 2 $joined] {
  lassign $entry flop domain leaf next
  set pin [get_pins [quoted $next]/CLK]
  puts $table [format "%-40s %-16s %12.1f %12.1f" $leaf [lindex [split $next .] end] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $table

# Worst paths through each used spare, in this database only
if {[llength [get_nets -quiet eco13_*]]} {
  set table [open ${prefix}_new_cells.rpt w]
  puts $table [format "%-24s %-36s %10s %10s" cell role setup_ps hold_ps]
  foreach entry $used {
    lassign $entry cell role
    set output [expr {[string match *sdfh* $cell] ? "QN" : "Y"}]
    set through [get_pins [quoted $cell]/$output]
    puts $table [format "%-24s %-36s %10s %10s" $cell $role [worst_slack -through $through -path_delay max] \
      [worst_slack -through $through -path_delay min]]
    if {$output eq "QN"} {
      foreach pin {D SI} {
        set end [get_pins [quoted $cell]/$pin]
        puts $table [format "%-24s %-36s %10s %10s" $cell/$pin "into $role" [worst_slack -to $end -path_delay max] \
          [worst_slack -to $end -path_delay min]]
      }
    }
  }
  foreach next [lsort -unique [lmap entry $joined {lindex $entry 3}]] {
    set end [get_pins [quoted $next]/SI]
    puts $table [format "%-24s %-36s %10s %10s" [lindex [split $next .] end]/SI "scan input after the spares" \
      [worst_slack -to $end -path_delay max] [worst_slack -to $end -path_delay min]]
  }
  close $table
}
