# Release 1.4 keeps the settings and floorplan rules of release 1.2
source $::env(FLOW_DIR)/mapusa_htg_release12/setup.tcl
