# Finding objects by their path in the source

# Flat names read u_front.g_lane[0].u_deskew; patterns use the slash.
proc source_path {name} {
  string map {\\ {} . /} $name
}

proc find_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [source_path [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc find_instance {pattern} {
  set found [find_instances $pattern]
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc compare_names {first second} {
  string compare [$first getName] [$second getName]
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc database_units {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value grid {offset 0.0}} {
  expr {$offset + round(($value - $offset) / $grid) * $grid}
}
