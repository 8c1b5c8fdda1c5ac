# Delay and bit-to-bit skew of the elastic buffers' Gray pointer buses, on the routed block at the slow corner

source [file join [file dirname [info script]] routed_timing.tcl]

set delay_limit 600.0
set skew_limit 150.0
set lanes 4
set source_pattern *.u_elastic.*_gray_q*
set synchronizer_pattern *u_sync*.sync_q?0?*/D
set failures 0

proc report {passed message} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $message"
  if {!$passed} {
    incr failures
  }
}

proc name_of {object} {
  get_full_name $object
}

# Each pointer bit and the first synchronizer stage that it reaches in the other clock
proc find_bits {source_pattern synchronizer_pattern} {
  set first_stages [get_pins -quiet $synchronizer_pattern]
  if {![llength $first_stages]} {
    error "no synchronizer first stage matches $synchronizer_pattern"
  }
  set bits {}
  foreach cell [get_cells -quiet $source_pattern] {
    if {![regexp {g_lane\[(\d+)\]\.u_elastic\.(write|read)_gray_q\[(\d+)\]} [name_of $cell] -> lane side bit]} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter is_register_clock==1]
    set launch [lmap clock [get_property $clock_pin clocks] {name_of $clock}]
    set expected_launch [expr {$side eq "write" ? "rx_clk$lane" : "core_clk"}]
    set expected_capture [expr {$side eq "write" ? "core_clk" : "rx_clk$lane"}]
    if {$launch ne $expected_launch} {
      error "[name_of $cell] is clocked by $launch, not $expected_launch"
    }
    set ends [find_timing_paths -from $clock_pin -to $first_stages -path_delay max -group_path_count 10 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      error "[name_of $cell] reaches [llength $ends] synchronizers, not one"
    }
    set path_end [lindex $ends 0]
    set capture [name_of [get_property $path_end endpoint_clock]]
    if {$capture ne $expected_capture} {
      error "[name_of $cell] is captured by $capture, not $expected_capture"
    }
    lappend bits [list "$side$lane" $bit $clock_pin [get_property $path_end endpoint]]
  }
  return $bits
}

# Delay from the launching clock pin to the synchronizer's D, and the arrival there counted from the clock
# edge at the port. The arrivals include each launching flop's own clock latency, so the skew does too.
proc measure {bits} {
  set rows {}
  foreach entry $bits {
    lassign $entry bus bit clock_pin d_pin
    set ends [find_timing_paths -from $clock_pin -to $d_pin -path_delay max]
    if {[llength $ends] != 1} {
      error "no path from [name_of $clock_pin] to [name_of $d_pin]"
    }
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    set launch [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival] || ![string is double -strict $launch]} {
      error "no arrival on the path to [name_of $d_pin]"
    }
    lappend rows [list $bus $bit [expr {$arrival - $launch}] $arrival [name_of $clock_pin] [name_of $d_pin]]
  }
  return $rows
}

proc bus_figures {rows} {
  set buses [dict create]
  foreach row $rows {
    lassign $row bus bit delay arrival
    dict lappend buses $bus [list $bit $delay $arrival]
  }
  set figures [dict create]
  foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set slowest [lindex [lsort -real -decreasing -index 1 $bits] 0]
    set by_arrival [lsort -real -index 2 $bits]
    set earliest [lindex $by_arrival 0]
    set latest [lindex $by_arrival end]
    set max_delay [lindex $slowest 1]
    set delay_skew [expr {$max_delay - [lindex [lsort -real -index 1 $bits] 0 1]}]
    set skew [expr {[lindex $latest 2] - [lindex $earliest 2]}]
    dict set figures $bus [list [llength $bits] $max_delay $skew $delay_skew [lindex $slowest 0] \
      [lindex $latest 0] [lindex $earliest 0]]
  }
  return $figures
}

# The slowest bit sets the delay, the latest and earliest arrivals the skew
proc print_buses {channel title figures} {
  puts $channel "\n$title"
  puts $channel [format "%-7s %4s %13s %12s %9s %12s %15s" bus bits max_delay_ps slowest_bit skew_ps skew_bits delay_spread_ps]
  dict for {bus figure} $figures {
    lassign $figure count max_delay skew delay_skew slowest latest earliest
    puts $channel [format "%-7s %4d %13.1f %12s %9.1f %12s %15.1f" $bus $count $max_delay "\[$slowest\]" $skew \
      "\[$latest\]-\[$earliest\]" $delay_skew]
  }
}

proc print_bits {channel title rows} {
  puts $channel "\n$title"
  puts $channel [format "%-7s %3s %9s %11s  %s" bus bit delay_ps arrival_ps "source clock pin -> synchronizer D"]
  foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row bus bit delay arrival source target
    puts $channel [format "%-7s %3d %9.1f %11.1f  %s -> %s" $bus $bit $delay $arrival $source $target]
  }
}

proc judge {figures} {
  set widths [lsort -unique [lmap {bus figure} $figures {lindex $figure 0}]]
  report [expr {[dict size $figures] == 2 * $::lanes && [llength $widths] == 1 && $widths > 1}] \
    "[dict size $figures] Gray buses of $widths bits (two for each of $::lanes lanes)"
  dict for {bus figure} $figures {
    lassign $figure count max_delay skew delay_skew slowest latest earliest
    report [expr {$max_delay <= $::delay_limit}] \
      [format "%s delay %.1f ps at bit %d (limit %.0f)" $bus $max_delay $slowest $::delay_limit]
    report [expr {$skew <= $::skew_limit}] \
      [format "%s skew %.1f ps, bit %d to bit %d (limit %.0f)" $bus $skew $latest $earliest $::skew_limit]
  }
}

# Planted defects: 300 fF on the wire into one synchronizer, and a synchronizer name that matches nothing
proc self_test {bits} {
  # The load goes on a bit that is not yet the slowest of its bus, so the report must move to it.
  set figures [bus_figures [measure $bits]]
  set entry {}
  foreach candidate [lreverse $bits] {
    if {[lindex [dict get $figures [lindex $candidate 0]] 4] != [lindex $candidate 1]} {
      set entry $candidate
      break
    }
  }
  if {$entry eq {}} {
    error "every bit is the slowest of its bus"
  }
  set net [get_nets -of_objects [lindex $entry 3]]
  set_load 300 $net
  set before $::failures
  set figures [bus_figures [measure $bits]]
  judge $figures
  set found [expr {$::failures >= $before + 2}]
  puts "SELF-TEST [expr {$found ? {caught} : {missed}}]: 300 fF on [name_of $net]"
  set caught $found

  lassign $entry bus bit
  set slowest [lindex [dict get $figures $bus] 4]
  set found [expr {$slowest == $bit}]
  puts "SELF-TEST [expr {$found ? {caught} : {missed}}]: $bus slowest at bit $slowest, loaded bit $bit"
  set caught [expr {$caught && $found}]

  set found [catch {find_bits $::source_pattern *u_absent*/D} message]
  puts "SELF-TEST [expr {$found ? {caught} : {missed}}]: no synchronizer found ($message)"
  expr {$caught && $found}
}

if {[catch {
  if {![info exists ::env(REPORT_FILE)]} {
    error "no REPORT_FILE given"
  }
  read_routed slow
  check_annotation

  set bits [find_bits $source_pattern $synchronizer_pattern]
  set derated [measure $bits]
  set derated_figures [bus_figures $derated]
  print_buses stdout "late arrivals, derates of the constraints (judged)" $derated_figures
  puts ""

  # Judged with the late derate of the constraints, the same as their bound on these paths
  judge $derated_figures

  if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)} {
    set verdict [self_test $bits]
    puts [expr {$verdict ? "SELF-TEST PASS" : "SELF-TEST FAIL"}]
    exit [expr {$verdict ? 0 : 1}]
  }

  unset_timing_derate
  set plain [measure $bits]
  set plain_figures [bus_figures $plain]
  print_buses stdout "late arrivals, no derates" $plain_figures

  set channel [open $::env(REPORT_FILE) w]
  puts $channel "Gray pointer buses on routed parasitics, slow corner, $::env(DEF_FILE)"
  puts $channel "The slowest bit sets max_delay_ps. skew_bits names the latest and the earliest bit at the synchronizers."
  print_buses $channel "late arrivals, derates of the constraints (judged)" $derated_figures
  print_buses $channel "late arrivals, no derates" $plain_figures
  print_bits $channel "bits, derates of the constraints" $derated
  print_bits $channel "bits, no derates" $plain
  puts $channel "\n[expr {$failures ? {FAIL} : {PASS}}] limits $delay_limit ps delay, $skew_limit ps skew"
  close $channel
  puts "report $::env(REPORT_FILE)"
} message]} {
  puts "FAIL the check could not run: $message"
  exit 1
}

puts [expr {$failures ? "GRAY FAIL" : "GRAY PASS"}]
exit [expr {$failures ? 1 : 0}]
