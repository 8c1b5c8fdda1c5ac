# Release 1.1 on the final database of release 1.0: a repeated marker is no longer passed on
source $::env(BLOCK_DIR)/setup.tcl

define_corners slow fast
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set database [ord::get_db]

# Places of the start, to prove that no cell moves
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}
puts "start: [dict size $start_places] instances"

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Free room: runs of abutting fillers in each row, in database units
set site_units [database_units $site_width]
set row_fillers [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend row_fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
set runs {}
dict for {y fillers} $row_fillers {
  set run {}
  foreach filler [lsort -integer -index 0 $fillers] {
    lassign $filler x0 x1 inst
    if {[llength $run] && [lindex $run 1] == $x0} {
      lset run 1 $x1
      lset run 3 [concat [lindex $run 3] [list $inst]]
    } else {
      if {[llength $run]} {
        lappend runs $run
      }
      set run [list $x0 $x1 $y [list $inst] [$inst getOrient]]
    }
  }
  lappend runs $run
}
puts "free room: [llength $runs] runs of fillers"
unset row_fillers

# The nearest run that holds the cell; its fillers under the cell go, and the rest of the run stays free.
set removed_fillers {}
proc place_in_free_sites {inst target} {
  global runs removed_fillers site_units block
  lassign $target tx ty
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best -1
  set best_cost 1e18
  set index 0
  foreach run $runs {
    lassign $run x0 x1 y
    if {$x1 - $x0 >= $width} {
      set x [expr {$x0 + max(0, min(($x1 - $width - $x0) / $site_units, round(($tx - $width / 2 - $x0) / double($site_units)))) * $site_units}]
      set cost [expr {abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)}]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
        set best_x $x
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no free sites for [$inst getName]"
  }
  lassign [lindex $runs $best] x0 x1 y fillers orient
  set left {}
  set right {}
  foreach filler $fillers {
    lassign [$filler getLocation] fx
    set fx1 [expr {$fx + [[$filler getMaster] getWidth]}]
    if {$fx1 <= $best_x} {
      lappend left $filler
    } elseif {$fx >= $best_x + $width} {
      lappend right $filler
    } else {
      lappend removed_fillers [$filler getName]
      odb::dbInst_destroy $filler
    }
  }
  $inst setOrient $orient
  $inst setLocation $best_x $y
  $inst setPlacementStatus PLACED
  set runs [lreplace $runs $best $best]
  if {$best_x > $x0} {
    lappend runs [list $x0 $best_x $y $left $orient]
  }
  if {$best_x + $width < $x1} {
    lappend runs [list [expr {$best_x + $width}] $x1 $y $right $orient]
  }
  puts [format "placed %s (%s) at %.3f %.3f, %.2f um from its pins" [$inst getName] [[$inst getMaster] getName] \
    [microns $best_x] [microns $y] [microns $best_cost]]
}

proc add_cell {name master inputs} {
  global block database new_cells dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master]} {
      error "$master is on the dont-use list"
    }
  }
  set inst [odb::dbInst_create $block [$database findMaster $master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType SIGNAL
  [$inst findITerm Y] connect $output
  lappend new_cells $inst
  return $inst
}

# The registers of each lane, found by name. Synthesis kept every register's polarity, so each holds its
# RTL value and QN its complement: a count of zero is all QN high, and a set flag a low QN.
set receive_cells [find_instances "u_front/g_lane*/u_receive/*"]
proc receive_register {lane name} {
  global receive_cells
  set found {}
  foreach inst $receive_cells {
    if {[string match "u_front/g_lane\\\[$lane\\\]/u_receive/$name\$_*" [source_path [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "lane $lane register $name: [llength $found] matches"
  }
  set inst [lindex $found 0]
  if {[$inst findITerm QN] == "NULL" || [$inst findITerm Q] != "NULL"} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a flop with QN alone"
  }
  return $inst
}

# Block valid takes a marker only when some block was kept since the last one:
# D = old D and (count not zero or not exact or not known), in five cells a lane
set routing_layers M2-M7
set_routing_layers -signal $routing_layers -clock M6-M7
global_route -start_incremental
set new_cells {}
set touched_nets {}
foreach lane {0 1 2 3} {
  # Brackets in the flat names are escaped, as the netlist reader stores them
  set prefix "u_front.g_lane\\\[$lane\\\].u_receive"
  set valid [receive_register $lane block_valid_q]
  set exact_low [[receive_register $lane marker_exact_q] findITerm QN]
  set known_low [[receive_register $lane marker_known_q] findITerm QN]
  set count_low {}
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend count_low [[receive_register $lane "marker_count_q\\\[$bit\\\]"] findITerm QN]
  }
  set count_nets [lmap iterm $count_low {$iterm getNet}]
  set valid_input [$valid findITerm D]
  set old_next [$valid_input getNet]
  lappend touched_nets $old_next [$exact_low getNet] [$known_low getNet] {*}$count_nets

  set low [add_cell $prefix.repeat_count_low AND5x1_ASAP7_75t_R \
    [list A [lindex $count_nets 0] B [lindex $count_nets 1] C [lindex $count_nets 2] D [lindex $count_nets 3] E [lindex $count_nets 4]]]
  set middle [add_cell $prefix.repeat_count_middle AND5x1_ASAP7_75t_R \
    [list A [lindex $count_nets 5] B [lindex $count_nets 6] C [lindex $count_nets 7] D [lindex $count_nets 8] E [lindex $count_nets 9]]]
  set high [add_cell $prefix.repeat_count_high AND4x1_ASAP7_75t_R \
    [list A [lindex $count_nets 10] B [lindex $count_nets 11] C [lindex $count_nets 12] D [lindex $count_nets 13]]]
  set nonzero [add_cell $prefix.repeat_count_nonzero NAND3x1_ASAP7_75t_R \
    [list A [output_net $low] B [output_net $middle] C [output_net $high]]]
  $valid_input disconnect
  set gate [add_cell $prefix.repeat_marker_gate OA31x2_ASAP7_75t_R \
    [list A1 [output_net $nonzero] A2 [$exact_low getNet] A3 [$known_low getNet] B1 $old_next]]
  $valid_input connect [output_net $gate]

  # Each count gate beside its flops, the NAND between them, the last gate between its inputs and block valid
  foreach {count_gate pins} [list $low [lrange $count_low 0 4] $middle [lrange $count_low 5 9] $high [lrange $count_low 10 13]] {
    place_in_free_sites $count_gate [centre_of [lmap iterm $pins {pin_centre $iterm}]]
  }
  place_in_free_sites $nonzero [centre_of [lmap cell [list $low $middle $high] {pin_centre [$cell findITerm Y]}]]
  set driver {}
  foreach iterm [$old_next getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_centre $iterm]
    }
  }
  place_in_free_sites $gate [centre_of [list [pin_centre [$nonzero findITerm Y]] [pin_centre $exact_low] \
    [pin_centre $known_low] $driver [pin_centre $valid_input] [pin_centre $valid_input]]]
}
puts "added [llength $new_cells] cells, took out [llength $removed_fillers] fillers"

# Only the new cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# The self-test moves one start cell by a site, which the check below must catch
if {[info exists ::env(SELF_TEST)]} {
  set shifted [receive_register 0 block_valid_q]
  lassign [$shifted getLocation] x y
  $shifted setLocation [expr {$x + $site_units}] $y
}

# Every start cell but the fillers taken out stays, in its place
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  incr kept
  if {[list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
    puts "moved: $name"
    incr moved
  }
}
set gone [expr {[dict size $start_places] - $kept - [llength $removed_fillers]}]
if {$moved || $gone} {
  error "$moved start cells moved and $gone removed besides the fillers taken out"
}
puts "start cells: $kept kept in place, none moved, [llength $removed_fillers] fillers taken out"
foreach inst $new_cells {
  puts [format "new cell %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]] [$inst getOrient]]
}

# Wires of every net whose pins changed are drawn again
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets with pins changed: [llength $touched_nets], new nets: [llength $new_cells]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/7_route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $::env(REPORT_DIR)/7_route_drc.rpt
if {[file size $::env(REPORT_DIR)/7_route_drc.rpt] > 0} {
  error "routing faults left, see $::env(REPORT_DIR)/7_route_drc.rpt"
}
check_placement -verbose

set report [open $::env(REPORT_DIR)/7_route_eco.rpt w]
foreach inst $new_cells {
  puts $report [format "added %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]] [$inst getOrient]]
}
foreach name [lsort $removed_fillers] {
  puts $report "removed_filler $name"
}
foreach net $touched_nets {
  puts $report "rewired [$net getName]"
}
puts $report "moved $moved"
close $report

write_stage 7_route
