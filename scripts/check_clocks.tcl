# Clock insertion and skew of the routed block at one corner

source [file join [file dirname [info script]] routed_timing.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set judged_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set reported_clocks {ring_clk}
set corner_names {slow {SS, 0.63 V, 100 C} fast {FF, 0.77 V, 0 C}}
set failures 0

proc report {passed message} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $message"
  if {!$passed} {
    incr failures
  }
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_full_name $clock}
}

# Every clock input of every RAM, since a two-clock RAM counts only one of them as a register clock
proc ram_clock_pins {} {
  set memories [get_cells -quiet -filter is_memory==1 *]
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  if {[llength $memories] != $macros} {
    error "[llength $memories] RAMs in the timer against $macros macros in the layout"
  }
  set pins {}
  foreach memory $memories {
    foreach pin [get_pins -of_objects $memory] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        if {![llength [clock_names $pin]]} {
          error "RAM clock pin [get_full_name $pin] has no clock"
        }
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc gate_clock_pins {} {
  set pins {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set pin [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
    if {[llength $pin] != 1 || ![llength [clock_names $pin]]} {
      error "clock gate [get_full_name $gate] has no clocked input"
    }
    lappend pins $pin
  }
  return $pins
}

# Sinks of each clock by kind: flops, RAM clock pins and clock-gate clock pins
proc find_sinks {clock} {
  if {[get_clocks -quiet $clock] eq ""} {
    error "clock $clock is not defined"
  }
  set sinks [dict create flop {} ram {} gate {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      dict lappend sinks flop $pin
    }
  }
  foreach pin $::ram_pins {
    if {$clock in [clock_names $pin]} {
      dict lappend sinks ram $pin
    }
  }
  foreach pin $::gate_pins {
    if {$clock in [clock_names $pin]} {
      dict lappend sinks gate $pin
    }
  }
  if {![llength [dict get $sinks flop]]} {
    error "clock $clock reaches no flop"
  }
  return $sinks
}

# Lowest and highest value of a property over pins, with the pins that give them
proc extremes {pins property} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      error "no $property at [get_full_name $pin]"
    }
    if {$value < $low} {
      set low $value
      set low_pin $pin
    }
    if {$value > $high} {
      set high $value
      set high_pin $pin
    }
  }
  list $low $high $low_pin $high_pin
}

# The gates sit higher up the tree by design, so only flops and RAM pins are judged.
proc measure {clock} {
  set sinks [find_sinks $clock]
  set judged [concat [dict get $sinks flop] [dict get $sinks ram]]
  set figure [dict create flops [llength [dict get $sinks flop]] rams [llength [dict get $sinks ram]] \
    gates [llength [dict get $sinks gate]]]
  lassign [extremes $judged arrival_max_rise] low high low_pin high_pin
  dict set figure low $low
  dict set figure high $high
  dict set figure low_pin $low_pin
  dict set figure high_pin $high_pin
  if {[llength [dict get $sinks gate]]} {
    lassign [extremes [dict get $sinks gate] arrival_max_rise] gate_low gate_high
    dict set figure gate_low $gate_low
    dict set figure gate_high $gate_high
  }
  return $figure
}

# Earliest arrival with the early derate against the latest with the late one, over the same sinks
proc measure_derated {clock} {
  set sinks [find_sinks $clock]
  set judged [concat [dict get $sinks flop] [dict get $sinks ram]]
  set early [lindex [extremes $judged arrival_min_rise] 0]
  set late [lindex [extremes $judged arrival_max_rise] 1]
  dict create early $early late $late
}

proc print_table {figures derated} {
  puts [format "%-9s %6s %4s %5s %9s %9s %8s %10s %10s %9s %9s %9s" \
    clock flops rams gates min_ps max_ps skew_ps gate_min gate_max ocv_min ocv_max ocv_skew]
  dict for {clock figure} $figures {
    set gate_low [expr {[dict exists $figure gate_low] ? [format %.1f [dict get $figure gate_low]] : "-"}]
    set gate_high [expr {[dict exists $figure gate_high] ? [format %.1f [dict get $figure gate_high]] : "-"}]
    set early [dict get $derated $clock early]
    set late [dict get $derated $clock late]
    puts [format "%-9s %6d %4d %5d %9.1f %9.1f %8.1f %10s %10s %9.1f %9.1f %9.1f" $clock \
      [dict get $figure flops] [dict get $figure rams] [dict get $figure gates] \
      [dict get $figure low] [dict get $figure high] [expr {[dict get $figure high] - [dict get $figure low]}] \
      $gate_low $gate_high $early $late [expr {$late - $early}]]
  }
}

proc judge {figures clocks} {
  dict for {clock figure} $figures {
    if {$clock ni $clocks} {
      continue
    }
    set high [dict get $figure high]
    set skew [expr {$high - [dict get $figure low]}]
    report [expr {$high <= $::insertion_limit}] [format "%s insertion %.1f ps (limit %.0f) at %s" \
      $clock $high $::insertion_limit [get_full_name [dict get $figure high_pin]]]
    report [expr {$skew <= $::skew_limit}] [format "%s skew %.1f ps (limit %.0f) from %s" \
      $clock $skew $::skew_limit [get_full_name [dict get $figure low_pin]]]
  }
}

# Location of an instance's centre in um
proc location {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# Tree stages from a sink back to the clock port
proc clock_branch {sink} {
  set stages {}
  set pin $sink
  while {1} {
    set net [get_nets -of_objects $pin]
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [linsert $stages 0 [list [get_full_name $port] port - 0.0]]
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "net [get_full_name $net] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set stages [linsert $stages 0 [list [get_full_name $cell] [get_property $cell ref_name] [location $cell] \
      [get_property $driver arrival_max_rise] [llength [get_pins -of_objects $net]]]]
    set pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
    if {$pin eq ""} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $pin] != 1} {
      error "no single clock input on [get_full_name $cell]"
    }
    if {[llength $stages] > 40} {
      error "clock branch of [get_full_name $sink] has no port"
    }
  }
}

proc print_branch {title sink} {
  set cell [get_cells -of_objects $sink]
  puts "$title [get_full_name $sink] ([get_property $cell ref_name] at [location $cell] um, [format %.1f [get_property $sink arrival_max_rise]] ps)"
  foreach stage [clock_branch $sink] {
    lassign $stage name master place arrival fanout
    puts [format "  %8.1f ps  %-22s %-16s %s" $arrival $master $place $name[expr {$fanout eq "" ? "" : " ($fanout pins on its net)"}]]
  }
}

proc grouped {count} {
  regsub -all {\d(?=(\d{3})+$)} $count {&,}
}

# Generated table for the integration notes
proc write_table {file corner figures derated} {
  set table [open $file w]
  puts $table ".. Generated by scripts/check_clocks.tcl (make integration-tables) from the routed block"
  puts $table "   and its extracted parasitics, run $::env(RUN). Regenerate it, do not edit it."
  puts $table ""
  puts $table "Clock arrivals at $corner in ps, run $::env(RUN):"
  puts $table ""
  set rule "========= ======= ========= ========= ====== ========== ========== ======"
  puts $table $rule
  puts $table [string trimright [format "%-9s %-7s %-9s %-9s %-6s %-10s %-10s %-6s" Clock Sinks Earliest Latest Skew "Earliest," "Latest," Spread]]
  puts $table [string trimright [format "%-9s %-7s %-9s %-9s %-6s %-10s %-10s %-6s" "" "" "" "" "" "OCV" "OCV" "OCV"]]
  puts $table $rule
  dict for {clock figure} $figures {
    set early [dict get $derated $clock early]
    set late [dict get $derated $clock late]
    puts $table [string trimright [format "%-9s %-7s %-9.1f %-9.1f %-6.1f %-10.1f %-10.1f %-6.1f" $clock \
      [grouped [expr {[dict get $figure flops] + [dict get $figure rams]}]] [dict get $figure low] [dict get $figure high] \
      [expr {[dict get $figure high] - [dict get $figure low]}] $early $late [expr {$late - $early}]]]
  }
  puts $table $rule
  close $table
}

# Planted defects: 300 fF more on one core leaf net, and a clock that reaches nothing
proc self_test {} {
  set sinks [find_sinks core_clk]
  set net [get_nets -of_objects [lindex [dict get $sinks flop] 0]]
  set_load 300 $net
  set before $::failures
  judge [dict create core_clk [measure core_clk]] core_clk
  set caught [expr {$::failures >= $before + 2}]
  puts "SELF-TEST [expr {$caught ? {caught} : {missed}}]: 300 fF on [get_full_name $net]"

  set found [catch {measure absent_clk} message]
  puts "SELF-TEST [expr {$found ? {caught} : {missed}}]: a clock with no sinks ($message)"
  expr {$caught && $found}
}

if {[catch {
  if {![info exists ::env(CORNER)] || ![dict exists $corner_names $::env(CORNER)]} {
    error "no known CORNER given"
  }
  if {[info exists ::env(TABLE_FILE)] && ![info exists ::env(RUN)]} {
    error "a table needs the RUN that it comes from"
  }
  read_routed $::env(CORNER)
  check_annotation
  set clocks [concat $judged_clocks $reported_clocks]
  set ram_pins [ram_clock_pins]
  set gate_pins [gate_clock_pins]
  puts "RAM clock pins [llength $ram_pins], clock-gate pins [llength $gate_pins]"

  # Arrivals count from the clock edge at the port, whose own arrival is zero, so they are the insertion delays.
  set derated [dict create]
  foreach clock $clocks {
    dict set derated $clock [measure_derated $clock]
  }

  # The limits are those of the tree at one corner. OCV is a margin that the setup and hold checks
  # put on the unshared part of each path, so the judged figures are the arrivals without derates.
  unset_timing_derate
  set figures [dict create]
  foreach clock $clocks {
    dict set figures $clock [measure $clock]
  }
  puts "\nlate arrival without derates (judged, flops and RAM pins), gate pins apart, and with the 5% derates"
  print_table $figures $derated

  puts ""
  foreach clock $judged_clocks {
    print_branch "$clock earliest" [dict get $figures $clock low_pin]
    print_branch "$clock latest" [dict get $figures $clock high_pin]
  }

  puts ""
  judge $figures $judged_clocks
  if {[info exists ::env(TABLE_FILE)]} {
    write_table $::env(TABLE_FILE) [dict get $corner_names $::env(CORNER)] $figures $derated
    puts "wrote $::env(TABLE_FILE)"
  }

  if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)} {
    set verdict [self_test]
    puts [expr {$verdict ? "SELF-TEST PASS" : "SELF-TEST FAIL"}]
    exit [expr {$verdict ? 0 : 1}]
  }
} message]} {
  puts "FAIL the check could not run: $message"
  exit 1
}

puts [expr {$failures ? "CLOCKS FAIL ($::env(CORNER))" : "CLOCKS PASS ($::env(CORNER))"}]
exit [expr {$failures ? 1 : 0}]
