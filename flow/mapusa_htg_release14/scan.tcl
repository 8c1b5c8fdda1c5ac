source $::env(FLOW_DIR)/mapusa_htg_release12/scan.tcl
