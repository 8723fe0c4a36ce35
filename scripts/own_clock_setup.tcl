# The built tree as the clock scripts load it, for scripts/own_clock_tree.tcl
# and scripts/own_clock_stages.tcl: the database SCE_OWN_DB at the flow's
# CORNER, the functional constraints with propagated clocks, and the
# parasitics from SCE_OWN_SPEF or else from the placement estimate.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCE_OWN_DB)
unset -nocomplain ::env(SCE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SCE_FUNC_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty SCE_OWN_SPEF]} {
    read_spef $::env(SCE_OWN_SPEF)
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}
