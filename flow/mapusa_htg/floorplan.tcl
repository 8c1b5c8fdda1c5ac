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

# Macro placement.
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
set bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
set top [microns [[[ord::get_db_block] getCoreArea] yMax]]

# Histogram clusters along the south edge, each copy pair facing across its two increment loops,
# the scan adders between the pairs.
# Each pair's channel holds both loops, since a loop placed behind its RAM reaches the pins only around it.
set cluster_slots {0.3 0.7 0.1 0.9}
set loop_channel 15.0
set cluster_top $bottom
set clusters_right_of_centre_limit 0.0
set right [microns [[[ord::get_db_block] getCoreArea] xMax]]
set histograms [find_instances "u_analysis/g_hist*/u_histogram/g_copy\\\[0\\\]/*u_macro"]
for {set histogram 0} {$histogram < [llength $histograms]} {incr histogram} {
  set adders 4.0
  set cluster_width [expr {4 * [microns [[[lindex $histograms 0] getMaster] getWidth]] + 2 * $loop_channel + $adders}]
  set cluster_centre [expr {[lindex $cluster_slots $histogram] * $die_width}]
  set cluster_centre [expr {max($cluster_centre, $left + $cluster_width / 2.0)}]
  set cluster_centre [expr {min($cluster_centre, $right - $cluster_width / 2.0)}]
  # Copy s takes its values from the matcher of slot s, whose tag RAM lies s places along the centre row.
  # The copy whose matcher is nearest goes to the end of the cluster next to the centre, since that RAM
  # turns its back to the centre, and the farthest goes to the RAM facing the centre across a channel.
  if {$cluster_centre < $die_width / 2.0} {
    set copy_at_position {2 1 3 0}
  } else {
    set copy_at_position {3 0 2 1}
  }
  for {set position 0} {$position < 4} {incr position} {
    set copy [lindex $copy_at_position $position]
    set ram [find_instance "u_analysis/g_hist\\\[$histogram\\\]/u_histogram/g_copy\\\[$copy\\\]/*u_macro"]
    set width [microns [[$ram getMaster] getWidth]]
    set half [expr {2 * $width + $loop_channel + $adders / 2.0}]
    switch $position {
      0 {put_macro $ram [expr {$cluster_centre - $half}] $bottom MY}
      1 {put_macro $ram [expr {$cluster_centre - $adders / 2.0 - $width}] $bottom R0}
      2 {put_macro $ram [expr {$cluster_centre + $adders / 2.0}] $bottom MY}
      3 {put_macro $ram [expr {$cluster_centre + $half - $width}] $bottom R0}
    }
    set cluster_top [expr {max($cluster_top, [microns [[$ram getBBox] yMax]])}]
  }
  if {$cluster_centre < $die_width / 2.0} {
    set clusters_right_of_centre_limit [expr {max($clusters_right_of_centre_limit, $cluster_centre + $half)}]
  }
}

# Deskew RAMs below the receive logic of their lanes, outboard of the lane's pins, pins facing the lane.
# The receive band narrows where a small outline brings the RAMs down onto the clusters.
set receive_band [expr {min(12.0, $top - $cluster_top - 2 * $macro_halo - 28.0)}]
if {$receive_band < 4.0} {
  error "no room for the deskew RAMs in a core $top um high"
}
for {set lane 0} {$lane < 4} {incr lane} {
  set ram [find_instance "u_front/g_lane\\\[$lane\\\]/u_deskew/u_ram/u_macro"]
  set width [microns [[$ram getMaster] getWidth]]
  set height [microns [[$ram getMaster] getHeight]]
  set lane_centre [expr {(2 * $lane + 1) * $die_width / 8.0}]
  set y [expr {$top - $receive_band - $height}]
  if {$lane < 2} {
    put_macro $ram [expr {$lane_centre - 12.0 - $width}] $y MY
  } else {
    put_macro $ram [expr {$lane_centre + 12.0}] $y R0
  }
}

# Tag RAMs in a row about the centre line, every pin edge facing it.
# The matchers take their records from the centre, so slots 1 and 2 share the middle channel,
# and slots 0 and 3 each have a channel of their own behind them.
# They sit above the histogram clusters where a small outline brings the clusters under them.
set centre [expr {$die_width / 2.0}]
set tag_bottom [expr {$bottom + 14.0}]
set tag_rams [find_instances "u_analysis/g_slot*/u_matcher/*u_macro"]
set tag_width [microns [[[lindex $tag_rams 0] getMaster] getWidth]]
set tag_height [microns [[[lindex $tag_rams 0] getMaster] getHeight]]
set middle_channel 14.0
set outer_channel 8.0
set tag_half [expr {2 * $tag_width + $outer_channel + $middle_channel / 2.0}]
if {$centre - $tag_half < $clusters_right_of_centre_limit + 2 * $macro_halo} {
  set tag_bottom [expr {$cluster_top + 2 * $macro_halo}]
}
if {$tag_bottom + $tag_height > $top - $macro_halo} {
  error "no room for the tag RAMs in a core $top um high"
}
for {set slot 0} {$slot < 4} {incr slot} {
  set ram [find_instance "u_analysis/g_slot\\\[$slot\\\]/u_matcher/*u_macro"]
  switch $slot {
    0 {put_macro $ram [expr {$centre - $tag_half}] $tag_bottom MY}
    1 {put_macro $ram [expr {$centre - $middle_channel / 2.0 - $tag_width}] $tag_bottom MY}
    2 {put_macro $ram [expr {$centre + $middle_channel / 2.0}] $tag_bottom R0}
    3 {put_macro $ram [expr {$centre + $tag_half - $tag_width}] $tag_bottom R0}
  }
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
