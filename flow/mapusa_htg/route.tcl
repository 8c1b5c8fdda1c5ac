source $::env(BLOCK_DIR)/setup.tcl
read_stage_corners 6_groute
set ::clock_tree_built 1
read_constraints
# M1 holds the cells' pins, so wires start on M2
set routing_layers M2-M7
set_routing_layers -signal $routing_layers -clock M6-M7
read_guides $::env(BUILD_DIR)/6_groute.guide

# Extracted wires need less hold margin than the estimates before them
set routed_hold_margin 10

detailed_route -output_drc $::env(REPORT_DIR)/7_route_drc.rpt -verbose 1

# Boxes and nets of the faults that the router left
proc route_faults {file} {
  set faults {}
  set names {}
  set report [open $file r]
  foreach line [split [read $report] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        lappend names $name
      }
    }
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend faults [list $x0 $y0 $x1 $y1 $names]
      set names {}
    }
  }
  close $report
  return $faults
}

# A fault at a cell pin is a pin hemmed in by its neighbours. The cells under it get two free sites on
# each side, and the nets of every cell that moved are routed again. Other cells stay where they are.
proc route_again {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set faults [route_faults $::env(REPORT_DIR)/7_route_drc.rpt]
    if {![llength $faults]} {
      break
    }
    set block [ord::get_db_block]
    set crowded {}
    set nets {}
    foreach fault $faults {
      lassign $fault x0 y0 x1 y1 names
      set margin 0.05
      foreach name $names {
        set net [$block findNet $name]
        if {$net == "NULL"} {
          continue
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set box [$inst getBBox]
          if {![[$inst getMaster] isBlock] && [microns [$box xMin]] <= $x1 + $margin && [microns [$box xMax]] >= $x0 - $margin
              && [microns [$box yMin]] <= $y1 + $margin && [microns [$box yMax]] >= $y0 - $margin} {
            lappend crowded $inst
          }
        }
      }
    }
    set crowded [lsort -unique $crowded]
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before $inst [$inst getLocation]
    }
    if {[llength $crowded]} {
      set_placement_padding -instances [lmap inst $crowded {$inst getName}] -left 2 -right 2
      detailed_placement
    }
    foreach inst [$block getInsts] {
      if {[$inst getLocation] ne [dict get $before $inst]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
    set nets [lsort -unique $nets]
    puts "routing again, round $round: [llength $crowded] cells given room, [llength $nets] nets"
    foreach net $nets {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $::env(REPORT_DIR)/7_route_drc.rpt -verbose 1
  }
}

route_again 2

# Setup and hold at both corners on extracted wires; each round is routed and extracted again
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin 5 -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
detailed_route -check_only -output_drc $::env(REPORT_DIR)/7_route_drc.rpt
route_again 2

# Scan shift times scan_en and the reset ports against the shift clocks, so their hold is repaired
# in that mode. The functional mode bounds the same reset paths by a maximum delay, which this session
# no longer sees, so the shift repair keeps no margin and mends slew as it goes.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
repair_routed_timing -setup_margin 0 -hold_margin 0 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
detailed_route -check_only -output_drc $::env(REPORT_DIR)/7_route_drc.rpt
route_again 2

check_placement -verbose

write_stage 7_route
