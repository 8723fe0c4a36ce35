source $::env(SCE_FLOW_DIR)/sdc/sce_flow_limits.sdc
