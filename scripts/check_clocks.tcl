# Clock insertion and skew at register and RAM clock pins, on the routed block at one corner

source [file join [file dirname [info script]] routed_timing.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set judged_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set reported_clocks {ring_clk}
set failures 0

proc report {passed message} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $message"
  if {!$passed} {
    incr failures
  }
}

# RAM clock pins, since only one pin of each two-clock RAM counts as a register clock
proc ram_clock_pins {clock} {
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
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]
          && $clock in [lmap object [get_property $pin clocks] {get_full_name $object}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc clock_sinks {clock} {
  if {[get_clocks -quiet $clock] eq ""} {
    error "clock $clock is not defined"
  }
  set sinks [dict create]
  foreach pin [concat [all_registers -clock $clock -clock_pins] [ram_clock_pins $clock]] {
    dict set sinks [get_full_name $pin] $pin
  }
  if {[dict size $sinks] == 0} {
    error "clock $clock reaches no register or RAM"
  }
  return $sinks
}

# Lowest and highest arrival over the sinks, with the pins that give them
proc spread {sinks property} {
  set low 1e9
  set high -1e9
  foreach {name pin} $sinks {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival]} {
      error "no arrival at $name"
    }
    if {$arrival < $low} {
      set low $arrival
      set low_pin $name
    }
    if {$arrival > $high} {
      set high $arrival
      set high_pin $name
    }
  }
  list $low $high $low_pin $high_pin
}

proc measure {clocks view} {
  set figures [dict create]
  foreach clock $clocks {
    set sinks [clock_sinks $clock]
    set rams [llength [ram_clock_pins $clock]]
    dict set figures $clock [list [dict size $sinks] $rams {*}[spread $sinks $view]]
  }
  return $figures
}

proc print_view {title figures} {
  puts "\n$title"
  puts [format "%-9s %6s %4s %9s %9s %8s" clock pins rams min_ps max_ps skew_ps]
  dict for {clock figure} $figures {
    lassign $figure pins rams low high
    puts [format "%-9s %6d %4d %9.1f %9.1f %8.1f" $clock $pins $rams $low $high [expr {$high - $low}]]
  }
}

proc judge {figures clocks} {
  dict for {clock figure} $figures {
    if {$clock ni $clocks} {
      continue
    }
    lassign $figure pins rams low high low_pin high_pin
    report [expr {$high <= $::insertion_limit}] [format "%s insertion %.1f ps (limit %.0f) at %s" $clock $high $::insertion_limit $high_pin]
    report [expr {$high - $low <= $::skew_limit}] [format "%s skew %.1f ps (limit %.0f) from %s" $clock [expr {$high - $low}] $::skew_limit $low_pin]
  }
}

# Planted defects: 300 fF more on one core leaf net, and a clock that reaches nothing
proc self_test {} {
  set caught 1
  set sinks [clock_sinks core_clk]
  set net [get_nets -of_objects [lindex [dict values $sinks] 0]]
  set_load 300 $net
  set before $::failures
  judge [measure core_clk arrival_max_rise] core_clk
  set found [expr {$::failures >= $before + 2}]
  puts "SELF-TEST [expr {$found ? {caught} : {missed}}]: 300 fF on [get_full_name $net]"
  set caught [expr {$caught && $found}]

  set found [catch {measure absent_clk arrival_max_rise} message]
  puts "SELF-TEST [expr {$found ? {caught} : {missed}}]: a clock with no sinks ($message)"
  expr {$caught && $found}
}

if {[catch {
  if {![info exists ::env(CORNER)]} {
    error "no CORNER given"
  }
  read_routed $::env(CORNER)
  check_annotation
  set clocks [concat $judged_clocks $reported_clocks]

  # Arrivals count from the clock edge at the port, whose own arrival is zero, so they are the insertion delays.
  print_view "late arrival, derates of the constraints" [measure $clocks arrival_max_rise]
  print_view "early arrival, derates of the constraints" [measure $clocks arrival_min_rise]

  # The limits are those of the tree itself. The derates are a margin that setup and hold checks
  # put on top of it, so the judged figures are the late arrivals without them.
  unset_timing_derate
  set judged [measure $clocks arrival_max_rise]
  print_view "late arrival, no derates (judged)" $judged
  puts ""
  judge $judged $judged_clocks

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
