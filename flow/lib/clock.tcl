# Clock tree procedures

proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [database_units [snap $x 0.054]] [database_units [snap $y 0.27]]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc clock_pin_name {iterm} {
  [$iterm getMTerm] getName
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# True where a clock gate stands between the net and its port
proc behind_clock_gate {net} {
  while {$net != "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver == ""} {
      return 0
    }
    if {[is_clock_gate $driver]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of one clock port that no gate stands behind
proc free_leaf_nets {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net == "NULL" || [lsearch -exact $leaves $net] >= 0} {
      continue
    }
    if {[clock_root [$inst findITerm CLK]] ne $port || [behind_clock_gate $net]} {
      continue
    }
    lappend leaves $net
  }
  return $leaves
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e9
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver == ""} {
      continue
    }
    lassign [iterm_location [$driver findITerm Y]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The tap above a clock pin: the first driver whose name starts with prefix
proc clock_tap {iterm prefix} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [net_driver $net]
    if {$driver == ""} {
      return ""
    }
    if {[string match $prefix* [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input == "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

