source $::env(FLOW_DIR)/mapusa_htg/groute.tcl
