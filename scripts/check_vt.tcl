# Share of SLVT cells in a placed or routed DEF

set slvt_limit 0.32
set failures 0

proc report {passed message} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $message"
  if {!$passed} {
    incr failures
  }
}

# Taps, fill and decaps carry no logic and come in one flavour each, so the judged share leaves them out.
# The share with them counted is printed beside it.
proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc count_flavours {} {
  set counts [dict create L 0 R 0 SL 0 physical 0 physical_SL 0 macros 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      error "cell $name of [$inst getName] has no threshold flavour"
    }
    if {[is_physical $master]} {
      dict incr counts physical
      if {$flavour eq "SL"} {
        dict incr counts physical_SL
      }
    } else {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc judge {counts} {
  set logic [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {$logic == 0} {
    report 0 "no standard cells found"
    return
  }
  foreach flavour {L R SL} {
    puts [format "%-9s %7d %6.2f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $logic}]]
  }
  puts [format "%-9s %7d" cells $logic]
  puts [format "%-9s %7d (taps, fill and decaps, %d of them SLVT)" physical [dict get $counts physical] [dict get $counts physical_SL]]
  puts [format "%-9s %7d (not counted)" macros [dict get $counts macros]]
  set share [expr {double([dict get $counts SL]) / $logic}]
  set with_physical [expr {double([dict get $counts SL] + [dict get $counts physical_SL]) / ($logic + [dict get $counts physical])}]
  puts [format "slvt_share_with_physical_pct %.2f" [expr {100 * $with_physical}]]
  report [expr {$share <= $::slvt_limit}] [format "slvt_share_pct %.2f (limit %.0f)" [expr {100 * $share}] [expr {100 * $::slvt_limit}]]
}

# Planted defect: cells swapped to their SLVT twins until the share is over the limit
proc self_test {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set counts [count_flavours]
  set logic [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set needed [expr {int(($::slvt_limit + 0.02) * $logic) - [dict get $counts SL]}]
  foreach inst [$block getInsts] {
    if {$needed <= 0} {
      break
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
      set twin [$db findMaster ${stem}SL]
      if {$twin != "NULL"} {
        $inst swapMaster $twin
        incr needed -1
      }
    }
  }
  set before $::failures
  judge [count_flavours]
  set caught [expr {$::failures > $before}]
  puts [expr {$caught ? "SELF-TEST caught: SLVT share over the limit" : "SELF-TEST missed: SLVT share over the limit"}]
  return $caught
}

if {[catch {
  if {![info exists ::env(DEF_FILE)] || ![file readable $::env(DEF_FILE)]} {
    error "missing DEF_FILE"
  }
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
  puts "design $::env(DEF_FILE)"
  judge [count_flavours]

  if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)} {
    set verdict [self_test]
    puts [expr {$verdict ? "SELF-TEST PASS" : "SELF-TEST FAIL"}]
    exit [expr {$verdict ? 0 : 1}]
  }
} message]} {
  puts "FAIL the check could not run: $message"
  exit 1
}

puts [expr {$failures ? "THRESHOLDS FAIL" : "THRESHOLDS PASS"}]
exit [expr {$failures ? 1 : 0}]
