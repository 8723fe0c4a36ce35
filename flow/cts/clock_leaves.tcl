# Clock-pin slew at the typical corner must stay under 60 ps. A leaf that
# carries an SRAM clock pin (25 fF) besides its registers, or whose sinks
# spread far, misses it. Each SRAM gets a BUFx12 of its own on the parent net
# of its leaf (a copy of a BUFx4 leaf would give 62 ps into 25 fF at TT), and
# each long leaf is split by a copy of its buffer that takes the farther half
# of its sinks. No level is added, so the arrivals stay close to the rest of
# the tree.

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_tree_net {net} {
    set driver [clock_driver $net]
    return [expr {$driver ne "" && [string match clkbuf* [[$driver getInst] getName]]}]
}

proc clock_leaf_net {net} {
    # loads are clock pins of registers and gates, or the builder's dummy loads
    if {![clock_tree_net $net]} {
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

proc clock_sibling {leaf loads {master ""}} {
    # copy of the leaf's driver on the same parent net, at the loads' centre
    set block [ord::get_db_block]
    set index [incr ::sce_clock_siblings]
    set driver [[clock_driver $leaf] getInst]
    if {$master eq ""} {
        set master [$driver getMaster]
    } else {
        set master [[ord::get_db] findMaster $master]
    }
    set parent [[$driver findITerm A] getNet]
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found ix iy
        incr x $ix
        incr y $iy
    }
    set count [llength $loads]
    set copy [odb::dbInst_create $block $master "clkbuf_split_$index"]
    set net [odb::dbNet_create $block "clknet_split_$index"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $net
    $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
    $copy setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return [list $leaf $net $parent]
}

# Returns the nets whose pins changed, for a routed block's ECO.
proc separate_clock_leaves {split_um} {
    set block [ord::get_db_block]
    set split_length [expr {round($split_um * [$block getDbUnitsPerMicron])}]
    set touched {}
    set ::sce_clock_siblings [expr {[info exists ::sce_clock_siblings] ? $::sce_clock_siblings : 0}]

    # sram clock pins
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm clk]
        set leaf [$pin getNet]
        if {$leaf eq "NULL" || ![clock_tree_net $leaf]} {
            utl::error FLW 940 "clock leaves: [$inst getName] is not on a leaf of the clock tree"
        }
        lappend touched {*}[clock_sibling $leaf [list $pin] BUFx12_ASAP7_75t_L]
        puts "clock leaves: [$inst getName] on a clock buffer of its own beside [[[clock_driver $leaf] getInst] getName]"
    }

    # long leaf nets
    foreach net [$block getNets] {
        if {![clock_leaf_net $net] || [string match clknet_split_* [$net getName]]} continue
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] < $split_length} continue
        lassign [[[clock_driver $net] getInst] getLocation] dx dy
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
        }
        if {[llength $loads] < 2} continue
        set loads [lsort -integer -index 0 $loads]
        set far [lmap item [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $item 1}]
        lappend touched {*}[clock_sibling $net $far]
        puts "clock leaves: [$net getName] split, [llength $far] of [llength $loads] sinks moved, [format %.1f [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]] um of pins"
    }
    puts "clock leaves: $::sce_clock_siblings clock buffers added"
    return [lsort -unique $touched]
}
