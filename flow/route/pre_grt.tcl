# constraints with the tree built
set ::clock_tree_built 1
source $::env(SCE_FUNC_SDC)
source $::env(SCE_FLOW_SCAN_SDC)
