# Release 1.2 keeps the settings of release 1.0
source $::env(FLOW_DIR)/mapusa_htg/setup.tcl

# Rules of this floorplan that the floorplan check adds to those of release 1.0
set floorplan_rules {units ram_columns spares}
