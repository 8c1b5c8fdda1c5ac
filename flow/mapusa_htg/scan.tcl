# Scan flops and chains

# Every plain flop becomes the scan flop of the same drive, with QN kept.
# Reset synchronizer flops have an asynchronous clear, which no scan flop has, so they stay out.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable == "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net != "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [lsearch {CLK A} [[$term getMTerm] getName]] >= 0} {
        set input $term
      }
    }
    if {$input == ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Eight chains, one for each lane clock, one for ring_clk and three for core_clk.
# Each follows a serpentine through columns of its flops, so no chain crosses a clock.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root == ""} {
      error "no clock port behind [$inst getName]"
    }
    dict lappend domains $root $inst
  }

  set chains {}
  foreach lane {0 1 2 3} {
    lappend chains [dict get $domains rx_clk$lane]
  }
  lappend chains [dict get $domains ring_clk]
  set core [lsort -real -command compare_x [dict get $domains core_clk]]
  set third [expr {([llength $core] + 2) / 3}]
  for {set part 0} {$part < 3} {incr part} {
    lappend chains [lrange $core [expr {$part * $third}] [expr {($part + 1) * $third - 1}]]
  }
  if {[llength [dict keys $domains]] != 6} {
    error "clock ports behind the scan flops: [dict keys $domains]"
  }

  set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
  puts $report [format "%-6s %-9s %7s %10s" chain clock flops length_um]
  set clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk core_clk core_clk core_clk}
  foreach chain $chains clock $clocks index {0 1 2 3 4 5 6 7} {
    set order [serpentine $chain]
    set order [move_synchronizer_from_end $order]
    set length [connect_chain $order $index]
    puts $report [format "%-6d %-9s %7d %10.0f" $index $clock [llength $order] $length]
  }
  close $report
}

proc compare_x {first second} {
  expr {[lindex [$first getLocation] 0] - [lindex [$second getLocation] 0]}
}

# Columns 10 um wide, walked up and down in turn
proc serpentine {flops} {
  set column_width [database_units 10.0]
  set columns [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend columns [expr {$x / $column_width}] [list $y $flop]
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 0 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# A chain that ended on a synchronizer's first stage would feed scan_out from a metastable flop.
proc move_synchronizer_from_end {order} {
  set last [lindex $order end]
  if {![string match {*u_sync*sync_q?0?*} [source_path [$last getName]]]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    if {![string match {*u_sync*sync_q?0?*} [source_path [$flop getName]]]} {
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  error "chain of synchronizer first stages only"
}

proc connect_chain {order index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set length 0.0
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $net
    if {$previous != ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      set length [expr {$length + [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    }
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[llength $previous]_[$flop getId]"]
      $output connect $net
    }
    set previous $flop
  }

  # The source ties scan_out low until the chains exist.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net != "NULL"} {
    remove_dead_tie $tie_net
  }
  $scan_out connect $net
  return $length
}

proc remove_dead_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}
