# The routed block is repaired on its extracted parasitics where it misses a
# limit that only extraction shows: slew or capacitance (in r07 two repair
# nets of 106 and 94 loads and a hold buffer's long output), and setup (in r14
# one endpoint of a lane's pick-position distribution, 0.5 ps short, where the
# global-route estimate of those 32-load nets is optimistic). repair_design
# runs for a slew or capacitance miss, and repair_timing for a setup miss
# (cells resized or buffered, none removed or cloned, to the margin below),
# then hold is repaired wherever it reads under the margin below (in r15 one
# scan input at +1.5 ps at SS, which the flow's written constraints read at
# +6.7 ps, their port-budget reference being the tree stage's register).
# Only the cells that the repair added or resized move, and only their nets
# are routed again. A block without such a miss is passed on unchanged.

# ps of setup slack that the repair aims at on the extracted parasitics; the
# nets that it changes are routed and extracted again afterwards
set setup_margin 5
set hold_margin 5

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCE_ECO_FROM)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(SCE_FLOW_DIR)/tech/routing_layers.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SCE_ECO_FROM)/6_final.spef
}
# The functional constraints are read afresh on the extracted block, without
# the flow's SCE_SCAN_FREE, as the reports and sign-off read them: the port
# budgets then count from the register at the extracted mean arrival, not
# from the one that the tree stage chose and the written constraints keep.
unset -nocomplain ::env(SCE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SCE_FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
# a net's pins with their cells' masters, so that a resized cell's nets count as changed
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
    }]
}

# state before repair
set before_nets [dict create]
foreach net [$block getNets] {
    dict set before_nets [$net getName] [net_pins $net]
}
set before_masters [dict create]
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
report_check_types -max_slew -max_capacitance -violators
set slew_miss [expr {[sta::max_slew_check_slack] < 0 || [sta::max_capacitance_check_slack] < 0}]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: extracted setup wns %.1f ps, hold wns %.1f ps, slew or capacitance miss %s" \
    $setup_before $hold_before [expr {$slew_miss ? "yes" : "no"}]]
if {!$slew_miss && $setup_before >= 0 && $hold_before >= $hold_margin} {
    puts "eco: no slew, capacitance, setup or hold miss, the block is passed on unchanged"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(SCE_ECO_FROM)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(SCE_ECO_FROM)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
    exit
}

global_route -start_incremental
remove_fillers
if {$slew_miss} {
    repair_design -slew_margin 10 -verbose
}
if {[sta::worst_slack -max] < 0} {
    report_checks -path_delay max -group_path_count 5 -format end
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning \
        -skip_buffer_removal -verbose
}
if {[sta::worst_slack -min] < $hold_margin} {
    report_checks -path_delay min -group_path_count 5 -format end
    repair_timing -hold -hold_margin $hold_margin -verbose
}
puts [format "eco: after repair, before routing: setup wns %.1f ps, hold wns %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# cells that repair added or resized move, the rest stay
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_masters $name] || [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
        incr changed_cells
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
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

# nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $changed_cells cells added or resized, $rerouted nets to route"
global_route -end_incremental
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    utl::error FLW 941 "eco: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# the flow's written constraints go on unchanged, as for an unchanged block
file copy -force $::env(SCE_ECO_FROM)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(SCE_ECO_FROM)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
