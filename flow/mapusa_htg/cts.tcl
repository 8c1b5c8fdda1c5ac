source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/scan.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
read_stage_corners 4_place
read_constraints
set_dont_use $dont_use_cells

# Tree nets above the leaves on M6 and M7
set trunk_layers M6-M7
set_routing_layers -signal $signal_layers -clock $trunk_layers

# The kit's estimate for clock wires is M1's resistance, while the trees run on M5 and above.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

set trunk_root_cell BUFx24_ASAP7_75t_SL
set trunk_cell BUFx16f_ASAP7_75t_SL
set tree_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_gate_cell ICGx4_ASAP7_75t_L
set ram_leaf_cell BUFx16f_ASAP7_75t_SL
set ram_leaf_delay 35
set forward_leaf_cell BUFx8_ASAP7_75t_SL
set forward_group_size 16
set branch_delay_cell BUFx4f_ASAP7_75t_SL
set gate_group_size 8
set clock_reach 80
set delay_index 0
set trunk_taps 8
set clock_skew_target 50

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set trunk_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]

# RAM clock pins off the core clock while its tree is built; they join their registers' leaves after it.
set ram_clock_pins {}
foreach ram [find_instances *u_macro] {
  foreach iterm [$ram getITerms] {
    if {[string match -nocase *clk [clock_pin_name $iterm]] && [$iterm getNet] != "NULL"} {
      lappend ram_clock_pins [list $ram [clock_pin_name $iterm] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "RAM clock pins held off the tree: [llength $ram_clock_pins]"

# Core trunk.
# A root buffer at the mid-south pin climbs to the middle of the strip, and a balanced binary trunk along it
# ends in taps at the middle of eight equal columns.
set core_clock [$block findNet core_clk]
set sinks {}
foreach iterm [$core_clock getITerms] {
  lappend sinks $iterm
}

set trunk_cells {}
set trunk_nets {}
proc build_trunk {input left right depth} {
  global trunk_cell trunk_y trunk_cells trunk_nets
  set middle [expr {($left + $right) / 2.0}]
  set name core_clk_trunk_${depth}_[expr {int($middle)}]
  set output [add_clock_buffer $name $trunk_cell $middle $trunk_y $input]
  lappend trunk_cells [[ord::get_db_block] findInst $name]
  if {$depth == 0} {
    return [list $output]
  }
  lappend trunk_nets $output
  concat [build_trunk $output $left $middle [expr {$depth - 1}]] [build_trunk $output $middle $right [expr {$depth - 1}]]
}

set port_x [lindex [iterm_location [lindex $sinks 0]] 0]
foreach bpin [[$block findBTerm core_clk] getBPins] {
  set port_x [microns [expr {([[$bpin getBBox] xMin] + [[$bpin getBBox] xMax]) / 2}]]
}
set root [add_clock_buffer core_clk_root $trunk_root_cell $port_x $core_bottom $core_clock]
lappend trunk_cells [$block findInst core_clk_root]
lappend trunk_nets $root
set depth [expr {int(round(log($trunk_taps) / log(2)))}]
set taps [build_trunk $root $core_left $core_right $depth]

# Each sink goes to the tap of its column
set column_width [expr {($core_right - $core_left) / [llength $taps]}]
foreach iterm $sinks {
  set x [lindex [iterm_location $iterm] 0]
  set column [expr {min([llength $taps] - 1, max(0, int(($x - $core_left) / $column_width)))}]
  $iterm disconnect
  $iterm connect [lindex $taps $column]
}
detailed_placement

# Clock gates at a drive that carries their branch with few tree levels
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# Trees behind every clock gate first, so that the trees above see the gates' insertion delays,
# then below the taps, and of the lane and ring clocks from their pins
set tree_nets {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach tap $taps {
  lappend tree_nets [$tap getName]
}
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  lappend tree_nets $port
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $trunk_cell -buf_list $tree_cells -max_skew $clock_skew_target

# A lane or the ring clock enters through a buffer at its pin. The port's own driver is weak, and the gates
# of a lane or the ring lie up to 190 um from its pin, which left up to 220 ps of slew at their clock pins.
set port_roots [dict create]
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  set port_net [$block findNet $port]
  set loads [$port_net getITerms]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set root [add_clock_buffer ${port}_root $trunk_cell $x $y $port_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  dict set port_roots $port $root
}

# Each branch was built alone, so a gate sits at the bottom of its column's tree and its branch ends late.
# Gates move up to the tap of their column, or to the root of a lane or the ring, which evens the branches.
set gates_on [dict create]
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set port [clock_root $clock_pin]
  if {$port eq "core_clk"} {
    set x [lindex [iterm_location $clock_pin] 0]
    set column [expr {min([llength $taps] - 1, max(0, int(($x - $core_left) / $column_width)))}]
    set target [lindex $taps $column]
  } else {
    set target [dict get $port_roots $port]
  }
  dict lappend gates_on $target $clock_pin
}

# Gates on a lane or ring root, and on a tap that carries many of them, hang in groups from buffers beside them.
# Thirty gates on one tap left 86 ps of slew at their clock pins.
# Groups are formed by halving across the longer side. Chunks taken in order of x + y split the four output
# rows between two buffers, one of them 40 um from its far gates, and left two rows 14 ps late.
proc split_by_location {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]
}

set gate_index 0
dict for {target clock_pins} $gates_on {
  foreach clock_pin $clock_pins {
    $clock_pin disconnect
  }
  if {[lsearch -exact $taps $target] >= 0 && [llength $clock_pins] <= $gate_group_size} {
    foreach clock_pin $clock_pins {
      $clock_pin connect $target
    }
    continue
  }
  set placed [lmap clock_pin $clock_pins {
    list $clock_pin {*}[iterm_location $clock_pin]
  }]
  foreach members [split_by_location $placed $gate_group_size] {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]

    # A group far from its driver gets repeaters on the way. The 190 um run to the ring's gate left 146 ps of slew.
    lassign [iterm_location [[net_driver $target] findITerm Y]] from_x from_y
    set steps [expr {max(1, int(ceil((abs($x - $from_x) + abs($y - $from_y)) / $clock_reach)))}]
    set input $target
    for {set step 1} {$step < $steps} {incr step} {
      set step_x [expr {$from_x + ($x - $from_x) * $step / $steps}]
      set step_y [expr {$from_y + ($y - $from_y) * $step / $steps}]
      set input [add_clock_buffer clock_gate_buffer_${gate_index}_repeater_$step $trunk_cell $step_x $step_y $input]
    }
    set output [add_clock_buffer clock_gate_buffer_$gate_index $trunk_cell $x $y $input]
    foreach member $members {
      [lindex $member 0] connect $output
    }
    incr gate_index
  }
}
detailed_placement

# Arrivals on the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The column trees came out with different depths. A column that ends early gets trunk stages in front of
# its tap until it is within half a stage of the latest column.
proc balance_columns {report_file} {
  global block trunk_cell trunk_cells trunk_nets
  set column_sum [dict create]
  set column_count [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set tap [clock_tap [sta::sta_to_db_pin $pin] core_clk_trunk_0_]
    if {$tap == ""} {
      continue
    }
    if {![dict exists $column_sum $tap]} {
      dict set column_sum $tap 0.0
    }
    dict incr column_count $tap
    dict set column_sum $tap [expr {[dict get $column_sum $tap] + [get_property $pin arrival_max_rise]}]
  }
  set latest 0.0
  dict for {tap count} $column_count {
    dict set column_mean $tap [expr {[dict get $column_sum $tap] / $count}]
    set latest [expr {max($latest, [dict get $column_mean $tap])}]
  }
  set balance_report [open $report_file w]
  dict for {tap mean} $column_mean {
    set tap_cell [$block findInst $tap]
    lassign [iterm_location [$tap_cell findITerm A]] x y
    set behind [expr {$latest - $mean}]
    set stages 0
    while {1} {
      set before [get_property [get_pins $tap/A] arrival_max_rise]
      set input [[$tap_cell findITerm A] getNet]
      set output [add_clock_buffer ${tap}_delay_$::delay_index $trunk_cell $x $y $input]
      [$tap_cell findITerm A] disconnect
      [$tap_cell findITerm A] connect $output
      estimate_parasitics -placement
      set added [expr {[get_property [get_pins $tap/A] arrival_max_rise] - $before}]
      if {$behind - $added < -$behind} {
        # This stage overshoots by more than the column lay behind, so it goes again.
        [$tap_cell findITerm A] disconnect
        [$tap_cell findITerm A] connect $input
        odb::dbInst_destroy [$block findInst ${tap}_delay_$::delay_index]
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
      }
      lappend trunk_cells [$block findInst ${tap}_delay_$::delay_index]
      lappend trunk_nets $output
      set behind [expr {$behind - $added}]
      incr stages
      incr ::delay_index
    }
    puts $balance_report [format "%-26s %6d sinks, mean arrival %6.1f ps, %d stages added, %+.1f ps left" \
      $tap [dict get $column_count $tap] $mean $stages [expr {-$behind}]]
  }
  close $balance_report
}
balance_columns $::env(REPORT_DIR)/5_cts_columns.rpt
detailed_placement
estimate_parasitics -placement

# Median register arrival
set register_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_arrivals [lsort -real $register_arrivals]
set median_arrival [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]

# Register clock pins below a tree net, through its buffers
proc tree_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output != "NULL" && [$output getNet] != "NULL"} {
      lappend pins {*}[tree_sinks [$output getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[clock_pin_name $iterm]]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}
}

# Delay stages in front of some loads of a tree net, added while they bring the sinks below those loads
# closer to the median register
proc delay_branch {net loads pins x y} {
  global block median_arrival branch_delay_cell branch_delay_index
  set before [mean_arrival $pins]
  set behind [expr {$median_arrival - $before}]
  set stages 0
  while {$behind > 0} {
    set name clock_branch_delay_$branch_delay_index
    set delayed [add_clock_buffer $name $branch_delay_cell $x $y $net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    estimate_parasitics -placement
    set added [expr {[mean_arrival $pins] - ($median_arrival - $behind)}]
    if {$behind - $added < -$behind} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      break
    }
    set behind [expr {$behind - $added}]
    set net $delayed
    incr stages
    incr branch_delay_index
  }
  list $before $stages [expr {-$behind}]
}

proc tree_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }
}

# Branches below the taps end at different depths. A register word of 8 to 13 flops needs one buffer below its
# gate, and a column's tree without gates came out two levels shallower than its neighbours, so both landed
# 20 to 40 ps ahead of the median. An early branch gets delay stages at its top until it is within half a
# stage of the median register. Behind a gate they go below it, so that the enable keeps its own timing.
set branch_delay_index 0
set delay_report [open $::env(REPORT_DIR)/5_cts_branch_delays.rpt w]
foreach gate [$block getInsts] {
  if {![is_clock_gate $gate] || [clock_root [$gate findITerm CLK]] ne "core_clk"} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set pins [tree_sinks $output]
  if {![llength $pins]} {
    continue
  }
  lassign [delay_branch $output [tree_loads $output] $pins {*}[iterm_location [$gate findITerm GCLK]]] mean stages left
  puts $delay_report [format "%-60s %5d sinks, mean arrival %6.1f ps, %d stages added, %+.1f ps from the median" \
    [$gate getName] [llength $pins] $mean $stages $left]
}
foreach tap $taps {
  set loads {}
  foreach iterm [tree_loads $tap] {
    set inst [$iterm getInst]
    if {[$inst findITerm Y] != "NULL" && ![string match clock_gate_buffer_* [$inst getName]]} {
      lappend loads $iterm
    }
  }
  set pins [concat {*}[lmap iterm $loads {tree_sinks [[[$iterm getInst] findITerm Y] getNet]}]]
  if {![llength $pins]} {
    continue
  }
  set driver [net_driver $tap]
  lassign [delay_branch $tap $loads $pins {*}[iterm_location [$driver findITerm Y]]] mean stages left
  puts $delay_report [format "%-60s %5d sinks, mean arrival %6.1f ps, %d stages added, %+.1f ps from the median" \
    "[$driver getName], no gate" [llength $pins] $mean $stages $left]
}
close $delay_report
detailed_placement
estimate_parasitics -placement

# Each RAM gets a leaf of its own, driven from the tree that serves the registers it works with.
# A histogram copy's forward register joins its RAM's leaf; other RAMs go beside the nearest free leaf.
# The leaf hangs from the level of that tree that arrives a leaf buffer's delay ahead of the median register.
set core_leaves [free_leaf_nets core_clk]
set rams {}
foreach entry $ram_clock_pins {
  dict lappend rams [lindex $entry 0] [lindex $entry 1]
}
set ram_leaves {}
set index 0
dict for {ram pins} $rams {
  set path [source_path [$ram getName]]
  set registers {}
  if {[regexp {^(.*/g_copy\[\d\]/u_counter)/} $path -> counter]} {
    set registers [find_instances "[string map {[ \\[ ] \\]} $counter]/forward_q*"]
    set beside [[[lindex $registers 0] findITerm CLK] getNet]
  } else {
    lassign [iterm_location [$ram findITerm [lindex $pins 0]]] x y
    set beside [nearest_net $core_leaves $x $y]
  }
  if {$beside == ""} {
    error "no leaf beside [$ram getName]"
  }
  set parent [[[net_driver $beside] findITerm A] getNet]
  set best_miss 1e9
  set net $parent
  while {1} {
    set upper [net_driver $net]
    if {$upper == "" || [is_clock_gate $upper]} {
      break
    }
    set miss [expr {abs([get_property [get_pins [$upper getName]/Y] arrival_max_rise] + $ram_leaf_delay - $median_arrival)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set parent $net
    }
    if {[string match core_clk_* [$upper getName]]} {
      break
    }
    set net [[$upper findITerm A] getNet]
  }

  # The RAM's clock pins take 25 fF each, as much as 40 flops, so they get a buffer of their own beside them.
  set pin_x {}
  set pin_y {}
  foreach pin $pins {
    lassign [iterm_location [$ram findITerm $pin]] x y
    lappend pin_x $x
    lappend pin_y $y
  }
  set x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
  set leaf [add_clock_buffer ram_clock_leaf_$index $ram_leaf_cell $x $y $parent]
  foreach pin $pins {
    [$ram findITerm $pin] connect $leaf
  }
  set buffers [list ram_clock_leaf_$index]

  # The forward register runs the height of its RAM. One buffer for it and the RAM pins left 110 ps of slew
  # at the far flops, so its flops are cut by height into groups, each with a buffer on the same input net.
  set forward_pins [lsort -real -index 2 [lmap register $registers {
    list [$register findITerm CLK] {*}[iterm_location [$register findITerm CLK]]
  }]]
  set group 0
  for {set first 0} {$first < [llength $forward_pins]} {incr first $forward_group_size} {
    set members [lrange $forward_pins $first [expr {$first + $forward_group_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set name ram_clock_leaf_${index}_forward_$group
    set output [add_clock_buffer $name $forward_leaf_cell $x $y $parent]
    foreach member $members {
      set clock_pin [lindex $member 0]
      $clock_pin disconnect
      $clock_pin connect $output
    }
    lappend buffers $name
    incr group
  }
  lappend ram_leaves [list $ram $pins $buffers $beside [llength $registers]]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Arrivals at each RAM and at the flops that share its leaf
set ram_report [open $::env(REPORT_DIR)/5_cts_ram_clocks.rpt w]
foreach entry $ram_leaves {
  lassign $entry ram pins buffers beside register_count
  set ram_arrival [get_property [get_pins [$ram getName]/[lindex $pins 0]] arrival_max_rise]
  set line [format "%s %s on %s beside %s, %d registers with it, RAM at %.1f ps" \
    [$ram getName] $pins [join $buffers { }] [$beside getName] $register_count $ram_arrival]
  if {$register_count} {
    set arrivals {}
    foreach buffer [lrange $buffers 1 end] {
      foreach iterm [[[[$block findInst $buffer] findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
        }
      }
    }
    append line [format ", registers %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  puts $ram_report $line
}
close $ram_report

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The branches are evened out by clock, with the RAMs on them
report_clock_tree $::env(REPORT_DIR)/5_cts_clock_tree_built.rpt
repair_clock_tree -no_timing -max_skew $clock_skew_target -rounds 4

# The trunk stays as built
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

estimate_parasitics -placement
report_clock_tree $::env(REPORT_DIR)/5_cts_clock_tree.rpt
report_clock_slack $::env(REPORT_DIR)/5_cts_before_repair_clock_slack.rpt

# Setup, then hold with a margin, at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree $::env(REPORT_DIR)/5_cts_clock_tree_repaired.rpt
report_clock_slack $::env(REPORT_DIR)/5_cts_clock_slack.rpt
report_clock_slack $::env(REPORT_DIR)/5_cts_hold_slack.rpt min
report_timing_paths $::env(REPORT_DIR)/5_cts_paths.rpt
report_utilization $::env(REPORT_DIR)/5_cts_utilization.rpt
report_thresholds $::env(REPORT_DIR)/5_cts_thresholds.rpt $slvt_limit

write_stage 5_cts
