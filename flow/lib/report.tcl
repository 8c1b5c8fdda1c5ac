# Figures written after each stage

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  expr {[microns [$core dx]] * [microns [$core dy]]}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Cells, taps and macros over the core
proc report_utilization {file} {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set counts [dict create cells 0 taps 0 macros 0 flops 0 scan_flops 0 buffers 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    set name [$master getName]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
      set taps [expr {$taps + $area}]
      dict incr counts taps
    } else {
      set cells [expr {$cells + $area}]
      dict incr counts cells
      if {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts flops
      }
      if {[string match SDF* $name]} {
        dict incr counts scan_flops
      }
      if {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
      }
    }
  }
  set core [core_area]
  set die [[ord::get_db_block] getDieArea]
  set report [open $file w]
  puts $report [format "die_um %.3f x %.3f" [microns [$die dx]] [microns [$die dy]]]
  puts $report [format "core_area_um2 %.1f" $core]
  puts $report [format "cell_area_um2 %.1f" $cells]
  puts $report [format "tap_area_um2 %.1f" $taps]
  puts $report [format "macro_area_um2 %.1f" $macros]
  puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cells + $taps + $macros) / $core}]]
  dict for {kind count} $counts {
    puts $report "$kind $count"
  }
  puts $report "instances [llength [[ord::get_db_block] getInsts]]"
  close $report
  return [expr {($cells + $taps + $macros) / $core}]
}

# Share of cells in each threshold flavour
proc report_thresholds {file limit} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] && ![string match TAPCELL* $name]} {
      dict incr counts $flavour
      incr total
    }
  }
  set report [open $file w]
  dict for {flavour count} $counts {
    puts $report [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  close $report
  set share [expr {double([dict get $counts SL]) / $total}]
  if {$share > $limit} {
    error [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  }
}

# Setup slack for each capturing clock, or hold slack with min
proc report_clock_slack {file {delay max}} {
  set report [open $file w]
  puts $report [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_property $clock name]
  }
  foreach clock [lsort $clocks] {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1] {
      set worst [get_property $path_end slack]
    }
    set total 0.0
    set failing 0
    set ends [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    foreach path_end $ends {
      set slack [expr {[get_property $path_end slack]}]
      set total [expr {$total + $slack}]
      incr failing
    }
    if {$worst == ""} {
      puts $report [format "%-10s %10s %12.1f %10d" $clock unconstrained $total $failing]
    } else {
      puts $report [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
    }
  }
  close $report
}

proc report_timing_paths {file} {
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $file
}

# Insertion and skew of each clock at register and RAM clock pins, late arrivals with the late derate.
# The tool's own reports follow for each corner; their skew also holds the early and late derates.
proc report_clock_tree {file} {
  set report [open $file w]
  puts $report [format "%-10s %7s %12s %12s %9s" clock pins min_late_ps max_late_ps skew_ps]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_property $clock name]
  }
  foreach clock [lsort $clocks] {
    set pins [all_registers -clock $clock -clock_pins]
    set earliest 1e9
    set latest -1e9
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
    puts $report [format "%-10s %7d %12.1f %12.1f %9.1f" $clock [llength $pins] $earliest $latest [expr {$latest - $earliest}]]
  }
  close $report
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 >> $file
    report_clock_skew -corner $corner -digits 1 >> $file
  }
}
