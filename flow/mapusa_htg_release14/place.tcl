source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/scan.tcl
read_stage 3_pdn
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# Density a little over the starting utilization leaves the placer room near the RAMs.
set density 0.62

# A deskew RAM stands across the north half, and the wires that cross it have M6 alone over it.
# Global placement leaves out the strip behind it, where cells could reach the lane or the centre only across it,
# and the passages above and below it, where the other wires go round it.
set behind_ram 10.0
set passage 12.0
set top [microns [[[ord::get_db_block] getCoreArea] yMax]]
foreach ram [find_instances "u_front/g_lane*/u_deskew/u_ram/u_macro"] {
  set box [$ram getBBox]
  set left [expr {[microns [$box xMin]] - $pin_edge_halo}]
  set right [expr {[microns [$box xMax]] + $pin_edge_halo}]
  set bottom [expr {[microns [$box yMin]] - $macro_halo}]
  set ceiling [expr {[microns [$box yMax]] + $macro_halo}]
  if {[$ram getOrient] eq "MY"} {
    create_blockage -soft -region [list [expr {$left - $behind_ram}] $bottom $left $ceiling]
  } else {
    create_blockage -soft -region [list $right $bottom [expr {$right + $behind_ram}] $ceiling]
  }
  create_blockage -soft -region [list $left [expr {$bottom - $passage}] $right $bottom]
  if {$ceiling < $top} {
    create_blockage -soft -region [list $left $ceiling $right $top]
  }
}

# Units held in regions during global placement, each with its registers and every gate whose fan-out
# reaches that unit's registers and RAMs alone. Each matcher's region is the channel at its tag RAM's
# pins and the RAM's own column, and each lane's receive path and elastic buffer take a band under
# its pins. Every region is sized for its cells at the region density.
set region_density 0.5
set cone_net_limit 40
set rams [find_instances *u_macro]
set tag_rams [find_instances "u_analysis/g_slot*/u_matcher/*u_macro"]
set units {}
for {set slot 0} {$slot < [llength $tag_rams]} {incr slot} {
  lappend units matcher_$slot [list "u_analysis/g_slot\\\[$slot\\\]/u_matcher/*"]
}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend units lane_$lane [list "u_front/g_lane\\\[$lane\\\]/u_receive/*" "u_front/g_lane\\\[$lane\\\]/u_elastic/*"]
}
lappend units row_buffer [list "u_front/u_output/g_row*"]
set counter_rams [find_instances "u_analysis/g_hist*/u_histogram/g_copy*/u_counter/u_ram/u_macro"]
set counter_units {}
foreach ram $counter_rams {
  regexp {g_hist\[(\d+)\]/u_histogram/g_copy\[(\d+)\]} [source_path [$ram getName]] -> histogram copy
  lappend units counter_${histogram}_$copy [list "u_analysis/g_hist\\\[$histogram\\\]/u_histogram/g_copy\\\[$copy\\\]/u_counter/*"]
  lappend counter_units $ram counter_${histogram}_$copy
}

# Area of a box less the RAMs in it with their keep-outs
proc free_area {x0 y0 x1 y1} {
  global macro_halo rams
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach ram $rams {
    set box [$ram getBBox]
    set left [expr {max($x0, [microns [$box xMin]] - $macro_halo)}]
    set right [expr {min($x1, [microns [$box xMax]] + $macro_halo)}]
    set bottom [expr {max($y0, [microns [$box yMin]] - $macro_halo)}]
    set ceiling [expr {min($y1, [microns [$box yMax]] + $macro_halo)}]
    if {$right > $left && $ceiling > $bottom} {
      set area [expr {$area - ($right - $left) * ($ceiling - $bottom)}]
    }
  }
  return $area
}

# Registers and RAMs of each unit, then the gates in their fan-in cones
set unit_members [dict create]
set gate_units [dict create]
foreach {unit patterns} $units {
  set members {}
  foreach pattern $patterns {
    lappend members {*}[find_instances $pattern]
  }
  dict set unit_members $unit $members
  set queue {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE clk} && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen $net] || [llength [$net getITerms]] > $cone_net_limit} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      dict lappend gate_units $driver $unit
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
}
dict for {gate owners} $gate_units {
  set owners [lsort -unique $owners]
  if {[llength $owners] == 1} {
    dict lappend unit_members [lindex $owners 0] $gate
  }
}

proc unit_cells {unit} {
  global unit_members
  set cells {}
  foreach inst [dict get $unit_members $unit] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

# Region boxes: x0 y0 x1 y1 in um
set boxes [dict create]
set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
set core_right [microns [[[ord::get_db_block] getCoreArea] xMax]]
foreach ram $tag_rams {
  set slot [lsearch -exact $tag_rams $ram]
  set box [$ram getBBox]
  set ram_left [microns [$box xMin]]
  set ram_right [microns [$box xMax]]

  # The channel runs from the pin edge to the next RAM's back, or to the middle of a shared channel.
  if {[$ram getOrient] eq "MY"} {
    set x0 [expr {$ram_left - $macro_halo}]
    set next [lindex $tag_rams [expr {$slot + 1}]]
    if {[$next getOrient] eq "MY"} {
      set x1 [expr {[microns [[$next getBBox] xMin]] - $macro_halo}]
    } else {
      set x1 [expr {($ram_right + [microns [[$next getBBox] xMin]]) / 2.0}]
    }
  } else {
    set x1 [expr {$ram_right + $macro_halo}]
    set previous [lindex $tag_rams [expr {$slot - 1}]]
    if {[$previous getOrient] eq "R0"} {
      set x0 [expr {[microns [[$previous getBBox] xMax]] + $macro_halo}]
    } else {
      set x0 [expr {([microns [[$previous getBBox] xMax]] + $ram_left) / 2.0}]
    }
  }
  set y0 [expr {[microns [$box yMin]] - $macro_halo}]
  set needed [expr {[cell_area [unit_cells matcher_$slot]] / $region_density}]
  set y1 $y0
  while {[free_area $x0 $y0 $x1 $y1] < $needed} {
    set y1 [expr {$y1 + $row_height}]
    if {$y1 > $top} {
      error "no room for matcher $slot's region above $y0 um"
    }
  }
  dict set boxes matcher_$slot [list $x0 $y0 $x1 $y1]
}

# Each lane's receive path and elastic buffer under its pins, from the north edge down
set lane_half_width 30.0
for {set lane 0} {$lane < 4} {incr lane} {
  set centre [expr {(2 * $lane + 1) * $die_width / 8.0}]
  set x0 [expr {max($core_left, $centre - $lane_half_width)}]
  set x1 [expr {min($core_right, $centre + $lane_half_width)}]
  set needed [expr {[cell_area [unit_cells lane_$lane]] / $region_density}]
  set y0 $top
  while {[free_area $x0 $y0 $x1 $top] < $needed} {
    set y0 [expr {$y0 - $row_height}]
  }
  dict set boxes lane_$lane [list $x0 $y0 $x1 $top]
}

# The row buffer takes the read data of all four deskew RAMs. It stands in the channel between the RAMs of
# lanes 2 and 3, whose pin edges face it, from the bottom of lane 3's band down.
set deskew_rams [lsort -real -index 1 [lmap ram [find_instances "u_front/g_lane*/u_deskew/u_ram/u_macro"] {
  list $ram [microns [[$ram getBBox] xMin]]
}]]
set x0 [expr {[microns [[[lindex $deskew_rams end-1 0] getBBox] xMax]] + $pin_edge_halo}]
set x1 [expr {[microns [[[lindex $deskew_rams end 0] getBBox] xMin]] - $pin_edge_halo}]
set y1 [lindex [dict get $boxes lane_3] 1]
set needed [expr {[cell_area [unit_cells row_buffer]] / $region_density}]
set y0 $y1
while {[free_area $x0 $y0 $x1 $y1] < $needed} {
  set y0 [expr {$y0 - $row_height}]
}
dict set boxes row_buffer [list $x0 $y0 $x1 $y1]

# Each histogram copy's increment loop stands at its RAM's pins, in its half of the channel that the RAM
# shares with its facing copy, from the bottom of the RAM upwards.
foreach {ram counter} $counter_units {
  set box [$ram getBBox]
  set ram_left [microns [$box xMin]]
  set ram_right [microns [$box xMax]]
  set facing {}
  foreach other $counter_rams {
    set other_box [$other getBBox]
    if {[$ram getOrient] eq "MY" && [microns [$other_box xMin]] > $ram_right} {
      lappend facing [microns [$other_box xMin]]
    } elseif {[$ram getOrient] ne "MY" && [microns [$other_box xMax]] < $ram_left} {
      lappend facing [microns [$other_box xMax]]
    }
  }
  if {[$ram getOrient] eq "MY"} {
    set x0 [expr {$ram_right + $macro_halo}]
    set x1 [expr {[llength $facing] ? ($ram_right + [tcl::mathfunc::min {*}$facing]) / 2.0 : $core_right}]
  } else {
    set x1 [expr {$ram_left - $macro_halo}]
    set x0 [expr {[llength $facing] ? ($ram_left + [tcl::mathfunc::max {*}$facing]) / 2.0 : $core_left}]
  }
  set y0 [expr {[microns [$box yMin]] - $macro_halo}]
  set needed [expr {[cell_area [unit_cells $counter]] / $region_density}]
  set y1 $y0
  while {[free_area $x0 $y0 $x1 $y1] < $needed} {
    set y1 [expr {$y1 + $row_height}]
    if {$y1 > $top} {
      error "no room for the region of $counter above $y0 um"
    }
  }
  dict set boxes $counter [list $x0 $y0 $x1 $y1]
}

# No two regions overlap
foreach {first patterns} $units {
  lassign [dict get $boxes $first] a0 b0 a1 b1
  foreach {second patterns} $units {
    lassign [dict get $boxes $second] c0 d0 c1 d1
    if {$first ne $second && $a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1} {
      error "the regions of $first and $second overlap"
    }
  }
}

set region_report [open $::env(REPORT_DIR)/4_place_regions.rpt w]
foreach {unit patterns} $units {
  lassign [dict get $boxes $unit] x0 y0 x1 y1
  set cells [unit_cells $unit]
  set area [cell_area $cells]
  set free [free_area $x0 $y0 $x1 $y1]
  if {$area > $free * 0.8} {
    error "$unit has [format %.0f $area] um2 of cells for [format %.0f $free] um2 of region"
  }
  set region [odb::dbRegion_create [ord::get_db_block] ${unit}_region]
  odb::dbBox_create $region [database_units $x0] [database_units $y0] [database_units $x1] [database_units $y1]
  set group [odb::dbGroup_create $region ${unit}_group]
  foreach inst $cells {
    $group addInst $inst
  }
  puts $region_report [format "%-10s %5d cells, %6.0f um2 in %.1f to %.1f by %.1f to %.1f um, %6.0f um2 free, %3.0f%%" \
    $unit [llength $cells] $area $x0 $x1 $y0 $y1 $free [expr {100.0 * $area / $free}]]
}
close $region_report

# First pass, then the chains by location, then a second pass with the chains in
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
stitch_scan_chains
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1 -incremental

# The regions guide global placement only, so that repair and legalization may use any free site.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Spare cells in islands on a grid over the core, for metal-only fixes. Each island has the gates of
# release 1.1's fix, inverters, a buffer, AOI and OAI gates, the AO22 that serves as a multiplexer, an
# XOR for counters and two scan flops. Every input, the flops' clocks included, is tied low by the
# island's own tie cell, the outputs stay open, and the cells are kept from repair.
set spare_mix {
  INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1
  AND4x1 1 AND5x1 1 NAND3x1 1 OA31x2 1 XOR2x1 1 SDFHx1 2
}
set spare_columns 8
set spare_rows 5
set spare_vt R
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set column_pitch [expr {[microns [$core dx]] / $spare_columns}]
set row_pitch [expr {[microns [$core dy]] / $spare_rows}]
set spares {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set island [expr {$row * $spare_columns + $column}]
    set x [expr {$core_left + ($column + 0.5) * $column_pitch - 4.0}]
    set y [expr {$core_bottom + ($row + 0.5) * $row_pitch}]

    # An island that falls on a RAM's keep-out moves along its row to the nearest place where all of it
    # stands clear of every keep-out.
    set island_width 0.0
    foreach {kind count} $spare_mix {
      set island_width [expr {$island_width + $count * [microns [[$db findMaster ${kind}_ASAP7_75t_$spare_vt] getWidth]]}]
    }
    set start $x
    for {set shift 0.0} {$shift < $column_pitch} {set shift [expr {$shift + $site_width}]} {
      set clear 0
      foreach candidate [list [expr {$start - $shift}] [expr {$start + $shift}]] {
        if {$candidate < $core_left || $candidate + $island_width > $core_left + [microns [$core dx]]} {
          continue
        }
        set clear 1
        foreach ram $rams {
          set box [$ram getBBox]
          if {$candidate < [microns [$box xMax]] + $pin_edge_halo && $candidate + $island_width > [microns [$box xMin]] - $pin_edge_halo
              && $y + $row_height > [microns [$box yMin]] - $macro_halo && $y < [microns [$box yMax]] + $macro_halo} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set x $candidate
          break
        }
      }
      if {$clear} {
        break
      }
    }
    if {!$clear} {
      error "no room for spare island $island in its row"
    }

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$spare_vt] spare_${island}_tie]
    set tie_net [odb::dbNet_create $block spare_${island}_low]
    [$tie findITerm L] connect $tie_net
    lappend spares $tie
    set index 0
    foreach {kind count} $spare_mix {
      for {set copy 0} {$copy < $count} {incr copy} {
        set master [$db findMaster ${kind}_ASAP7_75t_$spare_vt]
        set spare [odb::dbInst_create $block $master spare_${island}_[string tolower $kind]_$copy]
        foreach iterm [$spare getITerms] {
          if {[$iterm isInputSignal] || [$iterm isClocked]} {
            $iterm connect $tie_net
          }
        }
        lappend spares $spare
        incr index
      }
    }
    set offset 0.0
    foreach spare [lrange $spares end-$index end] {
      $spare setLocation [database_units [expr {$x + $offset}]] [database_units $y]
      $spare setPlacementStatus PLACED
      set offset [expr {$offset + [microns [[$spare getMaster] getWidth]]}]
    }
  }
}
global_connect
set_dont_touch [get_cells spare_*]
puts "spare cells: [llength $spares] in [expr {$spare_columns * $spare_rows}] islands"

# A buffer at every port, then buffers for slew, load and fan-out, scan_en's tree among them
buffer_ports
estimate_parasitics -placement
repair_design

# Setup repair on placement parasitics, before the clock tree
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_slack $::env(REPORT_DIR)/4_place_clock_slack.rpt
report_timing_paths $::env(REPORT_DIR)/4_place_paths.rpt
report_utilization $::env(REPORT_DIR)/4_place_utilization.rpt
report_thresholds $::env(REPORT_DIR)/4_place_thresholds.rpt $slvt_limit

write_stage 4_place
write_verilog $::env(BUILD_DIR)/4_place.v
