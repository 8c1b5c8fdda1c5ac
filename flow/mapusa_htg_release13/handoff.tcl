# Hand-off views of release 1.3, written as those of release 1.2
source $::env(FLOW_DIR)/mapusa_htg_release12/handoff.tcl
