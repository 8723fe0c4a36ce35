# Design, constraints and parasitics as the timing checks load them, for
# scripts/own_timing.tcl and scripts/own_net_caps.tcl. SCE_OWN_DB is the
# database, SCE_OWN_PARASITICS one of spef (SCE_OWN_SPEF), placement or
# global_routing (corrected as in flow/route/estimate.tcl, its files beside
# SCE_OWN_TABLE), SCE_OWN_PROPAGATED 1 for a built tree.

source $::env(SCRIPTS_DIR)/util.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

# design and constraints
# The functional constraints are read as sign-off reads them, so the flow's
# SCE_SCAN_FREE is dropped and scan_en and test_mode are held at 0.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [setting SCE_OWN_DB]
unset -nocomplain ::env(SCE_SCAN_FREE)
if {[setting SCE_OWN_PROPAGATED 0]} {
    set ::clock_tree_built 1
}
read_sdc [setting SCE_OWN_SDC [expr {[info exists ::env(SCE_FUNC_SDC)] ? $::env(SCE_FUNC_SDC) : $::env(SDC_FILE)}]]
if {[setting SCE_OWN_PROPAGATED 0]} {
    set_propagated_clock [all_clocks]
}

# parasitics
# The design settings export LAYER_PARASITICS_FILE over the environment, so
# a bad input's table comes in SCE_OWN_LAYER_RC.
if {[env_var_exists_and_non_empty SCE_OWN_LAYER_RC]} {
    source $::env(SCE_OWN_LAYER_RC)
} elseif {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set parasitics [setting SCE_OWN_PARASITICS]
switch -- $parasitics {
    spef {
        read_spef [setting SCE_OWN_SPEF]
    }
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        # the estimate as the repair at global route sees it
        source $::env(SCE_FLOW_DIR)/route/estimate.tcl
        sce_global_route_estimate [file rootname [setting SCE_OWN_TABLE]].estimate
    }
    default {
        error "unknown parasitics $parasitics"
    }
}
