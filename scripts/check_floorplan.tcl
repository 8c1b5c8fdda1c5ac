# Floorplan and scan targets, held against a placed DEF and the flow's settings

set targets {
  aspect_ratio 3.5
  start_utilization 0.52
  die_width 351.54
  die_height 100.44
  signal_layers M1-M7
}

# Tolerances, since the outline is rounded to rows and sites and the pin rows to tracks
set utilization_tolerance 0.01
set aspect_tolerance 0.01
set lane_centre_tolerance 0.01
set lane_spread 0.0625
set middle_tolerance 0.01
set chain_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk core_clk core_clk core_clk}

# Rules that a block's setup takes up in floorplan_rules. The limits are those of release 1.2's
# placement with a margin of about 20%: medians of 33.1 um (matcher 2), 25.7 um (the increment loop
# of histogram 1's copy 0) and 27.1 um (lane 1), and a worst spare reach of 43.7 um.
set unit_limits {matcher 40.0 histogram 31.0 lane 33.0}
set spare_mix {
  INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1
  AND4x1 1 AND5x1 1 NAND3x1 1 OA31x2 1 XOR2x1 1 SDFHx1 2
}
set spare_share 0.01
set spare_grid 2.0
set spare_reach 52.0

set failures 0
set failed_items {}

# A failure names its items, so that the self-test can tell a new one.
proc report {passed message {items {}}} {
  global failures failed_items
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
    lappend failed_items {*}[expr {[llength $items] ? $items : [list $message]}]
  }
}

proc block {} {
  ord::get_db_block
}

proc microns {value} {
  expr {double($value) / [[block] getDbUnitsPerMicron]}
}

proc box_centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc die_size {} {
  set die [[block] getDieArea]
  list [microns [$die dx]] [microns [$die dy]]
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# Flow settings
proc check_settings {} {
  global targets
  foreach name {aspect_ratio start_utilization die_width die_height signal_layers macro_halo pin_edge_halo} {
    if {![info exists ::$name]} {
      report 0 "flow setting $name is missing"
      return
    }
  }
  dict for {name value} $targets {
    report [expr {[set ::$name] == $value}] "flow setting $name is [set ::$name], target $value"
  }
  report [expr {$::macro_halo >= 1.0 && $::pin_edge_halo >= $::macro_halo}] \
    "macro keep-out $::macro_halo um, $::pin_edge_halo um on the pin edge"
}

# Outline, and the starting utilization on the scan netlist before any repair, as the floorplan left it
proc check_outline {} {
  global aspect_tolerance utilization_tolerance start_block targets
  lassign [die_size] width height
  set fixed_width [dict get $targets die_width]
  set fixed_height [dict get $targets die_height]
  report [expr {abs($width - $fixed_width) < 0.0005 && abs($height - $fixed_height) < 0.0005}] \
    [format "outline %.2f x %.2f um, fixed at %.2f x %.2f um" $width $height $fixed_width $fixed_height] fixed_outline
  set aspect [expr {$width / $height}]
  report [expr {abs($aspect / 3.5 - 1.0) <= $aspect_tolerance}] \
    [format "outline %.2f x %.2f um, aspect %.3f (3.5 within %.0f%%)" $width $height $aspect [expr {100 * $aspect_tolerance}]] aspect

  set start_die [$start_block getDieArea]
  set placed_die [[block] getDieArea]
  report [expr {[$start_die dx] == [$placed_die dx] && [$start_die dy] == [$placed_die dy]}] \
    "floorplan and placed design share the outline" outline

  set core [$start_block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {$used / $core_area}]
  report [expr {abs($utilization - 0.52) <= $utilization_tolerance}] \
    [format "utilization %.1f%% of %.0f um2 (52%% within %.0f points)" [expr {100 * $utilization}] $core_area [expr {100 * $utilization_tolerance}]] utilization
}

# Keep-outs: a hard blockage, a halo or a gap in the rows around each macro, and no cell inside it
proc keep_out_box {inst} {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  foreach side {west east south north} {
    set margin($side) $::macro_halo
  }
  set margin($edge) $::pin_edge_halo
  set unit [[block] getDbUnitsPerMicron]
  list [expr {[$box xMin] - round($margin(west) * $unit)}] [expr {[$box yMin] - round($margin(south) * $unit)}] \
    [expr {[$box xMax] + round($margin(east) * $unit)}] [expr {[$box yMax] + round($margin(north) * $unit)}]
}

proc check_keep_outs {} {
  set blockages {}
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set slack [expr {[[block] getDbUnitsPerMicron] / 100}]
  set keep_outs {}
  set missing {}
  foreach inst [macros] {
    lassign [keep_out_box $inst] x0 y0 x1 y1
    set covered 0
    foreach blockage $blockages {
      lassign $blockage bx0 by0 bx1 by1
      if {$bx0 <= $x0 + $slack && $by0 <= $y0 + $slack && $bx1 >= $x1 - $slack && $by1 >= $y1 - $slack} {
        set covered 1
      }
    }
    set row_free 1
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      if {$rx1 > $x0 + $slack && $rx0 < $x1 - $slack && $ry1 > $y0 + $slack && $ry0 < $y1 - $slack} {
        set row_free 0
      }
    }
    if {$row_free} {
      set covered 1
    }
    set halo [$inst getHalo]
    if {$halo != "NULL" && [microns [$halo xMin]] >= $::macro_halo && [microns [$halo yMin]] >= $::macro_halo \
        && [microns [$halo xMax]] >= $::macro_halo && [microns [$halo yMax]] >= $::macro_halo} {
      set covered 1
    }
    if {!$covered} {
      lappend missing [$inst getName]
    }
    lappend keep_outs [list $x0 $y0 $x1 $y1]
  }
  report [expr {[llength [macros]] >= 16 && [llength $missing] == 0}] \
    "keep-outs around [llength [macros]] macros, missing at [llength $missing]: [lrange $missing 0 3]" $missing

  set intruders {}
  foreach inst [[block] getInsts] {
    if {[is_macro $inst] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders [$inst getName]
      }
    }
  }
  report [expr {[llength $intruders] == 0}] "cells inside a macro keep-out: [llength $intruders] [lrange $intruders 0 3]" $intruders
}

# Pin sides, layers and lane positions
proc pin_side {box} {
  set die [[block] getDieArea]
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc check_pins {} {
  global lane_centre_tolerance lane_spread middle_tolerance
  lassign [die_size] width height
  set wrong {}
  set lane_x [dict create]
  set count 0
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
        continue
      }
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      lappend wrong "$name has [llength $boxes] placed shapes"
      continue
    }
    set box [lindex $boxes 0]
    set side [pin_side $box]
    set layer [[$box getTechLayer] getName]
    lassign [box_centre $box] x y
    switch -regexp -matchvar match -- $name {
      {^(?:rx_data([0-3])\[|rx_clk([0-3])$|rx_rst_n([0-3])$)} {
        set lane [join [lrange $match 1 end] ""]
        dict lappend lane_x $lane $x
        set expected north
      }
      {^core_clk$} {
        set expected south
        if {abs($x - $width / 2.0) > $middle_tolerance * $width} {
          lappend wrong [format "core_clk at x %.1f, not mid-south" $x]
        }
      }
      {^core_rst_n$} {
        set expected south
        if {abs($x - $width / 2.0) > $width / 8.0} {
          lappend wrong [format "core_rst_n at x %.1f, outside the centre column" $x]
        }
      }
      {^(?:record_|trigger|test_mode$|scan_en$|scan_in\[|scan_out\[)} {
        set expected south
      }
      {^ring_out_} {
        set expected east
      }
      {^(?:ring_in_|ring_clk$|ring_rst_n$)} {
        set expected west
      }
      default {
        set expected none
      }
    }
    set expected_layer [expr {$expected in {north south} ? "M5" : "M4"}]
    if {$side ne $expected || $layer ne $expected_layer} {
      lappend wrong "$name on the $side edge on $layer, target $expected on $expected_layer"
    }
  }
  report [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count signal pins on their edges and layers; [llength $wrong] wrong: [lrange $wrong 0 3]" $wrong

  foreach lane {0 1 2 3} {
    set target [expr {(2 * $lane + 1) * $width / 8.0}]
    if {![dict exists $lane_x $lane]} {
      report 0 "lane $lane has no pins"
      continue
    }
    set xs [dict get $lane_x $lane]
    set centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - $target, $target - [tcl::mathfunc::min {*}$xs])}]
    report [expr {[llength $xs] == 68 && abs($centre - $target) <= $lane_centre_tolerance * $width && $spread <= $lane_spread * $width}] \
      [format "lane %d: %d pins centred at x %.1f, target %.1f, farthest %.1f um off" $lane [llength $xs] $centre $target $spread] "lane $lane"
  }
}

# Macro orientation: the pin edge faces the cells on the macro's signal nets
proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm getNet] != "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_edge {inst} {
  set xs {}
  set ys {}
  foreach iterm [signal_iterms $inst] {
    lassign [box_centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "[$inst getName] has no connected signal pins"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set distance [dict create \
    west [expr {$x - [microns [$box xMin]]}] east [expr {[microns [$box xMax]] - $x}] \
    south [expr {$y - [microns [$box yMin]]}] north [expr {[microns [$box yMax]] - $y}]]
  lindex [lsort -real -stride 2 -index 1 $distance] 0
}

proc check_macro_orientation {} {
  set wrong {}
  set names {}
  foreach inst [macros] {
    set sum_x 0.0
    set sum_y 0.0
    set cells 0
    foreach iterm [signal_iterms $inst] {
      foreach other [[$iterm getNet] getITerms] {
        set cell [$other getInst]
        if {[is_macro $cell]} {
          continue
        }
        if {![$cell isPlaced]} {
          error "[$cell getName] is not placed"
        }
        lassign [box_centre [$cell getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr cells
      }
    }
    if {!$cells} {
      lappend wrong "[$inst getName] drives no cell"
      lappend names [$inst getName]
      continue
    }
    lassign [box_centre [$inst getBBox]] macro_x macro_y
    set dx [expr {$sum_x / $cells - $macro_x}]
    set dy [expr {$sum_y / $cells - $macro_y}]
    set edge [pin_edge $inst]
    set facing [dict get {west {-1 0} east {1 0} south {0 -1} north {0 1}} $edge]
    if {[lindex $facing 0] * $dx + [lindex $facing 1] * $dy <= 0} {
      lappend wrong [format "%s %s, pins %s, its cells %+.1f %+.1f um off" [$inst getName] [$inst getOrient] $edge $dx $dy]
      lappend names [$inst getName]
    }
  }
  report [expr {[llength [macros]] >= 16 && [llength $wrong] == 0}] \
    "[llength [macros]] macros with the pin edge facing their cells; [llength $wrong] not: [lrange $wrong 0 1]" $names
}

# Scan chains
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        foreach candidate [[$term getInst] getITerms] {
          if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
            set input $candidate
          }
        }
      }
    }
    if {$input == ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The next scan input or the chain's output port on a net, through the repeaters that repair added
proc next_in_chain {net port} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] && [llength $seen] < 64} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

proc check_scan_chains {} {
  global chain_clocks
  set on_chain [dict create]
  foreach chain {0 1 2 3 4 5 6 7} clock $chain_clocks {
    set scan_in [[block] findBTerm "scan_in\[$chain\]"]
    set port "scan_out\[$chain\]"
    if {$scan_in == "NULL" || [$scan_in getNet] == "NULL"} {
      report 0 "chain $chain: scan_in is not connected"
      continue
    }
    set net [$scan_in getNet]
    set flops {}
    set ended 0
    set other_clocks {}
    while {[llength $flops] < 100000} {
      set step [next_in_chain $net $port]
      if {![llength $step]} {
        break
      }
      lassign $step kind object
      if {$kind eq "port"} {
        set ended 1
        break
      }
      if {[dict exists $on_chain [$object getId]]} {
        break
      }
      dict set on_chain [$object getId] $chain
      lappend flops $object
      set root [clock_root [$object findITerm CLK]]
      if {$root ne $clock} {
        lappend other_clocks "[$object getName] on $root"
      }
      set net [[$object findITerm QN] getNet]
      if {$net == "NULL"} {
        break
      }
    }
    set last [expr {[llength $flops] ? [string map {\\ {}} [[lindex $flops end] getName]] : ""}]
    set on_synchronizer [string match {*u_sync*sync_q?0?*} $last]
    report [expr {$ended && [llength $flops] > 0 && ![llength $other_clocks] && !$on_synchronizer}] \
      "chain $chain: [llength $flops] flops on $clock from scan_in to [expr {$ended ? $port : {a dead end}}], [llength $other_clocks] on other clocks [lrange $other_clocks 0 1], last [expr {$on_synchronizer ? {a synchronizer's first stage} : {no synchronizer}}]" "chain $chain"
  }

  set scan_flops 0
  set off_chain {}
  set spare_flops 0
  set spares_on_chain {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    if {[string match spare_* [$inst getName]] && ![dict exists $::used_spares [$inst getName]]} {
      incr spare_flops
      if {[dict exists $on_chain [$inst getId]]} {
        lappend spares_on_chain [$inst getName]
      }
    } else {
      incr scan_flops
      if {![dict exists $on_chain [$inst getId]]} {
        lappend off_chain [$inst getName]
      }
    }
  }
  report [expr {$scan_flops > 0 && [llength $off_chain] == 0}] \
    "$scan_flops scan flops, [llength $off_chain] on no chain [lrange $off_chain 0 2]" $off_chain

  # Unused spare flops have their inputs tied low and stay off the chains. Those that an ECO uses are
  # counted with the scan flops above.
  if {$spare_flops || "spares" in $::floorplan_rules} {
    report [expr {[llength $spares_on_chain] == 0}] \
      "$spare_flops spare flops, [llength $spares_on_chain] on a chain [lrange $spares_on_chain 0 2]" $spares_on_chain
  }
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc median {values} {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}
}

# Units beside their RAMs, and each lane's front registers beside its pins.
# A histogram copy is held by its increment loop alone, because its mapper's output registers are
# a pipeline towards the matchers and stand behind every RAM that turns its back to them.
proc unit_of {name} {
  if {[regexp {^u_analysis\.g_slot\[(\d+)\]\.u_matcher\.} $name -> slot]} {
    return "matcher $slot"
  }
  if {[regexp {^u_analysis\.g_hist\[(\d+)\]\.u_histogram\.g_copy\[(\d+)\]\.u_counter\.} $name -> histogram copy]} {
    return "histogram $histogram copy $copy"
  }
  if {[regexp {^u_front\.g_lane\[(\d+)\]\.u_(?:receive|elastic)\.} $name -> lane]} {
    return "lane $lane"
  }
  return ""
}

proc is_register {inst} {
  regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]
}

proc check_units {} {
  global unit_limits
  set rams [dict create]
  set registers [dict create]
  foreach inst [[block] getInsts] {
    set unit [unit_of [plain_name $inst]]
    if {$unit eq ""} {
      continue
    }
    if {[is_macro $inst]} {
      dict lappend rams $unit $inst
    } elseif {[is_register $inst]} {
      if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
      }
      dict lappend registers $unit [box_centre [$inst getBBox]]
    }
  }

  set pin_rows [dict create]
  foreach bterm [[block] getBTerms] {
    if {[regexp {^(?:rx_data(\d)\[\d+\]|rx_clk(\d)|rx_rst_n(\d))$} [$bterm getName] -> data clock reset]} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend pin_rows "lane $data$clock$reset" [box_centre $box]
        }
      }
    }
  }

  set matchers [llength [dict keys $rams {matcher *}]]
  set copies [llength [dict keys $rams {histogram *}]]
  report [expr {$matchers == 4 && $copies >= 8 && $copies % 4 == 0}] \
    "RAMs of $matchers matchers and $copies histogram copies, target 4 and a multiple of 4" units

  set units [concat [lsort -dictionary [dict keys $rams]] {{lane 0} {lane 1} {lane 2} {lane 3}}]
  foreach unit $units {
    set limit [dict get $unit_limits [lindex $unit 0]]
    if {![dict exists $registers $unit]} {
      report 0 "$unit: no registers" [list $unit]
      continue
    }
    set points [dict get $registers $unit]

    if {[lindex $unit 0] eq "lane"} {
      if {![dict exists $pin_rows $unit]} {
        report 0 "$unit: no pins" [list $unit]
        continue
      }
      set pins [dict get $pin_rows $unit]
      set pin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
      set pin_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
      set distances [lmap point $points {
        expr {abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y)}
      }]
      set middle [median $distances]
      report [expr {$middle <= $limit}] \
        [format "%s: %d receive and elastic registers at a median %.1f um from the centre of its pin row (limit %.1f um), farthest %.1f um" \
          $unit [llength $points] $middle $limit [tcl::mathfunc::max {*}$distances]] [list "$unit distance"]
      continue
    }

    if {[llength [dict get $rams $unit]] != 1} {
      report 0 "$unit: [llength [dict get $rams $unit]] RAMs" [list $unit]
      continue
    }
    set ram [dict get $rams $unit]
    set box [$ram getBBox]
    set edge [pin_edge $ram]
    lassign [box_centre $box] centre_x centre_y
    set direction [dict get {west {-1 0} east {1 0} south {0 -1} north {0 1}} $edge]
    switch $edge {
      west {set edge_x [microns [$box xMin]]; set edge_y $centre_y}
      east {set edge_x [microns [$box xMax]]; set edge_y $centre_y}
      south {set edge_x $centre_x; set edge_y [microns [$box yMin]]}
      north {set edge_x $centre_x; set edge_y [microns [$box yMax]]}
    }
    set distances [lmap point $points {
      expr {abs([lindex $point 0] - $edge_x) + abs([lindex $point 1] - $edge_y)}
    }]
    set middle [median $distances]

    # The side is taken from the RAM's centre line, since part of a loop may stand above its RAM.
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set out [expr {[lindex $direction 0] * ($mean_x - $centre_x) + [lindex $direction 1] * ($mean_y - $centre_y)}]
    set items {}
    if {$middle > $limit} {
      lappend items "$unit distance"
    }
    if {$out <= 0} {
      lappend items "$unit side"
    }
    report [expr {![llength $items]}] \
      [format "%s: %d registers at a median %.1f um from the %s pin edge of its RAM (limit %.1f um), centroid %.1f um %s the RAM's centre line" \
        $unit [llength $points] $middle $edge $limit [expr {abs($out)}] [expr {$out > 0 ? "on the pin side of" : "behind"}]] $items
  }
}

# RAM columns: no RAM within pin_edge_halo of another's column, and the deskew RAMs clear of the tag row
proc check_ram_columns {} {
  set spans {}
  foreach inst [macros] {
    set box [$inst getBBox]
    lappend spans [list $inst [microns [$box xMin]] [microns [$box xMax]]]
  }
  set shared {}
  foreach first $spans {
    lassign $first first_ram first_x0 first_x1
    foreach second $spans {
      lassign $second second_ram second_x0 second_x1
      if {[$second_ram getId] <= [$first_ram getId]} {
        continue
      }
      if {$first_x0 - $::pin_edge_halo < $second_x1 && $second_x0 < $first_x1 + $::pin_edge_halo} {
        lappend shared "[plain_name $first_ram] [plain_name $second_ram]"
      }
    }
  }
  report [expr {[llength $spans] >= 16 && [llength $shared] == 0}] \
    "[llength $spans] RAM columns, pairs closer than $::pin_edge_halo um: [llength $shared] [lrange $shared 0 1]" $shared

  set row {}
  set deskew {}
  foreach span $spans {
    set name [plain_name [lindex $span 0]]
    if {[string match u_analysis.g_slot*.u_matcher.* $name]} {
      lappend row {*}[lrange $span 1 2]
    } elseif {[string match u_front.g_lane*.u_deskew.* $name]} {
      lappend deskew $span
    }
  }
  if {[llength $row] != 8 || [llength $deskew] != 4} {
    report 0 "found [expr {[llength $row] / 2}] tag RAMs and [llength $deskew] deskew RAMs, target 4 of each" tag_row
    return
  }
  set row_x0 [tcl::mathfunc::min {*}$row]
  set row_x1 [tcl::mathfunc::max {*}$row]
  set inside {}
  foreach span $deskew {
    lassign $span ram x0 x1
    if {$x0 - $::pin_edge_halo < $row_x1 && $row_x0 < $x1 + $::pin_edge_halo} {
      lappend inside [plain_name $ram]
    }
  }
  report [expr {[llength $inside] == 0}] \
    [format "tag RAM row from x %.1f to %.1f um, deskew RAMs within %.2f um of it: %d %s" \
      $row_x0 $row_x1 $::pin_edge_halo [llength $inside] [lrange $inside 0 1]] $inside
}

# Spare cells: their share, each island's mix, inputs tied low, outputs open, and their reach over the core
proc spare_island {inst} {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    return $island
  }
  return ""
}

proc is_tie_low {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_TIELOW"}
}

proc check_spares {} {
  global spare_mix spare_share spare_reach spare_grid
  set logic 0
  set islands [dict create]
  foreach inst [[block] getInsts] {
    set island [spare_island $inst]
    set master [$inst getMaster]
    if {$island ne ""} {
      dict lappend islands $island $inst
    } elseif {![$master isBlock] && ![string match CORE_SPACER* [$master getType]] && ![string match ENDCAP* [$master getType]]
        && [$master getType] ni {CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} {
      incr logic
    }
  }

  # Share of the logic cells, tie cells left out
  set gates {}
  dict for {island cells} $islands {
    foreach inst $cells {
      if {[$inst getName] ne "spare_${island}_tie"} {
        lappend gates $inst
      }
    }
  }
  # After an ECO the spares in use count as logic and the clock and repair buffers are in, so the share is
  # judged on the placement of the release that placed them, not here.
  set share [expr {$logic ? double([llength $gates]) / $logic : 0.0}]
  if {[info exists ::env(USED_SPARES)]} {
    puts [format "NOTE spare share not judged after an ECO: %d spare gates for %d logic cells, %.2f%%" \
      [llength $gates] $logic [expr {100 * $share}]]
  } else {
    report [expr {$share >= $spare_share}] \
      [format "%d spare gates for %d logic cells, %.2f%% (at least %.0f%%)" [llength $gates] $logic [expr {100 * $share}] [expr {100 * $spare_share}]] spare_share
  }

  set wanted [dict create]
  foreach {kind count} $spare_mix {
    dict set wanted ${kind}_ASAP7_75t_R $count
  }
  set short {}
  dict for {island cells} $islands {
    set counts [dict create]
    set tie ""
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {[$inst getName] eq "spare_${island}_tie"} {
        set tie $master
      } else {
        dict incr counts $master
      }
    }
    if {$tie ne "TIELOx1_ASAP7_75t_R" || [lsort -stride 2 $counts] ne [lsort -stride 2 $wanted]} {
      lappend short "island $island"
    }
  }
  report [expr {[dict size $islands] > 0 && [llength $short] == 0}] \
    "[dict size $islands] spare islands, [llength $short] without the full mix and a TIELO tie cell: [lrange $short 0 3]" $short

  # Inputs on nets that a TIELO cell drives alone, outputs open. A spare cell that an ECO uses has
  # none of its inputs left on a tie, and its output connected.
  set untied {}
  set connected {}
  set inputs 0
  set outputs 0
  set used_tied {}
  set used_open {}
  foreach inst $gates {
    set used [dict exists $::used_spares [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        if {$used} {
          if {$net == "NULL"} {
            lappend used_open $pin
          }
          continue
        }
        incr outputs
        if {$net != "NULL"} {
          lappend connected $pin
        }
        continue
      }
      set drivers {}
      if {$net != "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
          }
        }
      }
      set tied [expr {$net != "NULL" && [llength $drivers] > 0 && [llength [$net getBTerms]] == 0}]
      foreach driver $drivers {
        if {![is_tie_low $driver]} {
          set tied 0
        }
      }
      if {$used} {
        if {$tied || $net == "NULL"} {
          lappend used_tied $pin
        }
        continue
      }
      incr inputs
      if {!$tied} {
        lappend untied $pin
      }
    }
  }
  report [expr {$inputs > 0 && [llength $untied] == 0}] \
    "$inputs spare inputs, [llength $untied] not on a net driven by a TIELO cell alone [lrange $untied 0 2]" $untied
  report [expr {$outputs > 0 && [llength $connected] == 0}] \
    "$outputs spare outputs, [llength $connected] connected [lrange $connected 0 2]" $connected
  if {[dict size $::used_spares]} {
    report [expr {[llength $used_tied] == 0 && [llength $used_open] == 0}] \
      "[dict size $::used_spares] spare cells in use, [llength $used_tied] inputs still tied low or open [lrange $used_tied 0 2], [llength $used_open] outputs open [lrange $used_open 0 2]" \
      [concat $used_tied $used_open]
  }

  # Manhattan distance from every grid point of the core to the nearest island's centre
  set centres {}
  dict for {island cells} $islands {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $cells {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]]
  }
  if {![llength $centres]} {
    report 0 "no spare islands to reach the core from" spare_reach
    return
  }
  set core [[block] getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_x1 [microns [$core xMax]]
  set core_y1 [microns [$core yMax]]
  set worst 0.0
  set worst_point {}
  for {set x $core_x0} {$x <= $core_x1 + 1e-6} {set x [expr {$x + $spare_grid}]} {
    for {set y $core_y0} {$y <= $core_y1 + 1e-6} {set y [expr {$y + $spare_grid}]} {
      set nearest Inf
      foreach {centre_x centre_y} $centres {
        set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  report [expr {$worst <= $spare_reach}] \
    [format "every core point on a %.1f um grid within %.1f um of a spare island (limit %.1f um), farthest at x %.1f y %.1f" \
      $spare_grid $worst $spare_reach {*}$worst_point] spare_reach
}

# Routing layers: signals up to M7, the grid on M8 and M9
proc check_layers {} {
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach special [$net getSWires] {
      foreach wire [$special getWires] {
        set layer [$wire getTechLayer]
        if {$layer != "NULL"} {
          lappend layers [$layer getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    report [expr {"M8" in $layers && "M9" in $layers}] "supply [$net getName] has wires on [join $layers {, }]"
  }
  set routed 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
      incr routed
    }
  }
  if {$routed} {
    puts "NOTE $routed signal nets carry wires; their layers are judged by the sign-off's routing check"
  }
}

proc check_all {} {
  check_settings
  check_outline
  check_keep_outs
  check_pins
  check_macro_orientation
  check_scan_chains
  foreach rule $::floorplan_rules {
    check_$rule
  }
  check_layers
}

# Planted defects of the rules that a setup takes up
proc move_unit {kind baseline} {
  set rams [dict create]
  set registers [dict create]
  foreach inst [[block] getInsts] {
    set unit [unit_of [plain_name $inst]]
    set item [expr {$kind eq "lane" ? "$unit distance" : "$unit side"}]
    if {[lindex $unit 0] ne $kind || $item in $baseline} {
      continue
    }
    if {[is_macro $inst]} {
      dict set rams $unit $inst
    } elseif {[is_register $inst]} {
      dict lappend registers $unit $inst
    }
  }
  set unit [lindex [lsort -dictionary [dict keys $registers]] 0]
  if {$unit eq ""} {
    error "no $kind unit left to move"
  }
  set core [[block] getCoreArea]

  # Registers mirrored about their RAM's centre line, or a lane's sent to the far bottom corner
  foreach inst [dict get $registers $unit] {
    set box [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    if {$kind eq "lane"} {
      set x [expr {[lindex $unit 1] < 2 ? [$core xMax] - [$box getDX] : [$core xMin]}]
      $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + [$core yMin] - [$box yMin]}]
    } else {
      set ram_box [[dict get $rams $unit] getBBox]
      set x [expr {[$ram_box xMin] + [$ram_box xMax] - [$box xMax]}]
      $inst setLocation [expr {$origin_x + $x - [$box xMin]}] $origin_y
    }
  }
}

proc ram_x {pattern} {
  foreach inst [macros] {
    if {[string match $pattern [plain_name $inst]]} {
      return [[$inst getBBox] xMin]
    }
  }
  error "no RAM matches $pattern"
}

proc shift_ram {pattern x} {
  foreach inst [macros] {
    if {[string match $pattern [plain_name $inst]]} {
      lassign [$inst getLocation] origin_x origin_y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] $origin_y
      return
    }
  }
  error "no RAM matches $pattern"
}

proc spare_cell {name} {
  set inst [[block] findInst $name]
  if {$inst == "NULL"} {
    error "no spare cell $name"
  }
  return $inst
}

# The named spare cell, or the first unused one of its kind where an ECO uses it
proc unused_spare {name} {
  if {![dict exists $::used_spares $name]} {
    return [spare_cell $name]
  }
  regexp {^spare_\d+_(.*)_\d+$} $name -> kind
  set names {}
  foreach inst [[block] getInsts] {
    set other [$inst getName]
    if {[regexp "^spare_\\d+_${kind}_\\d+\$" $other] && ![dict exists $::used_spares $other]} {
      lappend names $other
    }
  }
  if {![llength $names]} {
    error "no unused spare cell of kind $kind"
  }
  spare_cell [lindex [lsort -dictionary $names] 0]
}

# A used spare flop wired up beside a scan flop of the core, on its clock, data and scan enable, and
# left off the chains
proc wire_spare_flop_off_chain {} {
  set spare [unused_spare spare_12_sdfhx1_1]
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst] && ![string match spare_* [$inst getName]] && [clock_root [$inst findITerm CLK]] eq "core_clk"} {
      set core_flop $inst
      break
    }
  }
  foreach pin {CLK D SE SI} from {CLK D SE D} {
    set input [$spare findITerm $pin]
    $input disconnect
    $input connect [[$core_flop findITerm $from] getNet]
  }
  dict set ::used_spares [$spare getName] 1
}

# The first input of the first used spare gate back on its island's tie net
proc retie_used_spare {} {
  foreach name [lsort -dictionary [dict keys $::used_spares]] {
    set inst [spare_cell $name]
    if {![is_scan_flop $inst]} {
      break
    }
  }
  set tie [spare_cell "spare_[spare_island $inst]_tie"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      $iterm connect [[$tie findITerm L] getNet]
      return
    }
  }
}

proc remove_west_islands {} {
  set core [[block] getCoreArea]
  set edge [expr {[$core xMin] + [$core dx] / 8}]
  set islands {}
  foreach inst [[block] getInsts] {
    set island [spare_island $inst]
    if {$island ne "" && [[$inst getBBox] xMax] < $edge} {
      lappend islands $island
    }
  }
  foreach inst [[block] getInsts] {
    if {[spare_island $inst] in $islands} {
      odb::dbInst_destroy $inst
    }
  }
}

# The spare flop goes between scan_in[0] and the chain's first flop.
proc thread_spare_flop {name} {
  set spare [unused_spare $name]
  set scan_in [[block] findBTerm "scan_in\[0\]"]
  lassign [next_in_chain [$scan_in getNet] "scan_out\[0\]"] kind first
  set input [$first findITerm SI]
  set net [$input getNet]
  set link [odb::dbNet_create [block] planted_spare_link]
  $input disconnect
  $input connect $link
  set spare_input [$spare findITerm SI]
  $spare_input disconnect
  $spare_input connect $net
  [$spare findITerm QN] connect $link
}

# Each defect, applied to the design in memory, must give its check a failure that it did not have.
proc self_test {} {
  global failed_items start_block
  set caught 0
  set defects {
    {lane pin on the south edge} check_pins {
      set bpin [lindex [[[block] findBTerm "rx_data2\[5\]"] getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set x [$box xMin]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x 0 [expr {$x + 24}] 192
    }
    {macro turned away from its cells} check_macro_orientation {
      foreach inst [macros] {
        if {[$inst getName] ni $baseline} {
          break
        }
      }
      set before [$inst getBBox]
      set x [$before xMin]
      set y [$before yMin]
      $inst setPlacementStatus PLACED
      $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
      lassign [$inst getLocation] origin_x origin_y
      set after [$inst getBBox]
      $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
    }
    {keep-out removed} check_keep_outs {
      foreach blockage [[block] getBlockages] {
        odb::dbBlockage_destroy $blockage
      }
      set inst [lindex [macros] 0]
      lassign [keep_out_box $inst] x0 y0 x1 y1
      set site [[lindex [[block] getRows] 0] getSite]
      odb::dbRow_create [block] keep_out_row $site $x0 $y0 R0 HORIZONTAL [expr {($x1 - $x0) / [$site getWidth]}] [$site getWidth]
    }
    {chain output cut} check_scan_chains {
      [[block] findBTerm "scan_out\[3\]"] disconnect
    }
    {outline one row taller} check_outline {
      set die [[block] getDieArea]
      [block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]
    }
    {two macros more} check_outline {
      set master [[lindex [macros] 0] getMaster]
      odb::dbInst_create $start_block $master extra_macro_0
      odb::dbInst_create $start_block $master extra_macro_1
    }
  }
  if {"units" in $::floorplan_rules} {
    lappend defects {matcher registers behind their RAM} check_units {
      move_unit matcher $baseline
    } {increment loop behind its RAM} check_units {
      move_unit histogram $baseline
    } {lane registers in the far corner} check_units {
      move_unit lane $baseline
    }
  }
  if {"ram_columns" in $::floorplan_rules} {
    lappend defects {deskew RAM in the tag row} check_ram_columns {
      set middle [expr {([ram_x {u_analysis.g_slot\[1\].*}] + [ram_x {u_analysis.g_slot\[2\].*}]) / 2}]
      shift_ram {u_front.g_lane\[1\].u_deskew.*} $middle
    } {deskew RAM over a histogram RAM} check_ram_columns {
      shift_ram {u_front.g_lane\[3\].u_deskew.*} [ram_x {u_analysis.g_hist\[1\].u_histogram.g_copy\[1\].*}]
    }
  }
  if {"spares" in $::floorplan_rules} {
    lappend defects {spare gate missing from an island} check_spares {
      odb::dbInst_destroy [unused_spare spare_5_xor2x1_0]
    } {spare input on a logic net} check_spares {
      set input [[unused_spare spare_6_nand2x1_0] findITerm A]
      $input disconnect
      $input connect [[[block] findBTerm ring_in_valid] getNet]
    } {spare output connected} check_spares {
      [[unused_spare spare_7_invx2_0] findITerm Y] connect [odb::dbNet_create [block] planted_spare_output]
    } {spare flop on a chain} check_scan_chains {
      thread_spare_flop spare_9_sdfhx1_0
    }
    if {[dict size $::used_spares]} {
      lappend defects {used spare flop off every chain} check_scan_chains {
        wire_spare_flop_off_chain
      } {used spare input back on its tie} check_spares {
        retie_used_spare
      }
    }
    lappend defects {west column of spare islands removed} check_spares {
      remove_west_islands
    }
  }
  foreach {name check defect} $defects {
    set failed_items {}
    $check
    set baseline $failed_items
    eval $defect
    set failed_items {}
    $check
    set new 0
    foreach item $failed_items {
      if {$item ni $baseline} {
        incr new
      }
    }
    if {$new} {
      puts "SELF-TEST caught: $name"
      incr caught
    } else {
      puts "SELF-TEST missed: $name"
    }
  }
  return [expr {$caught == [llength $defects] / 3}]
}

if {[catch {
  foreach name {DEF_FILE START_DEF LEF_FILES FLOW_DIR BLOCK_DIR THREADS} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  source $::env(BLOCK_DIR)/setup.tcl
  if {![info exists floorplan_rules]} {
    set floorplan_rules {}
  }
  foreach rule $floorplan_rules {
    if {$rule ni {units ram_columns spares}} {
      error "unknown floorplan rule $rule"
    }
  }
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  if {![file exists $::env(DEF_FILE)]} {
    error "no DEF at $::env(DEF_FILE)"
  }
  read_def $::env(DEF_FILE)
  if {[ord::get_db_block] == "NULL"} {
    error "$::env(DEF_FILE) gives no design"
  }

  # Spare cells that an ECO uses, one name a line
  set used_spares [dict create]
  if {[info exists ::env(USED_SPARES)]} {
    if {![file exists $::env(USED_SPARES)]} {
      error "no list of used spare cells at $::env(USED_SPARES)"
    }
    set file [open $::env(USED_SPARES)]
    foreach name [split [string trimright [read $file] \n] \n] {
      set inst [[block] findInst $name]
      if {$inst == "NULL" || [spare_island $inst] eq "" || [string match *_tie $name]} {
        error "$::env(USED_SPARES) names '$name', which is not a spare gate or flop"
      }
      dict set used_spares $name 1
    }
    close $file
    if {![dict size $used_spares]} {
      error "$::env(USED_SPARES) names no spare cell"
    }
    puts "NOTE [dict size $used_spares] spare cells in use, from $::env(USED_SPARES)"
  }
  if {![file exists $::env(START_DEF)]} {
    error "no floorplan DEF at $::env(START_DEF)"
  }
  set start_database [odb::dbDatabase_create]
  foreach lef $::env(LEF_FILES) {
    odb::read_lef $start_database $lef
  }
  set start_block [[odb::read_def [$start_database getTech] $::env(START_DEF)] getBlock]
  check_all
  if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)} {
    set verdict [self_test]
    puts [expr {$verdict ? "SELF-TEST PASS" : "SELF-TEST FAIL"}]
    exit [expr {$verdict ? 0 : 1}]
  }
} message]} {
  puts "FAIL the check could not run: $message"
  exit 1
}

puts [expr {$failures ? "FLOORPLAN FAIL ($failures)" : "FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
