set failures 0

proc rule {name problems {skipped ""}} {
    global failures
    if {$skipped ne ""} {
        puts "NOT CHECKED $name: $skipped"
    } elseif {[llength $problems]} {
        incr failures
        puts "FAIL $name: [join [lrange $problems 0 2] {; }][expr {[llength $problems] > 3 ? " (and [expr {[llength $problems] - 3}] more)" : ""}]"
    } else {
        puts "PASS $name"
    }
}

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# settings
# Only plain 'export NAME = value' lines are read. A value that needs make to
# expand it cannot be judged here, so a rule that depends on it fails.
set settings {}
set file [open $::env(SCE_CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] && ![string match {*$(*} $value]} {
        dict set settings $name $value
    }
}
close $file
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "the flow settings give no plain value for $name"
    }
    return [dict get $settings $name]
}

# design
set design $::env(SCE_CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(SCE_CHECK_LEFS) {
        read_lef $lef
    }
    read_def $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [box $core]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set site [[lindex [$block getRows] 0] getSite]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# outline
# The core is fixed in the settings. Placement only adds port, repair and tie
# cells, so utilization is reported here and judged by its own check.
set problems {}
if {[catch {
    set dbu [$block getDbUnitsPerMicron]
    foreach {name size} [list SCE_CORE_WIDTH $core_width SCE_CORE_HEIGHT $core_height] {
        set expected [expr {round([setting $name] * $dbu)}]
        if {$size != $expected} {
            lappend problems [format "core %s %.3f um, settings %.3f um" [string tolower [string range $name 9 end]] [expr {double($size) / $dbu}] [setting $name]]
        }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    puts [format "outline: core %.3f x %.3f um, %.1f%% utilization" [expr {double($core_width) / $dbu}] \
        [expr {double($core_height) / $dbu}] [expr {100.0 * $cell_area / (double($core_width) * $core_height)}]]
} message]} {
    lappend problems $message
}
rule "outline" $problems

# keep-out
# South-east corner, a fraction of the core's width and height. Nothing of the
# block may lie in it but M6 and M7 routing.
set problems {}
if {[catch {
    set keepout [list [expr {[$core xMax] - round([setting SCE_KEEPOUT_WIDTH] * $core_width)}] [$core yMin] \
        [$core xMax] [expr {[$core yMin] + round([setting SCE_KEEPOUT_HEIGHT] * $core_height)}]]
    foreach inst [$block getInsts] {
        if {[overlaps [box [$inst getBBox]] $keepout]} {
            lappend problems "instance [$inst getName]"
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [box [$row getBBox]] $keepout]} {
            lappend problems "row [$row getName]"
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[overlaps [box $shape] $keepout]} {
                    lappend problems "[$net getName] special wire at ([microns [$shape xMin]], [microns [$shape yMin]])"
                    break
                }
            }
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set shape [box [$blockage getBBox]]
        if {![$blockage isSoft] && [lindex $shape 0] <= [lindex $keepout 0] && [lindex $shape 1] <= [lindex $keepout 1] \
                && [lindex $shape 2] >= [lindex $keepout 2] && [lindex $shape 3] >= [lindex $keepout 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems "no placement blockage covers it"
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set covered 0
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[$shape getTechLayer] ne $layer} continue
            set shape [box $shape]
            if {[lindex $shape 0] <= [lindex $keepout 0] && [lindex $shape 1] <= [lindex $keepout 1] \
                    && [lindex $shape 2] >= [lindex $keepout 2] && [lindex $shape 3] >= [lindex $keepout 3]} {
                set covered 1
            }
        }
        if {[$layer getName] in {M6 M7} && $covered} {
            lappend problems "[$layer getName] is blocked, though it may cross"
        } elseif {[$layer getName] ni {M6 M7} && !$covered} {
            lappend problems "no routing blockage on [$layer getName]"
        }
    }
} message]} {
    lappend problems $message
}
rule "keep-out" $problems

# pins
# Streams, core clock and core reset on the west, with the activation stream in
# the lower half and the output stream in the upper half, weights on the
# north, and the control port, cfg clock and reset and the test ports on the
# south, clear of the keep-out. Every bus runs in bit order, west to east and
# south to north.
proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {[$shape xMin] <= [$die xMin]} { return [list west $layer $x $y] }
            if {[$shape xMax] >= [$die xMax]} { return [list east $layer $x $y] }
            if {[$shape yMax] >= [$die yMax]} { return [list north $layer $x $y] }
            if {[$shape yMin] <= [$die yMin]} { return [list south $layer $x $y] }
            return [list inside $layer $x $y]
        }
    }
    return [list none "" 0 0]
}

set problems {}
if {[catch {
    set expected {
        s_act_* west m_out_* west core_clk west core_rst_n west
        s_wgt_* north
        cfg_* south scan_* south test_mode south
    }
    set layers [dict create west [setting IO_PLACER_H] east [setting IO_PLACER_H] north [setting IO_PLACER_V] south [setting IO_PLACER_V]]
    set buses {}
    set place {}
    foreach port {s_act_tdata m_out_tdata s_wgt_tdata cfg_addr cfg_wdata cfg_rdata scan_in scan_out} {
        dict set buses $port {}
    }
    foreach pattern [dict keys $expected] {
        set found($pattern) 0
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set wanted ""
        foreach {pattern edge} $expected {
            if {[string match $pattern $name]} {
                set wanted $edge
                incr found($pattern)
                break
            }
        }
        lassign [edge_of $bterm] edge layer x y
        dict set place $name [list $edge $x $y]
        if {$wanted eq ""} {
            lappend problems "$name is no port of the block"
        } elseif {$edge ne $wanted} {
            lappend problems "$name on the $edge edge, not the $wanted"
        } elseif {$layer ne [dict get $layers $edge]} {
            lappend problems "$name on $layer, not [dict get $layers $edge]"
        }
        if {$edge eq "south" && $x >= [lindex $keepout 0]} {
            lappend problems "$name lies on the keep-out's span"
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && [dict exists $buses $bus]} {
            dict lappend buses $bus [list $bit [expr {$edge eq "west" ? $y : $x}]]
        }
    }
    foreach pattern [dict keys $expected] {
        if {!$found($pattern)} {
            lappend problems "no port matches $pattern"
        }
    }
    dict for {bus bits} $buses {
        set previous ""
        foreach entry [lsort -integer -index 0 $bits] {
            lassign $entry bit position
            if {$previous ne "" && $position <= $previous} {
                lappend problems "$bus\[$bit\] is out of bit order"
            }
            set previous $position
        }
    }
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    dict for {name entry} $place {
        lassign $entry edge x y
        if {[string match s_act_* $name] && $edge eq "west" && $y >= $middle} {
            lappend problems "$name is in the upper half"
        }
        if {[string match m_out_* $name] && $edge eq "west" && $y <= $middle} {
            lappend problems "$name is in the lower half"
        }
    }
    foreach port {core_clk core_rst_n} {
        if {![dict exists $place $port]} continue
        set y [lindex [dict get $place $port] 2]
        dict for {name entry} $place {
            if {([string match s_act_* $name] && [lindex $entry 2] > $y) || ([string match m_out_* $name] && [lindex $entry 2] < $y)} {
                lappend problems "$port is not between the two streams"
                break
            }
        }
    }
} message]} {
    lappend problems $message
}
rule "pin edges and bit order" $problems

# macro orientation and grid
set problems {}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "$name is placed [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is not fixed"
    }
    set shape [$inst getBBox]
    if {([$shape xMin] - [$core xMin]) % [$site getWidth] || ([$shape yMin] - [$core yMin]) % [$site getHeight]} {
        lappend problems "$name at ([microns [$shape xMin]], [microns [$shape yMin]]) is off the placement grid"
    }
    if {![overlaps [box $shape] $core_box] || [$shape xMin] < [$core xMin] || [$shape yMin] < [$core yMin] \
            || [$shape xMax] > [$core xMax] || [$shape yMax] > [$core yMax]} {
        lappend problems "$name is outside the core"
    }
}
if {![llength $macros]} {
    lappend problems "no macro found"
}
rule "macro orientation and grid" $problems

# channels
# Macros either abut (a gap under one site) or leave a channel of at least the
# set width. The pin edge of every macro (left in R0, right in MY) faces such a
# channel or open core, never the core edge or another macro.
set problems {}
if {[catch {
    set channel [expr {round([setting SCE_CHANNEL] * $dbu)}]
    foreach first $macros {
        set a [box [$first getBBox]]
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set b [box [$second getBBox]]
            if {[lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]} {
                set gap [expr {max([lindex $b 0] - [lindex $a 2], [lindex $a 0] - [lindex $b 2])}]
            } elseif {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]} {
                set gap [expr {max([lindex $b 1] - [lindex $a 3], [lindex $a 1] - [lindex $b 3])}]
            } else {
                continue
            }
            if {$gap >= [$site getWidth] && $gap < $channel} {
                lappend problems "[microns $gap] um between [$first getName] and [$second getName]"
            }
        }
        if {[$first getOrient] in {R0 MY}} {
            if {[$first getOrient] eq "R0"} {
                set front [list [expr {[lindex $a 0] - $channel}] [lindex $a 1] [lindex $a 0] [lindex $a 3]]
            } else {
                set front [list [lindex $a 2] [lindex $a 1] [expr {[lindex $a 2] + $channel}] [lindex $a 3]]
            }
            if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
                lappend problems "the pins of [$first getName] face the core edge"
            }
            foreach second $macros {
                if {$second ne $first && [overlaps $front [box [$second getBBox]]]} {
                    lappend problems "the pins of [$first getName] face [$second getName] closer than the channel"
                }
            }
        }
    }
} message]} {
    lappend problems $message
}
rule "channels" $problems

# scan flip-flops
# Every flip-flop must be a scan cell. The asynchronous-reset flops of the two
# reset synchronizers and of the core-reset flag, and the error crossing's
# synchronizers and previous value, which the flag clears asynchronously, have
# no scan twin and are the stated exceptions.
set problems {}
set scan_cells {}
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]Q} $master]} {
        lappend problems "[$inst getName] is $master"
    } elseif {[string match DFFASRHQN* $master]} {
        incr kept
    } elseif {[string match SDF* $master]} {
        lappend scan_cells $inst
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            lappend problems "[$inst getName] has no scan enable"
        }
    }
}
if {![llength $scan_cells]} {
    lappend problems "no scan flip-flop found"
}
if {![llength $problems]} {
    puts "scan flip-flops: [llength $scan_cells], asynchronous-reset flops kept: $kept"
}
rule "scan flip-flops swapped" $problems

# scan chains
# A chain runs from scan_in[i] through SI and QN pins, and any buffers or
# inverters between them, to scan_out[i]. Until the chains are stitched every
# SI pin is tied low and this rule cannot be judged.
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc chain_successor {net port depth} {
    # the next scan flip-flop, or "end" at the chain's port, reached through
    # buffers, inverters and hold buffers only
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return end
        }
    }
    if {$depth > 16} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                set found [chain_successor [$candidate getNet] $port [expr {$depth + 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

set tied_inputs 0
foreach inst $scan_cells {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [tied $net]} {
        incr tied_inputs
    }
}
set problems {}
set skipped ""
if {![llength $scan_cells]} {
    set skipped "no scan flip-flop to chain"
} elseif {$tied_inputs == [llength $scan_cells]} {
    set skipped "no chain is stitched yet, all [llength $scan_cells] scan inputs are tied low"
} else {
    if {$tied_inputs} {
        lappend problems "$tied_inputs scan inputs are still tied low"
    }
    set on_chain {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "scan_in\[$chain\] is missing"
            continue
        }
        set net [$port getNet]
        set roots {}
        set length 0
        set ended 0
        for {set step 0} {$step < 100000} {incr step} {
            set successor [chain_successor $net "scan_out\[$chain\]" 0]
            if {$successor eq "end"} {
                set ended 1
                break
            }
            if {$successor eq ""} break
            set inst $successor
            if {[dict exists $on_chain [$inst getName]]} {
                lappend problems "[$inst getName] is on more than one chain"
                break
            }
            dict set on_chain [$inst getName] $chain
            dict set roots [clock_root $inst] 1
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} break
        }
        if {!$ended} {
            lappend problems "chain $chain breaks after $length flip-flops"
        }
        set expected [expr {$chain == 15 ? "cfg_clk" : "core_clk"}]
        if {[dict keys $roots] ne [list $expected]} {
            lappend problems "chain $chain is clocked by [join [dict keys $roots] {, }], not $expected alone"
        }
    }
    set missing [expr {[llength $scan_cells] - [dict size $on_chain]}]
    if {$missing} {
        lappend problems "$missing scan flip-flops are on no chain"
    }
}
rule "scan chains" $problems $skipped

# routing layers
# Signals route on M2 to M7 and the supplies own M8 and M9, so the settings
# stop at M7, no routing track is made above it, and the supply pins are on M9.
set problems {}
if {[catch {
    if {[setting MAX_ROUTING_LAYER] ne "M7"} {
        lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M7"
    }
    set top [[$tech findLayer M7] getRoutingLevel]
    set decoder [odb::dbWireDecoder]
    foreach grid [$block getTrackGrids] {
        if {[[$grid getTechLayer] getRoutingLevel] > $top} {
            lappend problems "routing tracks on [[$grid getTechLayer] getName]"
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach shape [$bpin getBoxes] {
                        if {[[$shape getTechLayer] getName] ne "M9"} {
                            lappend problems "[$bterm getName] pin on [[$shape getTechLayer] getName]"
                        }
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        # decoder opcodes 0 to 3 start a path, a junction, a short or a virtual wire on a layer; 12 ends
        $decoder begin $wire
        for {set opcode [$decoder next]} {$opcode != 12} {set opcode [$decoder next]} {
            if {$opcode <= 3 && [[$decoder getLayer] getRoutingLevel] > $top} {
                lappend problems "[$net getName] routes on [[$decoder getLayer] getName]"
                break
            }
        }
    }
} message]} {
    lappend problems $message
}
rule "routing layers" $problems

puts "CHECKS DONE, $failures failed"
exit [expr {$failures ? 1 : 0}]
