# Routed parasitics for the clock and Gray bus checks

proc require_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL missing input $variable"
    exit 1
  }
  return $::env($variable)
}

if {[catch {
  set def_file [require_file DEF_FILE]
  set rules_file [require_file RULES_FILE]
  foreach variable {SPEF_FILE RENAMED_DEF} {
    if {![info exists ::env($variable)]} {
      error "no output named in $variable"
    }
  }
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]

  # The reset synchronizers keep their hierarchy as a slash inside flat names, which the parasitics
  # reader takes for a divider and then misses. A dot stands in for it in both files.
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] < 0} {
      continue
    }
    set new_name [string map {/ .} $name]
    if {[$block findInst $new_name] != "NULL" || [$block findNet $new_name] != "NULL"} {
      error "renaming $name would repeat $new_name"
    }
    $object rename $new_name
    incr renamed
  }
  puts "renamed $renamed instances and nets"

  define_process_corner -ext_model_index 0 routed
  extract_parasitics -ext_model_file $rules_file
  write_spef $::env(SPEF_FILE)
  write_def $::env(RENAMED_DEF)
} message]} {
  puts "FAIL extraction: $message"
  exit 1
}

foreach variable {SPEF_FILE RENAMED_DEF} {
  if {![file exists $::env($variable)] || [file size $::env($variable)] == 0} {
    puts "FAIL $variable not written"
    exit 1
  }
}
puts "wrote $::env(SPEF_FILE) and $::env(RENAMED_DEF)"
exit 0
