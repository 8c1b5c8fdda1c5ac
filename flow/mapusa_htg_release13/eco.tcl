# Release 1.3 on the final database of release 1.2: the two-error form is counted, in spare cells and metal only
source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/mapusa_htg/scan.tcl

define_corners slow fast
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(START_DB)

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# Cells of the start, to prove that none is added, removed, moved or resized
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "start: [dict size $start_cells] instances"

# Registers by their path in the sources
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    regsub {\$_[A-Z0-9_]*$} [source_path [$inst getName]] {} path
    dict lappend registers $path $inst
  }
}

proc register {path} {
  global registers
  if {![dict exists $registers $path] || [llength [dict get $registers $path]] != 1} {
    error "register $path: not found once"
  }
  lindex [dict get $registers $path] 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  $iterm getNet
}

proc cell_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

# The true level of a flop: the output of an inverter on its QN
proc true_output {inst} {
  foreach iterm [[pin_net $inst QN] getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [cell_of $iterm]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  error "no inverter on the QN of [$inst getName]"
}

# Copies of a net behind its buffers and inverter pairs that a strong cell drives, which a new load can join
# without slowing the net itself, or the net alone if it has none
proc strong_copies {net} {
  set copies {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry copy inverted
    set driver [[driver_of $copy] getInst]
    if {!$inverted && [regexp {^(BUF|INV)x([2-9]|1[0-9])} [[$driver getMaster] getName]]} {
      lappend copies $copy
    }
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)x} [cell_of $iterm]]} {
        set flip [string match INV* [cell_of $iterm]]
        lappend queue [list [pin_net [$iterm getInst] Y] [expr {$inverted ^ $flip}]]
      }
    }
  }
  if {![llength $copies]} {
    return [list $net]
  }
  return $copies
}

# Output of a reset synchronizer, found by its bypass cell
proc reset_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "no reset cell $name"
  }
  pin_net $inst Y
}

# Spare islands and their free cells
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> island kind]} {
    dict lappend islands $island $inst
  }
}
set island_centres [dict create]
dict for {island cells} $islands {
  set tie [$block findInst spare_${island}_tie]
  dict set island_centres $island [centre [$tie findITerm L]]
}
puts "spare islands: [dict size $islands]"

# Each function, the spare kinds that serve it, and the pins that each input goes to
set kinds {
  inv   {invx2 {A} nand2x1 {{A B}} nor2x1 {{A B}}}
  nor2  {nor2x1 {A B}}
  nand2 {nand2x1 {A B} nand3x1 {A {B C}}}
  nand3 {nand3x1 {A B C}}
  or2   {or2x2 {A B}}
  and2  {and2x2 {A B} and4x1 {A {B C D}} and5x1 {A {B C D E}}}
  xor2  {xor2x1 {A B}}
  oai21 {oai21x1 {A1 A2 B} oai22x1 {A1 A2 {B1 B2}}}
  aoi21 {aoi21x1 {A1 A2 B} aoi22x1 {A1 A2 {B1 B2}}}
  aoi22 {aoi22x1 {A1 A2 B1 B2}}
  flop  {sdfhx1 {D}}
  buf   {bufx2 {A} and2x2 {{A B}} or2x2 {{A B}}}
}

# Nets that the fix reads
set write_low [pin_net [register u_analysis/u_regs/access_write_q] QN]
set lane_status_low ""
set locked_readers [lmap iterm [[pin_net [register u_front/g_lane\[0\]/u_deskew/u_sync_locked/sync_q\[1\]] QN] getITerms] {$iterm getInst}]
foreach iterm [[pin_net [register u_front/g_lane\[0\]/u_deskew/u_sync_overflow/sync_q\[1\]] QN] getITerms] {
  set reader [$iterm getInst]
  if {[string match SDF* [[$reader getMaster] getName]]} {
    continue
  }
  foreach input [$reader getITerms] {
    if {![$input isInputSignal] || [$input getNet] == "NULL"} {
      continue
    }
    foreach other $locked_readers {
      foreach other_input [$other getITerms] {
        if {[$other_input isInputSignal] && [$other_input getNet] == [$input getNet] && ![string match SDF* [[$other getMaster] getName]]} {
          set lane_status_low [$input getNet]
        }
      }
    }
  }
}
if {$lane_status_low == ""} {
  error "no select of LANE_STATUS shared by the locked and overflow bits"
}

# Not a read of the global space: the OR of the write flag and the high address bits
set not_global_read ""
foreach iterm [[true_output [register u_analysis/u_regs/access_write_q]] getITerms] {
  if {[$iterm isInputSignal] && [string match OR2* [cell_of $iterm]]} {
    set not_global_read [pin_net [$iterm getInst] Y]
  }
}
if {$not_global_read == ""} {
  error "no OR of the write flag found"
}
puts "LANE_STATUS select (low): [$lane_status_low getName], write or not global: [$not_global_read getName]"

set core_reset [reset_net u_core_reset/u_bypass]
set counting_low [pin_net [register u_front/u_release/counting_q] QN]

# The fix, cell by cell: name, function, inputs (a net, or @name for the output of a new cell),
# the register input that it drives if any, and the place that it belongs near
set fix {}
set anchors [dict create]
proc add {name function inputs {drives ""}} {
  global fix
  lappend fix [list $name $function $inputs $drives]
}

foreach lane {0 1 2 3} {
  set receive u_front/g_lane\[$lane\]/u_receive
  set valid [register $receive/block_valid_q]
  set valid_low [pin_net $valid QN]
  set marker_low [pin_net [register $receive/block_data_q\[64\]] QN]
  set error_low [pin_net [register $receive/block_data_q\[65\]] QN]
  set locked [true_output [register $receive/u_lock/locked_q]]
  set core_reset_rx [reset_net "g_lane_reset\\\[$lane\\\].u_core_reset_in_rx/u_bypass"]
  set lane_reset_core [reset_net "g_lane_reset\\\[$lane\\\].u_rx_reset_in_core/u_bypass"]
  set lost [register u_front/u_release/lost_write_q\[$lane\]]
  set bit [expr {16 + $lane}]
  set response [register u_analysis/u_regs/response_data\[$bit\]]
  set l lane${lane}_

  # lane: error flags of the open and the closed marker period, and the toggle
  add ${l}period_error flop [list @${l}period_error_next]
  add ${l}closed_error flop [list @${l}closed_error_next]
  add ${l}toggle flop [list @${l}toggle_next]
  add ${l}passed_marker nor2 [list $valid_low $marker_low]
  add ${l}other_block inv [list @${l}passed_marker]
  add ${l}no_passed_error or2 [list $valid_low $error_low]
  add ${l}period_error_kept oai21 [list @${l}period_error @${l}passed_marker @${l}no_passed_error]
  add ${l}period_error_next and2 [list @${l}period_error_kept $locked]
  add ${l}closed_error_kept aoi22 [list @${l}passed_marker @${l}period_error @${l}other_block @${l}closed_error]
  add ${l}closed_error_next and2 [list @${l}closed_error_kept $locked]
  add ${l}marker_after_error nor2 [list $marker_low @${l}closed_error]
  add ${l}no_loss nand3 [list $valid_low @${l}marker_after_error $locked]
  add ${l}toggle_flipped xor2 [list @${l}toggle @${l}no_loss]
  add ${l}toggle_next and2 [list @${l}toggle_flipped $core_reset_rx]
  foreach name {period_error closed_error toggle passed_marker other_block no_passed_error period_error_kept
                period_error_next closed_error_kept closed_error_next marker_after_error no_loss toggle_flipped toggle_next} {
    dict set anchors ${l}$name [list $valid rx_clk$lane]
  }

  # core: synchronizer, step register and pulse halfway between the lane and the release controller. The
  # toggle's wire to the first stage must stay within the crossing's 600 ps and the pulse's within the cycle,
  # and neither holds the whole width of the block.
  lassign [centre [$valid findITerm CLK]] lane_x lane_y
  lassign [centre [$lost findITerm CLK]] release_x release_y
  set halfway [list point [expr {($lane_x + $release_x) / 2}] [expr {($lane_y + $release_y) / 2}]]
  add ${l}sync_first flop [list @${l}sync_first_next]
  add ${l}sync_second flop [list @${l}sync_second_next]
  add ${l}step flop [list @${l}step_next]
  add ${l}sync_first_next inv [list @${l}toggle]
  add ${l}sync_second_next inv [list @${l}sync_first]
  add ${l}step_next inv [list @${l}sync_second]
  add ${l}pulse xor2 [list @${l}sync_second @${l}step]
  add ${l}pulse_low inv [list @${l}pulse]
  foreach name {sync_first sync_second step sync_first_next sync_second_next step_next pulse pulse_low} {
    dict set anchors ${l}$name [list $halfway core_clk]
  }

  # release controller: the pulse joins the lane's lost write while counting
  add ${l}counted_pulse nor2 [list @${l}pulse_low $counting_low]
  add ${l}counted_pulse_out_of_reset and2 [list @${l}counted_pulse $core_reset]
  add ${l}lost_write_next or2 [list [pin_net $lost D] @${l}counted_pulse_out_of_reset] [$lost findITerm D]
  foreach name {counted_pulse counted_pulse_out_of_reset lost_write_next} {
    dict set anchors ${l}$name [list $lost core_clk]
  }

  # late-rows flag beside the register ring, and its bit of LANE_STATUS
  add ${l}late_rows flop [list @${l}late_rows_next]
  add ${l}in_reset nand2 [list $core_reset $lane_reset_core]
  add ${l}late_rows_next aoi21 [list @${l}late_rows @${l}pulse_low @${l}in_reset]
  set names {late_rows in_reset late_rows_next}
  set old_bit [pin_net $response D]
  set bit_driver [driver_of $old_bit]
  if {[string match INV* [cell_of $bit_driver]]} {
    add ${l}status_bit oai21 [list @lane_status_unread @${l}late_rows [pin_net [$bit_driver getInst] A]] [$response findITerm D]
    lappend names status_bit
  } else {
    add ${l}status_read nor2 [list @lane_status_unread @${l}late_rows]
    add ${l}status_bit or2 [list $old_bit @${l}status_read] [$response findITerm D]
    lappend names status_read status_bit
  }
  foreach name $names {
    dict set anchors ${l}$name [list $response core_clk]
  }
}
add lane_status_unread or2 [list $lane_status_low $not_global_read]
dict set anchors lane_status_unread [list [register u_analysis/u_regs/response_data\[16\]] core_clk]
puts "fix: [llength $fix] cells"

# Reset nets are taken from the copy with a pin nearest to the new load
set copies [dict create]
foreach net [list $core_reset {*}[lmap lane {0 1 2 3} {reset_net "g_lane_reset\\\[$lane\\\].u_core_reset_in_rx/u_bypass"}] \
               {*}[lmap lane {0 1 2 3} {reset_net "g_lane_reset\\\[$lane\\\].u_rx_reset_in_core/u_bypass"}]] {
  dict set copies $net [strong_copies $net]
}

proc nearest_copy {net point} {
  global copies
  if {![dict exists $copies $net]} {
    return $net
  }
  lassign $point x y
  set best ""
  set best_distance 1e9
  foreach copy [dict get $copies $net] {
    foreach iterm [$copy getITerms] {
      lassign [centre $iterm] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# Each cell goes to the nearest island with a free spare of a kind that serves its function
set used [dict create]
set placed [dict create]
foreach cell $fix {
  lassign $cell name function
  lassign [dict get $anchors $name] anchor domain
  if {[lindex $anchor 0] eq "point"} {
    lassign $anchor - x y
  } else {
    lassign [centre [$anchor findITerm CLK]] x y
  }
  set best ""
  set best_distance 1e9
  dict for {island cells} $islands {
    lassign [dict get $island_centres $island] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    foreach {kind pins} [dict get $kinds $function] {
      foreach spare $cells {
        if {[string match spare_${island}_${kind}_* [$spare getName]] && ![dict exists $used [$spare getName]]} {
          set best [list $spare $kind $pins $island]
          set best_distance $distance
          break
        }
      }
      if {$best ne "" && [lindex $best 3] == $island} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "no spare left for $name ($function)"
  }
  dict set used [[lindex $best 0] getName] $name
  dict set placed $name [concat $best $domain]
}

# Long connections: a spare x1 gate or even an x2 one cannot drive a wire across several islands within the
# slew limit, so a load farther than repeat_distance from its source gets a chain of spare buffers spaced
# evenly towards it. A chain from a net of release 1.2 starts in the island nearest that net's pin, so that
# the old net gains only a short stub. Loads of one source in one island share a chain.
set repeat_distance 55.0

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_pin {net point} {
  set best ""
  set best_distance 1e9
  foreach iterm [$net getITerms] {
    set pin [centre $iterm]
    set length [distance $pin $point]
    if {$length < $best_distance} {
      set best $pin
      set best_distance $length
    }
  }
  return $best
}

proc take_spare {function point} {
  global islands island_centres kinds used
  set best ""
  set best_distance 1e9
  dict for {island cells} $islands {
    set length [distance [dict get $island_centres $island] $point]
    if {$length >= $best_distance} {
      continue
    }
    foreach {kind pins} [dict get $kinds $function] {
      foreach spare $cells {
        if {[string match spare_${island}_${kind}_* [$spare getName]] && ![dict exists $used [$spare getName]]} {
          set best [list $spare $kind $pins $island]
          set best_distance $length
          break
        }
      }
      if {$best ne "" && [lindex $best 3] == $island} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "no spare left for a $function near $point"
  }
  return $best
}

# A net of release 1.2 that a weak cell drives, and that the fix reads in more than one island, is tapped once by
# a spare buffer beside its nearest pin, and the fix reads the buffer, so that the old net gains one stub only.
proc weak_driver {net} {
  expr {![regexp {^(BUF|INV)x([2-9]|1[0-9])} [cell_of [driver_of $net]]]}
}

# A new cell whose loads lie far off in more than one island starts each chain in its own island, since it
# cannot drive two long branches at once.
set load_islands [dict create]
set far_islands [dict create]
foreach cell $fix {
  lassign $cell name function inputs
  set island [lindex [dict get $placed $name] 3]
  set point [dict get $island_centres $island]
  foreach input $inputs {
    if {[string index $input 0] ne "@"} {
      set copy [nearest_copy $input $point]
      dict set load_islands [$copy getName] $island 1
    } else {
      set source [string range $input 1 end]
      if {[distance [dict get $island_centres [lindex [dict get $placed $source] 3]] $point] > $repeat_distance} {
        dict set far_islands $source $island 1
      }
    }
  }
}

set chains [dict create]
set taps [dict create]
set repeated_fix {}
set repeaters 0
foreach cell $fix {
  lassign $cell name function inputs drives
  lassign [dict get $placed $name] spare kind pins island domain
  set load_point [dict get $island_centres $island]
  set new_inputs {}
  foreach input $inputs {
    if {[string index $input 0] eq "@"} {
      set source_island [lindex [dict get $placed [string range $input 1 end]] 3]
      set source_point [dict get $island_centres $source_island]
      set label [string range $input 1 end]
      set prefix $label
      set first [expr {[dict exists $far_islands $label] && [dict size [dict get $far_islands $label]] > 1 ? 0 : 1}]
    } else {
      set input [nearest_copy $input $load_point]
      set source_point [nearest_pin $input $load_point]
      set label [$input getName]
      set prefix net
      set first 0
      if {[weak_driver $input] && [dict size [dict get $load_islands $label]] > 1} {
        if {![dict exists $taps $label]} {
          set tap_name tap_repeat[incr repeaters]
          set choice [take_spare buf $source_point]
          dict set used [[lindex $choice 0] getName] $tap_name
          dict set placed $tap_name [concat $choice $domain]
          lappend repeated_fix [list $tap_name buf [list $input] ""]
          dict set taps $label $tap_name
          puts "tapped: $label, read in [dict size [dict get $load_islands $label]] islands"
        }
        set tap_name [dict get $taps $label]
        set input @$tap_name
        set source_point [dict get $island_centres [lindex [dict get $placed $tap_name] 3]]
        set label $tap_name
        set prefix tap
        set first 1
      }
    }
    set length [distance $source_point $load_point]
    if {$length > $repeat_distance} {
      set key "$label $island"
      if {![dict exists $chains $key]} {
        set segments [expr {int(ceil($length / $repeat_distance))}]
        set stages [expr {$segments - $first}]
        set previous $input
        for {set stage 0} {$stage < $stages} {incr stage} {
          set fraction [expr {double($stage + $first) / $segments}]
          set target [list [expr {[lindex $source_point 0] + $fraction * ([lindex $load_point 0] - [lindex $source_point 0])}] \
                           [expr {[lindex $source_point 1] + $fraction * ([lindex $load_point 1] - [lindex $source_point 1])}]]
          set buffer_name ${prefix}_repeat[incr repeaters]
          set choice [take_spare buf $target]
          dict set used [[lindex $choice 0] getName] $buffer_name
          dict set placed $buffer_name [concat $choice $domain]
          lappend repeated_fix [list $buffer_name buf [list $previous] ""]
          set previous @$buffer_name
        }
        dict set chains $key $previous
        puts [format "repeated: %s to island %d, %.0f um, %d buffers" $label $island $length $stages]
      }
      set input [dict get $chains $key]
    }
    lappend new_inputs $input
  }
  lappend repeated_fix [list $name $function $new_inputs $drives]
}
set fix $repeated_fix
puts "fix with repeaters: [llength $fix] cells, $repeaters buffers"

# Output nets of the new cells
set outputs [dict create]
foreach cell $fix {
  set name [lindex $cell 0]
  set net [odb::dbNet_create $block eco13_$name]
  $net setSigType SIGNAL
  dict set outputs $name $net
}

# Connections, with every net whose pins change kept for routing: a net that only gains pins keeps its wires
set touched [dict create]
proc touch {net kind} {
  global touched
  if {![dict exists $touched [$net getName]] || $kind ne "gained"} {
    dict set touched [$net getName] [list $net $kind]
  }
}

# The route stage's layers. The router picks the layer of each new wire itself, so the fix changes the masks of
# every signal layer up to M7, and those of M8 and M9 stay.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental

# Spares are dont_touch against repair; the used ones are freed while they are wired, and kept so after.
dict for {name cell} $placed {
  [lindex $cell 0] setDoNotTouch 0
}

foreach cell $fix {
  lassign $cell name function inputs drives
  lassign [dict get $placed $name] spare kind pins island domain
  set point [dict get $island_centres $island]
  foreach iterm [$spare getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] != "NULL"} {
      set tie [$iterm getNet]
      if {![string match spare_*_low [$tie getName]]} {
        error "[$spare getName] input [[$iterm getMTerm] getName] is not on its tie net"
      }
      touch $tie lost
      $iterm disconnect
    }
  }
  foreach input $inputs pin_group $pins {
    if {[string index $input 0] eq "@"} {
      set net [dict get $outputs [string range $input 1 end]]
    } else {
      set net [nearest_copy $input $point]
    }
    touch $net [expr {[string index $input 0] eq "@" ? "new" : "gained"}]
    foreach pin $pin_group {
      [$spare findITerm $pin] connect $net
    }
  }
  set output [expr {$kind eq "sdfhx1" ? "QN" : "Y"}]
  [$spare findITerm $output] connect [dict get $outputs $name]
  touch [dict get $outputs $name] new
  if {$drives ne ""} {
    touch [$drives getNet] lost
    $drives disconnect
    $drives connect [dict get $outputs $name]
  }
}

# Spare flops: each island's flops of one domain go on the nearest leaf net of that domain's tree that no clock
# gate drives, and into a scan chain just ahead of a flop on that leaf, with scan enable from that flop.
set leaves [dict create]
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk} {
  dict set leaves $port [free_leaf_nets $port]
  puts "$port: [llength [dict get $leaves $port]] leaf nets with no clock gate"
}
set groups [dict create]
foreach cell $fix {
  lassign $cell name function
  if {$function eq "flop"} {
    lassign [dict get $placed $name] spare kind pins island domain
    dict lappend groups "$island $domain" $spare
  }
}

set joined {}
dict for {group flops} $groups {
  lassign $group island domain
  lassign [dict get $island_centres $island] x y
  # the nearest leaf with a flop on a chain that can take the spares ahead of it
  set candidates [dict get $leaves $domain]
  set next ""
  while {$next eq ""} {
    set leaf [nearest_net $candidates $x $y]
    if {$leaf eq ""} {
      error "no leaf net of $domain with a chain flop for island $island"
    }
    if {[behind_clock_gate $leaf]} {
      error "leaf [$leaf getName] is behind a clock gate"
    }
    set best_distance 1e9
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match spare_* [$inst getName]] || [string match *sync* [$inst getName]]
          || [$inst findITerm SI] == "NULL"} {
        continue
      }
      if {[[$inst findITerm SI] getNet] == "NULL" || [[$inst findITerm SE] getNet] == "NULL"} {
        continue
      }
      lassign [centre [$inst findITerm SI]] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set next $inst
        set best_distance $distance
      }
    }
    set candidates [lsearch -all -inline -not -exact $candidates $leaf]
  }
  set scan_in [pin_net $next SI]
  set scan_enable [pin_net $next SE]
  touch $leaf gained
  touch $scan_in lost
  touch $scan_enable gained
  [$next findITerm SI] disconnect
  foreach flop $flops {
    foreach pin {CLK SE SI} {
      if {[[$flop findITerm $pin] getNet] != "NULL"} {
        error "[$flop getName] $pin still connected"
      }
    }
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $scan_in
    set scan_in [pin_net $flop QN]
    lappend joined [list [$flop getName] $domain [$leaf getName] [$next getName]]
  }
  [$next findITerm SI] connect $scan_in
}

dict for {name cell} $placed {
  [lindex $cell 0] setDoNotTouch 1
}

# The self-test moves one start cell by a site, which the check below must catch
if {[info exists ::env(SELF_TEST)]} {
  set shifted [register u_front/g_lane\[0\]/u_receive/block_valid_q]
  lassign [$shifted getLocation] x y
  $shifted setLocation [expr {$x + [database_units $site_width]}] $y
}

# Every start cell stays as it was, and there is no other cell
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "added: $name"
    incr changed
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} {
    puts "changed: $name"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "$changed cells added, moved or resized, [expr {[dict size $start_cells] - [llength [$block getInsts]]}] removed"
}

# Records of the fix
set file [open $report_dir/eco_used_spares.txt w]
foreach cell $fix {
  lassign [dict get $placed [lindex $cell 0]] spare kind pins island domain
  puts $file [$spare getName]
}
close $file
set file [open $report_dir/eco_fix.rpt w]
foreach cell $fix {
  lassign $cell name function inputs drives
  lassign [dict get $placed $name] spare kind pins island domain
  puts $file [format "%-40s %-6s %-22s island %2d %s" $name $function [$spare getName] $island $domain]
}
foreach flop $joined {
  puts $file "joined [join $flop { }]"
}
close $file
# The register of the sources that each spare flop holds, for the equivalence check
set sources {
  period_error u_receive.period_error_q
  closed_error u_receive.closed_period_error_q
  toggle u_receive.two_error_toggle_q
  sync_first u_deskew.u_sync_two_error.sync_q\[0\]
  sync_second u_deskew.u_sync_two_error.sync_q\[1\]
  step u_deskew.two_error_last_q
  late_rows u_deskew.late_rows_q
}
set file [open $report_dir/eco_register_names.txt w]
foreach cell $fix {
  lassign $cell name function
  if {$function eq "flop"} {
    regexp {^lane([0-3])_(.*)$} $name -> lane role
    puts $file "[[lindex [dict get $placed $name] 0] getName] u_front.g_lane\[$lane\].[dict get $sources $role]"
  }
}
close $file
set file [open $report_dir/eco_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file "$name [lindex [dict get $touched $name] 1]"
}
close $file
puts "fix: [llength $fix] spare cells used, [llength $joined] flops joined, [dict size $touched] nets with pins changed"

# Routing: nets that lost a pin, and the new ones, are drawn again, and those that only gained one keep their wires
set rerouted 0
dict for {name entry} $touched {
  lassign $entry net kind
  if {$kind ne "gained" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "wires taken out: $rerouted nets"
global_route -end_incremental
detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $report_dir/7_route_drc.rpt
if {[file size $report_dir/7_route_drc.rpt] > 0} {
  error "routing faults left, see $report_dir/7_route_drc.rpt"
}
check_placement -verbose
write_stage 7_route
