# The clock-leaf separation of the tree stage, applied to a block routed
# without it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCE_ECO_FROM)/6_final.odb
read_sdc $::env(SCE_ECO_FROM)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(SCE_FLOW_DIR)/tech/routing_layers.tcl

set block [ord::get_db_block]
source $::env(SCE_FLOW_DIR)/cts/clock_leaves.tcl

global_route -start_incremental
remove_fillers
set touched [separate_clock_leaves 40.0]

# legalize the new buffers alone
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_split_* [$inst getName]]} {
        lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# reroute the changed nets
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    utl::error FLW 941 "eco: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
