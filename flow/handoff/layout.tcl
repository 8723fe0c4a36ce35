source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set out $::env(SCE_HANDOFF_DIR)
set work $out/work
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc rect {x0 y0 x1 y1} {
    return "        RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# keep-out
# The floorplan blocks every routing layer but the two that may cross the
# keep-out, so the layers left open to the chip are those with an obstruction
# over it.
set keepout {}
set open_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend open_layers [[$box getTechLayer] getName]
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout [lsort -unique $keepout]
if {[llength $keepout] != 1} {
    utl::error FLW 940 "hand-off: expected one keep-out obstruction box, found [llength $keepout]"
}
set keepout [lindex $keepout 0]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

# abstract
# The tool covers each used layer with one rectangle over the whole die. The
# obstructions are redrawn for the signal layers, with the keep-out left open
# where the block does not route, and the M8 straps below the M9 supply pins
# are given as obstructions, so that the chip routes nothing over them.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef
set source [open $work/abstract.lef]
set lines [split [read $source] \n]
close $source

set obstructions [list "  OBS"]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_signal} continue
    lappend obstructions "    LAYER [$layer getName] ;"
    if {[$layer getName] in $open_layers} {
        lappend obstructions [rect [$die xMin] [$die yMin] $keep_x0 [$die yMax]]
        lappend obstructions [rect $keep_x0 $keep_y1 [$die xMax] [$die yMax]]
    } else {
        lappend obstructions [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    }
}
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] <= $top_signal || [$layer getName] eq "M9"} continue
            dict lappend straps [$layer getName] [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
dict for {layer shapes} $straps {
    lappend obstructions "    LAYER $layer ;" {*}[lsort -unique $shapes]
}
lappend obstructions "  END"

set lef [open $out/sce.lef w]
set pin ""
set in_obstructions 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        puts $lef $line
        continue
    }
    if {$line eq "  OBS"} {
        set in_obstructions 1
        puts $lef [join $obstructions \n]
        continue
    }
    if {$in_obstructions} {
        if {$line eq "  END"} {
            set in_obstructions 0
        }
        continue
    }
    puts $lef $line
}
close $lef

# what crosses the keep-out
set crossing [open $out/keepout.rpt w]
puts $crossing "keep-out ([microns $keep_x0], [microns $keep_y0]) to ([microns $keep_x1], [microns $keep_y1]) um"
puts $crossing "open to the chip on [join [lsort -unique $open_layers] {, }]"
set counts {}
set shape [odb::dbWirePathShape]
set path [odb::dbWirePath]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set layers {}
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set piece [odb::dbWirePathShape_shape_get $shape]
            if {[$piece isVia]} continue
            if {[$piece xMax] <= $keep_x0 || [$piece yMin] >= $keep_y1} continue
            if {[$piece xMin] >= $keep_x1 || [$piece yMax] <= $keep_y0} continue
            dict set layers [[$piece getTechLayer] getName] 1
        }
    }
    dict for {layer _} $layers {
        dict lappend counts $layer [$net getName]
    }
}
foreach layer [lsort [dict keys $counts]] {
    set nets [dict get $counts $layer]
    puts $crossing "$layer: [llength $nets] nets"
    foreach net_name [lrange [lsort $nets] 0 9] {
        set terms [lmap iterm [[$block findNet $net_name] getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        puts $crossing "  $net_name: [join $terms {, }]"
    }
}
foreach net_name {VDD VSS} {
    set inside 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $keep_x0 || [$box yMin] >= $keep_y1} continue
            if {[$box xMin] >= $keep_x1 || [$box yMax] <= $keep_y0} continue
            incr inside
        }
    }
    puts $crossing "$net_name: $inside shapes inside"
}
set cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $keep_x0 || [$box yMin] >= $keep_y1} continue
    if {[$box xMin] >= $keep_x1 || [$box yMax] <= $keep_y0} continue
    incr cells
}
puts $crossing "instances inside: $cells"
close $crossing

# netlists
write_verilog -remove_cells [find_physical_only_masters] $out/sce.v
write_verilog -include_pwr_gnd $out/sce_physical.v

# scan chains in shift order, traced on the routed netlist
# Hold and port buffers may sit between a QN and the next SI, and the QN also
# drives the flip-flop's functional loads, which may end at a functional
# output port through buffers of their own (u_cfg.cfg_rdata[0] at r14): only
# a scan_out port ends a chain, and a branch that reaches neither it nor an SI
# is left for the next.
proc next_on_chain {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            set found [next_on_chain [$output getNet]]
            if {[lindex $found 0] ne "none"} {
                return $found
            }
        }
    }
    return [list none {}]
}

# the clock of each chain from the stitching report, whose order must agree
set stitched {}
set order {}
set report $::env(REPORTS_DIR)/scan_chains.rpt
if {[file exists $report]} {
    set source [open $report]
    foreach line [split [read $source] \n] {
        if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
            dict set stitched $chain $clock
        } elseif {[regexp {^  (\S+)$} $line -> flop]} {
            dict lappend order $chain $flop
        }
    }
    close $source
}

set chains [open $out/scan_chains.rpt w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set flops {}
    set step [next_on_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[lindex $step 0] eq "flop"} {
        set inst [lindex $step 1]
        lappend flops [$inst getName]
        set step [next_on_chain [[$inst findITerm QN] getNet]]
    }
    if {$step ne [list port "scan_out\[$chain\]"]} {
        utl::error FLW 941 "hand-off: chain $chain does not reach scan_out\[$chain\] after [llength $flops] flip-flops"
    }
    set clock "unknown"
    if {[dict exists $stitched $chain]} {
        if {[dict get $order $chain] ne $flops} {
            utl::error FLW 942 "hand-off: chain $chain of the routed netlist differs from the stitching report"
        }
        set clock [dict get $stitched $chain]
    }
    puts $chains "chain $chain clock $clock from scan_in\[$chain\] to scan_out\[$chain\] length [llength $flops]"
    foreach flop $flops {
        puts $chains "  $flop"
    }
}
close $chains

# a top level around the timing model, for its comparison with the block
set directions {}
set bits {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $port -> port bit]} {
        dict lappend bits $port $bit
    }
    dict set directions $port [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
}
set wrapper [open $work/model_top.v w]
set names [lsort [dict keys $directions]]
puts $wrapper "module sce_top ([join $names {, }]);"
foreach port $names {
    set range ""
    if {[dict exists $bits $port]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $port]]:0\] "
    }
    puts $wrapper "  [dict get $directions $port] $range$port;"
}
puts $wrapper "  sce u_sce ([join [lmap port $names {string cat ".$port\($port\)"}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

puts "views: abstract, netlists and chains written"
