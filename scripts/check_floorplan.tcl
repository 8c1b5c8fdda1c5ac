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
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} {
      incr scan_flops
      if {![dict exists $on_chain [$inst getId]]} {
        lappend off_chain [$inst getName]
      }
    }
  }
  report [expr {$scan_flops > 0 && [llength $off_chain] == 0}] \
    "$scan_flops scan flops, [llength $off_chain] on no chain [lrange $off_chain 0 2]" $off_chain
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
  check_layers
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
