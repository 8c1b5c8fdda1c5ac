source $::env(FLOW_DIR)/mapusa_htg/final.tcl
