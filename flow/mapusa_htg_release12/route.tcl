source $::env(FLOW_DIR)/mapusa_htg/route.tcl
