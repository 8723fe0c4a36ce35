# Chains 0 to 14 take the core_clk flip-flops and chain 15 the cfg_clk ones.
# The chains are stitched once the tree is built. The flip-flops of one clock
# leaf (a buffer or a gate copy) follow each other, so that most shift paths
# see the skew within a leaf only. The leaves of each domain are ordered along
# a serpentine of horizontal bands over the placement, the flip-flops of a leaf
# along a finer one, and the result is cut into chains of equal length. A
# synchronizer's first stage is always followed by its own second stage, so it
# never ends a chain and drives nothing but that stage.

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set band_height [expr {5.4 * [$block getDbUnitsPerMicron]}]
set leaf_band_height [expr {16.2 * [$block getDbUnitsPerMicron]}]

proc clock_source {net} {
    # walk back through clock gates and buffers to the clock port
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc second_stage {flop} {
    # the flip-flop whose D the first stage reaches through at most one gate
    set net [[$flop findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                return $inst
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach next [[$output getNet] getITerms] {
                set load [$next getInst]
                if {[string match SDF* [[$load getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
                    return $load
                }
            }
        }
    }
    return ""
}

# flip-flops by domain
set flops(core_clk) {}
set flops(cfg_clk) {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFL* $master]} {
        utl::error FLW 920 "scan stitch: [$inst getName] is a falling-edge flip-flop, which the chains do not order"
    }
    if {![string match SDFH* $master]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists flops($source)]} {
        utl::error FLW 921 "scan stitch: [$inst getName] is clocked from '$source', not from a clock port"
    }
    lappend flops($source) $inst
}

# synchronizer pairs
set follower [dict create]
set is_follower [dict create]
foreach domain {core_clk cfg_clk} {
    foreach inst $flops($domain) {
        if {![regexp {\.stage1(\\\[\d+\\\])?\$} [$inst getName]]} continue
        set next [second_stage $inst]
        if {$next eq ""} {
            utl::error FLW 922 "scan stitch: no second stage found after [$inst getName]"
        }
        dict set follower [$inst getName] $next
        dict set is_follower [$next getName] 1
    }
}

proc serpentine {items band_height} {
    # items are {x y payload}
    set keyed {}
    foreach item $items {
        lassign $item x y payload
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $payload]
    }
    # lsort is stable, so the order along the band survives the sort by band
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc split_units {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set chain {}
    set done 0
    set index 0
    foreach unit $units {
        set target [expr {($total * ($index + 1) + $count - 1) / $count}]
        if {[llength $chain] > 0 && $done + [llength $unit] > $target && $index < $count - 1} {
            lappend chains $chain
            set chain {}
            incr index
        }
        foreach inst $unit {
            lappend chain $inst
        }
        incr done [llength $unit]
    }
    lappend chains $chain
    return $chains
}

set chains {}
foreach {domain count} [list core_clk $core_chains cfg_clk 1] {
    set units {}
    foreach inst $flops($domain) {
        if {[dict exists $is_follower [$inst getName]]} continue
        if {[dict exists $follower [$inst getName]]} {
            lappend units [list $inst [dict get $follower [$inst getName]]]
        } else {
            lappend units [list $inst]
        }
    }
    set leaves [dict create]
    foreach unit $units {
        dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set leaf_items {}
    dict for {leaf members} $leaves {
        set member_items {}
        set sum_x 0
        set sum_y 0
        foreach unit $members {
            lassign [[lindex $unit 0] getLocation] x y
            lappend member_items [list $x $y $unit]
            incr sum_x $x
            incr sum_y $y
        }
        set count_members [llength $members]
        lappend leaf_items [list [expr {$sum_x / $count_members}] [expr {$sum_y / $count_members}] \
            [serpentine $member_items $band_height]]
    }
    set ordered {}
    foreach members [serpentine $leaf_items $leaf_band_height] {
        lappend ordered {*}$members
    }
    set domain_chains [split_units $ordered $count]
    if {[llength $domain_chains] != $count} {
        utl::error FLW 923 "scan stitch: $domain gave [llength $domain_chains] chains, not $count"
    }
    foreach chain $domain_chains {
        lappend chains [list $domain $chain]
    }
}

proc place_near_port {inst port} {
    # inside the core next to the pin, legalized later by the detailed placer
    set core [[ord::get_db_block] getCoreArea]
    set pin [$port getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# stitch
# The SI pins leave the tie net that the scan swap left on them; the tie
# cells that are left without a load are removed.
lassign $::env(SCE_SCAN_TIE) tie_cell tie_pin
set buffer_master [$db findMaster [lindex $::env(SCE_SCAN_PORT_BUFFER) 0]]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach entry $chains {
    lassign $entry domain chain
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]

    # input buffer
    set in_net [$in_port getNet]
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$in_buffer findITerm Y] connect $previous
    place_near_port $in_buffer $in_port

    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        set old [$scan_input getNet]
        $scan_input disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            if {[[$tie getMaster] getName] eq $tie_cell} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
        }
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # output buffer, in place of the tie cell that held the port low
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ne $tie_cell} {
            utl::error FLW 925 "scan stitch: scan_out\[$index\] is driven by [$driver getName], not by a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    place_near_port $out_buffer $out_port

    puts $report "chain $index clock $domain length [llength $chain]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    puts "scan stitch: chain $index on $domain, [llength $chain] flip-flops"
    incr index
}
close $report

# every scan input must now be on a chain
set loose 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        incr loose
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_cell} {
            incr loose
        }
    }
}
if {$loose > 0} {
    utl::error FLW 924 "scan stitch: $loose scan inputs are not on a chain"
}
