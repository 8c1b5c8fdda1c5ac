source $::env(FLOW_DIR)/mapusa_htg/cts.tcl
