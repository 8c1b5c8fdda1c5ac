source $::env(FLOW_DIR)/mapusa_htg/scan.tcl
