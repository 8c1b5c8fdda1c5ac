# Reading libraries, designs and constraints

proc read_libraries {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_stage {name} {
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(BUILD_DIR)/$name.odb
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_layer_wire_values
}

proc write_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
}

# Net values per layer from the kit's correlation
proc set_layer_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Slow and fast corners for repair; the RAMs have typical views only, the same in both
proc read_stage_corners {name} {
  define_corners slow fast
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
  read_db $::env(BUILD_DIR)/$name.odb
}
