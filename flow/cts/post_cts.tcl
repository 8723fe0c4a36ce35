set block [ord::get_db_block]

proc leaf_nets {root} {
    # nets of the ungated tree that drive register clock pins directly
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

# macro clock pins onto the register tree
# Each SRAM clock pin joins the nearest leaf net of the ungated core_clk
# tree, so that the macro is clocked with the registers around it.
global sce_macro_clocks
foreach entry $sce_macro_clocks {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $root] {
        lassign [driver_location $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 930 "clock tree: no leaf net of $net_name for $inst_name"
    }
    $pin connect $best
    puts "clock tree: $inst_name on [$best getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from its driver"
}

# sram clocks and long leaves on buffers of their own
source $::env(SCE_FLOW_DIR)/cts/clock_leaves.tcl
separate_clock_leaves 40.0

# scan chains, by clock leaf
source $::env(SCE_FLOW_DIR)/cts/scan_stitch.tcl

# constraints with the tree built
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(SCE_FUNC_SDC)
source $::env(SCE_FLOW_SCAN_SDC)
source $::env(SCE_FLOW_DIR)/sdc/sce_flow_limits.sdc
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
report_clock_skew
report_checks -path_delay max -format end -group_path_count 40
report_checks -path_delay min -format end -group_path_count 40
report_worst_slack -max
report_worst_slack -min

# repair and legalize
# repair_design straight after the stitching stops with a crash in this
# OpenROAD, so the timing repair runs first. The electrical repair then
# buffers the scan and gate enable nets, and hold is repaired again after it.
repair_timing_helper
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_helper -hold
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
