source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/scan.tcl

read_libraries
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $design
read_constraints

# Fixed outline, a whole number of rows and sites inside the core margin
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set rows [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
  error "outline $die_width x $die_height um leaves a part row or site"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Lane pins on the north edge, each lane centred at its PHY position
for {set lane 0} {$lane < 4} {incr lane} {
  set data [bus_bits rx_data$lane 0 65]
  set pins [concat [lrange $data 0 32] [list rx_clk$lane rx_rst_n$lane] [lrange $data 33 65]]
  place_pin_row $pins M5 north [expr {(2 * $lane + 1) * $die_width / 8.0}] 0.192
}

# Record stream around core_clk at mid-south, triggers and test pins beside it
set record [bus_bits record_data 0 127]
set pins [concat [lrange $record 0 63] [list record_valid core_clk record_ready] [lrange $record 64 127]]
place_pin_row $pins M5 south [expr {$die_width / 2.0}] 0.192
place_pin_row [concat [bus_bits trigger 0 7] core_rst_n] M5 south [expr {$die_width / 2.0 + 18.0}] 0.192
set pins [concat test_mode scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
place_pin_row $pins M5 south [expr {$die_width / 2.0 - 20.0}] 0.192

# Ring in on the west edge, out on the east edge
set pins [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 0 31]]
place_pin_row $pins M4 west [expr {$die_height / 2.0}] 0.192
place_pin_row [concat ring_out_valid [bus_bits ring_out_data 0 31]] M4 east [expr {$die_height / 2.0}] 0.192

# Macro placement, from the wires between the units (the specification's section on release 1.2).
# The RAMs have all pins on their west edge in R0, on their east edge in MY.
set placed_macros {}
# The pins sit in a column 0.024 um wide at the pin edge. With that column on an M5 track the router
# left spacing faults on M4 at every pin, so each column is centred between two M5 tracks.
proc put_macro {inst x y orientation} {
  global placed_macros
  set width [microns [[$inst getMaster] getWidth]]
  set pin_column [expr {$orientation eq "MY" ? $x + $width - 0.012 : $x + 0.012}]
  set pin_column [snap $pin_column 0.048 0.036]
  set x [expr {$orientation eq "MY" ? $pin_column + 0.012 - $width : $pin_column - 0.012}]
  set x [snap $x 0.001]
  set y [snap $y 0.27]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend placed_macros [list $inst $orientation]
}

set left [microns [[[ord::get_db_block] getCoreArea] xMin]]
set right [microns [[[ord::get_db_block] getCoreArea] xMax]]
set bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
set top [microns [[[ord::get_db_block] getCoreArea] yMax]]

# Histogram clusters on the south edge at 0.1W and 0.3W west of the centre and at 0.9W at the east end,
# each copy pair facing across its two increment loops, the scan adders between the pairs.
# The stretch between 0.4W and 0.8W is left to the matchers and the output stage.
set cluster_slots {0.3 0.9 0.1}
set loop_channel 15.0
set adders 4.0
set histograms [find_instances "u_analysis/g_hist*/u_histogram/g_copy\\\[0\\\]/*u_macro"]
if {[llength $histograms] > [llength $cluster_slots]} {
  error "[llength $histograms] histograms for [llength $cluster_slots] cluster places"
}
set ram_columns {}
set clusters_west_end $right
set clusters_east_start $left
for {set histogram 0} {$histogram < [llength $histograms]} {incr histogram} {
  set width [microns [[[lindex $histograms 0] getMaster] getWidth]]
  set cluster_width [expr {4 * $width + 2 * $loop_channel + $adders}]
  set cluster_centre [expr {[lindex $cluster_slots $histogram] * $die_width}]
  set cluster_centre [expr {max($cluster_centre, $left + $cluster_width / 2.0)}]
  set cluster_centre [expr {min($cluster_centre, $right - $cluster_width / 2.0)}]
  # Copy s takes its values from matcher s, and the matchers stand in slot order from west to east
  # between the clusters. The copy of the nearest matcher goes to the end of the cluster next to the
  # matchers, since that RAM turns its back to them, and the farthest goes to the RAM that faces it.
  if {$cluster_centre < $die_width / 2.0} {
    set copy_at_position {2 1 3 0}
  } else {
    set copy_at_position {3 0 2 1}
  }
  set half [expr {2 * $width + $loop_channel + $adders / 2.0}]
  for {set position 0} {$position < 4} {incr position} {
    set copy [lindex $copy_at_position $position]
    set ram [find_instance "u_analysis/g_hist\\\[$histogram\\\]/u_histogram/g_copy\\\[$copy\\\]/*u_macro"]
    switch $position {
      0 {put_macro $ram [expr {$cluster_centre - $half}] $bottom MY}
      1 {put_macro $ram [expr {$cluster_centre - $adders / 2.0 - $width}] $bottom R0}
      2 {put_macro $ram [expr {$cluster_centre + $adders / 2.0}] $bottom MY}
      3 {put_macro $ram [expr {$cluster_centre + $half - $width}] $bottom R0}
    }
    lappend ram_columns [list [microns [[$ram getBBox] xMin]] [microns [[$ram getBBox] xMax]]]
  }
  if {$cluster_centre < $die_width / 2.0} {
    set clusters_east_start [expr {max($clusters_east_start, $cluster_centre + $half)}]
  } else {
    set clusters_west_end [expr {min($clusters_west_end, $cluster_centre - $half)}]
  }
}

# Tag RAMs in a row between the clusters, over a band for the output stage along the south pins.
# Each matcher has a channel of its own at its RAM's pins. The two western RAMs face east and the two
# eastern ones face west, so that the inner two channels meet in a double channel at the row's middle.
set tag_rams [find_instances "u_analysis/g_slot*/u_matcher/*u_macro"]
set tag_width [microns [[[lindex $tag_rams 0] getMaster] getWidth]]
set tag_height [microns [[[lindex $tag_rams 0] getMaster] getHeight]]
set tag_bottom [expr {$bottom + 14.0}]
set row_left [expr {$clusters_east_start + 2 * $pin_edge_halo}]
set row_right [expr {$clusters_west_end - 2 * $macro_halo}]
set matcher_channel [expr {($row_right - $row_left - 4 * $tag_width - 4 * $macro_halo) / 4.0}]
if {$matcher_channel < 20.0} {
  error "matcher channels of $matcher_channel um between the clusters"
}
set pitch [expr {$tag_width + $matcher_channel + 2 * $macro_halo}]
for {set slot 0} {$slot < 4} {incr slot} {
  set ram [find_instance "u_analysis/g_slot\\\[$slot\\\]/u_matcher/*u_macro"]
  if {$slot < 2} {
    put_macro $ram [expr {$row_left + $slot * $pitch}] $tag_bottom MY
  } else {
    put_macro $ram [expr {$row_right - (3 - $slot) * $pitch - $tag_width}] $tag_bottom R0
  }
  lappend ram_columns [list [microns [[$ram getBBox] xMin]] [microns [[$ram getBBox] xMax]]]
}
if {$tag_bottom + $tag_height > $top - $macro_halo} {
  error "no room for the tag RAMs in a core $top um high"
}

# Deskew RAMs below the receive logic of their lanes, outboard of the lane's pins with their pins facing
# the lane and the centre, each in the nearest column that no other RAM stands in, and none within the tag
# row's span. A RAM over a RAM leaves the wires across that column only M6, and a deskew RAM in the tag
# row's span would block M2 and M4 in the band where the matchers' wires leave for the west.
set receive_band 12.0
set far_from_lane 70.0
proc column_free {x0 x1} {
  global ram_columns pin_edge_halo
  foreach column $ram_columns {
    lassign $column left right
    if {$x0 - $pin_edge_halo < $right && $x1 + $pin_edge_halo > $left} {
      return 0
    }
  }
  return 1
}
for {set lane 0} {$lane < 4} {incr lane} {
  set ram [find_instance "u_front/g_lane\\\[$lane\\\]/u_deskew/u_ram/u_macro"]
  set width [microns [[$ram getMaster] getWidth]]
  set height [microns [[$ram getMaster] getHeight]]
  set lane_centre [expr {(2 * $lane + 1) * $die_width / 8.0}]
  set y [expr {$top - $receive_band - $height}]
  set side [expr {$lane < 2 ? -1 : 1}]
  set found 0
  for {set shift 0.0} {$shift < 100.0} {set shift [expr {$shift + 0.27}]} {
    set x [expr {$lane_centre + $side * $shift - $width / 2.0}]
    if {[column_free $x [expr {$x + $width}]] && $x >= $left + $pin_edge_halo && $x + $width <= $right - $pin_edge_halo
        && ($x + $width + $pin_edge_halo < $row_left || $x - $pin_edge_halo > $row_right)} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "no free column for lane $lane's deskew RAM"
  }
  # A RAM that has to stand beyond the tag row, 70 um or more from its lane, faces the next lane's RAM
  # across the channel between them, where the cells of both sit.
  set orientation [expr {$side < 0 ? "MY" : "R0"}]
  if {$shift > $far_from_lane} {
    set orientation [expr {$side < 0 ? "R0" : "MY"}]
  }
  put_macro $ram $x $y $orientation
  lappend ram_columns [list [microns [[$ram getBBox] xMin]] [microns [[$ram getBBox] xMax]]]
}

set all_macros [find_instances *u_macro]
if {[llength $placed_macros] != [llength $all_macros]} {
  error "placed [llength $placed_macros] of [llength $all_macros] macros"
}

# No two keep-outs overlap
set halo_units [database_units $macro_halo]
foreach first $placed_macros {
  set box [[lindex $first 0] getBBox]
  foreach second $placed_macros {
    set other [[lindex $second 0] getBBox]
    if {[lindex $first 0] eq [lindex $second 0]} {
      continue
    }
    if {[$box xMax] + $halo_units > [$other xMin] - $halo_units && [$box xMin] - $halo_units < [$other xMax] + $halo_units
        && [$box yMax] + $halo_units > [$other yMin] - $halo_units && [$box yMin] - $halo_units < [$other yMax] + $halo_units} {
      error "[[lindex $first 0] getName] and [[lindex $second 0] getName] stand too close"
    }
  }
}

foreach entry $placed_macros {
  [lindex $entry 0] setPlacementStatus FIRM
}

# Rows stop short of the RAMs, which keeps cells clear of their edges, and taps every 25 um in each row
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $pin_edge_halo -halo_width_y $macro_halo

# Scan flops in place of plain ones
set swapped [swap_scan_flops]
puts "scan flops swapped: $swapped"

set utilization [report_utilization $::env(REPORT_DIR)/2_floorplan_utilization.rpt]
report_thresholds $::env(REPORT_DIR)/2_floorplan_thresholds.rpt $slvt_limit
puts [format "outline %.3f x %.3f um, starting utilization %.1f%%" $die_width $die_height [expr {100 * $utilization}]]

write_stage 2_floorplan
