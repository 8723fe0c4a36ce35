# Clock-pin slew at the typical corner must stay under 60 ps. After routing,
# leaves that carry an SRAM clock pin (25 fF each) and a few long cfg_clk nets
# miss it. Each SRAM gets a clock buffer of its own, a sibling of its leaf
# buffer, and each long clock net is split by a second copy of its driver that
# takes the farther half of the sinks. No level is added, so the arrivals stay
# close to the rest of the tree.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCE_ECO_FROM)/6_final.odb
read_sdc $::env(SCE_ECO_FROM)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SCE_FLOW_DIR)/tech/routing_layers.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set split_length [expr {40.0 * [$block getDbUnitsPerMicron]}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_net {net} {
    set driver [driver_of $net]
    return [expr {$driver ne "" && [string match clkbuf* [[$driver getInst] getName]]}]
}

proc leaf_net {net} {
    # a tree net whose loads are clock pins of registers and gates, or dummy loads
    if {![clock_net $net]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
            return 0
        }
    }
    return 1
}

set sibling 0
proc add_sibling {leaf loads} {
    # a copy of the leaf's driver on the same parent net, placed at the loads' centre
    global sibling
    set block [ord::get_db_block]
    set driver [[driver_of $leaf] getInst]
    set parent [[$driver findITerm A] getNet]
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found ix iy
        incr x $ix
        incr y $iy
    }
    set count [llength $loads]
    set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_eco_$sibling"]
    set net [odb::dbNet_create $block "clknet_eco_$sibling"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $net
    $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
    $copy setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    incr sibling
    return [list $leaf $net $parent]
}

global_route -start_incremental
remove_fillers

# sram clock pins
set touched {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set leaf [$pin getNet]
    if {[$leaf getName] eq "core_clk" || ![clock_net $leaf]} {
        utl::error FLW 940 "eco: [$inst getName] is not on a leaf of the clock tree"
    }
    lappend touched {*}[add_sibling $leaf [list $pin]]
    puts "eco: [$inst getName] on a clock buffer of its own beside [[[driver_of $leaf] getInst] getName]"
}

# long leaf nets
foreach net [$block getNets] {
    if {![leaf_net $net] || [string match clknet_eco_* [$net getName]]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $split_length} continue
    lassign [[[driver_of $net] getInst] getLocation] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
    }
    if {[llength $loads] < 2} continue
    set loads [lsort -integer -index 0 $loads]
    set far [lmap item [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $item 1}]
    lappend touched {*}[add_sibling $net $far]
    puts "eco: [$net getName] split, [llength $far] of [llength $loads] sinks moved, [format %.1f [expr {([$box dx] + [$box dy]) / 1000.0}]] um of pins"
}

# legalize the new buffers alone
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_eco_* [$inst getName]]} {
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
foreach net [lsort -unique $touched] {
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
puts "eco: $sibling clock buffers added"
