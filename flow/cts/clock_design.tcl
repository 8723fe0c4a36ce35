# Clock distribution drawn from the floorplan ahead of the tree builder. The
# core_clk pin feeds a trunk of root buffers to the centre of the register
# mass, each clock gate is cloned so that every copy sits among its own
# registers and drives them directly, and cfg_clk gets a small clustered tree
# of its own. The tree builder then balances the leaves below the trunk.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc groups_of {iterms most span} {
    # halve along the longer side until each group is small and close
    set points [lmap iterm $iterms {concat [lrange [$iterm getAvgXY] 1 2] $iterm}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $most && $width + $height <= $span} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [groups_of [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
        [groups_of [lrange $sorted $half end] $most $span]]
}

proc new_driver {master name input loads x y} {
    # a driver of the given loads on a net of its own, placed at (x, y)
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# trunk
# Root buffers at most 60 um apart on the straight line from the pin to the
# centre of the core_clk sinks, so the builder's tree starts in the middle.
set trunk_step [expr {60.0 * $dbu}]
set core_net [$block findNet core_clk]
set core_loads [clock_loads $core_net]
lassign [centre $core_loads] centre_x centre_y
set pin_box [[lindex [[lindex [$core_net getBTerms] 0] getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [$pin_box yMin]
set length [expr {hypot($centre_x - $pin_x, $centre_y - $pin_y)}]
set stages [expr {int(ceil($length / $trunk_step))}]
set driven $core_loads
for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {round($pin_x + $fraction * ($centre_x - $pin_x))}]
    set y [expr {round($pin_y + $fraction * ($centre_y - $pin_y))}]
    set buffer [new_driver $::env(SCE_CLOCK_ROOT) clkbuf_trunk_$stage $core_net $driven $x $y]
    set driven [list [$buffer findITerm A]]
}
set sce_clock_root [[[$block findInst clkbuf_trunk_$stages] findITerm Y] getNet]
puts [format "clock design: trunk of %d root buffers over %.1f um to (%.1f, %.1f)" \
    $stages [expr {$length / $dbu}] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]

# clock gates
# A gate whose registers spread is copied once for each group of at most 16
# registers within 24 um (about 20 fF with the wire). Every copy is placed
# among its group and sized for it, and its output is left to the copy alone.
set gate_nets {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set groups [groups_of [clock_loads $gated] 16 [expr {24 * $dbu}]]
    set index 0
    foreach group $groups {
        set count [llength $group]
        set master [expr {$count <= 6 ? "ICGx2_ASAP7_75t_L" : ($count <= 11 ? "ICGx3_ASAP7_75t_L" : "ICGx4_ASAP7_75t_L")}]
        if {$index == 0} {
            set gate $inst
            $gate swapMaster [[ord::get_db] findMaster $master]
            set net $gated
        } else {
            set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$inst getName]_$index"]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_$index"]
            $net setSigType CLOCK
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            [$gate findITerm GCLK] connect $net
        }
        lassign [centre $group] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend gate_nets $net
        incr index
        incr gates
    }
}
# Names with escaped brackets do not survive set_cts_config, so the nets are
# handed to the builder directly.
foreach net $gate_nets {
    cts::set_skip_clock_nets $net
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets [$sce_clock_root getName]"
puts "clock design: [llength $gate_nets] clock gates, each driving its registers directly"

# cfg_clk tree
# Leaf buffers drive at most 16 registers within 25 um, and each level above
# takes at most four buffers of the level below within 60 um where they lie
# that close, up to a single root. The leaves are BUFx8, the first level
# BUFx12 and the levels above, which drive the long wires between the
# register groups, BUFx16f: on r14's tree, BUFx12 there put the latest
# register at 235.8 ps at SS on the tree stage's estimate, over the 230 ps
# bound, and BUFx16f put it at 219.9 ps (the earliest at 165.9 ps).
set cfg_net [$block findNet cfg_clk]
set loads [clock_loads $cfg_net]
set level 0
while {[llength $loads] > 1} {
    set most [expr {$level == 0 ? 16 : 4}]
    set span [expr {$level == 0 ? 25 * $dbu : 60 * $dbu}]
    set groups [groups_of $loads $most $span]
    if {[llength $groups] == [llength $loads]} {
        set groups [groups_of $loads $most [expr {1000 * $dbu}]]
    }
    set inputs {}
    set index 0
    foreach group $groups {
        lassign [centre $group] x y
        set master [expr {$level == 0 ? "BUFx8_ASAP7_75t_L" : ($level == 1 ? "BUFx12_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L")}]
        set buffer [new_driver $master clkbuf_cfg_${level}_$index $cfg_net $group $x $y]
        lappend inputs [$buffer findITerm A]
        incr index
    }
    puts "clock design: cfg_clk level $level, $index buffers"
    set loads $inputs
    incr level
}
