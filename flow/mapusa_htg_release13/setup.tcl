# Release 1.3 keeps the settings of release 1.2
source $::env(FLOW_DIR)/mapusa_htg_release12/setup.tcl
