# Hand-off views of the final database

source $::env(BLOCK_DIR)/setup.tcl

set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)

proc pin_edge {box die} {
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return area
}

# Pin order along each edge
proc write_pin_table {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge [pin_edge $box $die]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set along [expr {$edge in {west east} ? $y : $x}]
        set rank [lsearch {north south west east area} $edge]
        lappend rows [list $rank $along [$bterm getName] [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] $edge $x $y]
      }
    }
  }
  set table [open $file w]
  puts $table [format "%-20s %-9s %-6s %-6s %10s %10s" pin direction layer edge x_um y_um]
  set ordered [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]
  foreach row [lsort -integer -index 0 $ordered] {
    lassign $row rank along name direction layer edge x y
    puts $table [format "%-20s %-9s %-6s %-6s %10.3f %10.3f" $name $direction $layer $edge $x $y]
  }
  close $table
  llength $rows
}

# Block as a top's only instance
proc write_view_wrapper {file} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set ports $name direction [string tolower [$bterm getIoType]]
    dict set ports $name width [expr {max($bit + 1, [dict exists $ports $name width] ? [dict get $ports $name width] : 0)}]
  }
  set wrapper [open $file w]
  puts $wrapper "module [$block getName]_view ([join [dict keys $ports] {, }]);"
  set connections {}
  dict for {name port} $ports {
    set range [expr {[dict get $port width] > 0 ? "\[[expr {[dict get $port width] - 1}]:0\] " : ""}]
    puts $wrapper "  [dict get $port direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  puts $wrapper "  [$block getName] u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
}

# Output arrivals, late and early
# Paths come sorted by slack, and a path with more clock reconvergence credit can arrive earlier at a port
# and still have more slack, so every path to each port is read, not only its worst.
proc output_arrivals {} {
  set arrivals {}
  foreach {delay pick} {max max min min} {
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 100000 -endpoint_path_count 100 \
                        -unique_paths_to_endpoint] {
      # clock-to-output only, not the reset's arc
      if {[get_property $path_end startpoint_clock] eq ""} {
        continue
      }
      set point [lindex [get_property $path_end points] end]
      set port [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {[dict exists $arrivals $port $delay]} {
        set arrival [tcl::mathfunc::$pick [dict get $arrivals $port $delay] $arrival]
      }
      dict set arrivals $port $delay $arrival
      dict set arrivals $port clock [get_name [get_property $path_end startpoint_clock]]
    }
  }
  foreach port [get_ports -quiet [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $arrivals $name max] || ![dict exists $arrivals $name min]} {
      error "no timed path reaches output $name"
    }
  }
  return $arrivals
}

proc write_arrivals {file arrivals} {
  set table [open $file w]
  dict for {port times} $arrivals {
    puts $table [list $port [dict get $times clock] [dict get $times max] [dict get $times min]]
  }
  close $table
}

proc read_arrivals {file} {
  set table [open $file]
  set arrivals {}
  foreach line [split [string trim [read $table]] \n] {
    lassign $line port clock late early
    dict set arrivals $port [dict create clock $clock max $late min $early]
  }
  close $table
  return $arrivals
}

# Within 1 ps or 1% of flat timing
proc compare_arrivals {flat_file view_arrivals report_file} {
  set flat [read_arrivals $flat_file]
  if {[dict size $flat] != [dict size $view_arrivals]} {
    error "[dict size $flat] outputs timed flat, [dict size $view_arrivals] in the view"
  }
  set report [open $report_file w]
  puts $report [format "%-20s %-9s %9s %9s %7s %9s %9s %7s" output clock flat_late view_late diff flat_early view_early diff]
  set worst {max 0.0 min 0.0}
  set extremes {}
  set failing 0
  dict for {port times} $flat {
    if {![dict exists $view_arrivals $port]} {
      error "output $port is not in the view"
    }
    set row [list $port [dict get $times clock]]
    foreach delay {max min} {
      set flat_time [dict get $times $delay]
      set view_time [dict get $view_arrivals $port $delay]
      set difference [expr {$view_time - $flat_time}]
      if {abs($difference) > abs([dict get $worst $delay])} {
        dict set worst $delay $difference
      }
      if {abs($difference) > max(1.0, 0.01 * abs($flat_time))} {
        incr failing
      }
      lappend row $flat_time $view_time $difference
      dict lappend extremes [list [dict get $times clock] $delay] [list $flat_time $view_time]
    }
    puts $report [format "%-20s %-9s %9.1f %9.1f %7.1f %9.1f %9.1f %7.1f" {*}$row]
  }
  foreach key [lsort [dict keys $extremes]] {
    lassign $key clock delay
    set pairs [dict get $extremes $key]
    set side [expr {$delay eq "max" ? "latest" : "earliest"}]
    puts $report [format "%s %s flat %.1f view %.1f" $clock $side \
      [tcl::mathfunc::$delay {*}[lmap pair $pairs {lindex $pair 0}]] \
      [tcl::mathfunc::$delay {*}[lmap pair $pairs {lindex $pair 1}]]]
  }
  puts $report [format "worst difference late %.1f ps, early %.1f ps, %d over the tolerance" \
    [dict get $worst max] [dict get $worst min] $failing]
  close $report
  if {$failing} {
    error "$failing clock-to-output times of the view differ from flat timing"
  }
}

switch -- $view {
  abstract {
    read_db $::env(BUILD_DIR)/8_final.odb
    write_abstract_lef -bloat_occupied_layers $handoff_dir/lef/$design.lef
    puts "pin shapes [write_pin_table $handoff_dir/$design.pins]"
    write_view_wrapper $handoff_dir/check/${design}_view.v
  }

  slow - typical - fast {
    set cell_libraries [dict get {slow CELL_LIBS typical TYPICAL_CELL_LIBS fast FAST_CELL_LIBS} $view]
    foreach lib [concat $::env($cell_libraries) $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    read_db $::env(BUILD_DIR)/8_final.odb

    # The kit's extraction rules hold one model, which serves every corner.
    define_process_corner -ext_model_index 0 $view
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
    write_spef $handoff_dir/spef/${design}_$view.spef
    read_spef $handoff_dir/spef/${design}_$view.spef
    report_parasitic_annotation

    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC_FILE)
    write_arrivals $handoff_dir/check/flat_$view.txt [output_arrivals]

    # record_valid falls with core_rst_n through the core reset synchronizer's clear. The timer follows
    # clear arcs only when told to, and then the view carries that arc for the chip's timing.
    set sta_preset_clear_arcs_enabled 1
    write_timing_model -library_name ${design}_$view $handoff_dir/lib/${design}_$view.lib
  }

  check {
    read_liberty $::env(LIBERTY_FILE)
    read_verilog $handoff_dir/check/${design}_view.v
    link_design ${design}_view

    if {[llength [get_timing_edges -from [get_pins u_block/core_rst_n] -to [get_pins u_block/record_valid]]] == 0} {
      error "the view has no arc from core_rst_n to record_valid"
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC_FILE)

    # The crossing exceptions start from all registers, which here is the block itself, so they would cover its outputs.
    unset_path_exceptions -from [get_cells u_block]
    compare_arrivals $::env(FLAT_ARRIVALS) [output_arrivals] $::env(COMPARISON)
  }

  default {
    error "unknown view $view"
  }
}
