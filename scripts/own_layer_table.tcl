# The layer RC table as the flow loads it, in fF/um and ohm/um, into the dict
# table (layer -> {capacitance resistance}) for the layers in checked_layers.
# Sourced by own_layer_rc.tcl and own_layer_segments.tcl, after they set
# checked_layers, inside the flow's make (run_flow in own_checks.sh); it reads
# the database SCE_OWN_DB.
# The Liberty files are read first because they set the units of set_layer_rc.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCE_OWN_DB)
# The design settings export LAYER_PARASITICS_FILE over the environment, so
# a bad input's table comes in SCE_OWN_LAYER_RC.
if {[env_var_exists_and_non_empty SCE_OWN_LAYER_RC]} {
    source $::env(SCE_OWN_LAYER_RC)
} elseif {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]
set table {}
foreach name $checked_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name in the technology"
    }
    dict set table $name [list [expr {[est::layer_capacitance $layer $scene] * 1e9}] \
        [expr {[est::layer_resistance $layer $scene] * 1e-6}]]
}
