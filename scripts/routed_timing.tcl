# Routed block with extracted parasitics at one corner, for the clock and Gray bus checks

proc require_file {variable} {
  if {![info exists ::env($variable)]} {
    error "no file named in $variable"
  }
  if {![file readable $::env($variable)]} {
    error "missing $variable $::env($variable)"
  }
  return $::env($variable)
}

proc corner_libraries {corner} {
  switch -- $corner {
    slow {
      return [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
    }
    fast {
      return [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)]
    }
    default {
      error "unknown corner $corner"
    }
  }
}

proc read_routed {corner} {
  set def_file [require_file DEF_FILE]
  set spef_file [require_file SPEF_FILE]
  set sdc_file [require_file SDC_FILE]
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_def $def_file
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  puts "design $def_file"
  puts "parasitics $spef_file"
  puts "corner $corner"
}

# Every driver in the clock network with a load must carry extracted wires.
# Unconnected outputs of adders and buffers with no load have none, and are only counted.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [string trim [sta::redirect_string_end]] \n]
  if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
    error "parasitic annotation report not understood: [lindex $lines 0]"
  }
  set clock_drivers {}
  set idle_drivers {}
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![llength [get_property $pin clocks]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
      lappend idle_drivers $name
    } else {
      lappend clock_drivers $name
    }
  }
  puts "unannotated drivers $count, [llength $clock_drivers] of them in a clock network"
  puts "clock buffers that drive nothing: [llength $idle_drivers] $idle_drivers"
  if {[llength $clock_drivers]} {
    error "clock drivers without parasitics: [lrange $clock_drivers 0 9]"
  }
}
