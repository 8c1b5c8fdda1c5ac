# The final stage of release 1.0; every gap of the rows is still filled, so no filler is added
source $::env(FLOW_DIR)/mapusa_htg/final.tcl
