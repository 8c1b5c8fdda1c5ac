source $::env(FLOW_DIR)/mapusa_htg/pdn.tcl
