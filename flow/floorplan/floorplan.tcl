set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc grid_down {value grid origin} {
    return [expr {$origin + int(floor(double($value - $origin) / $grid)) * $grid}]
}

proc grid_up {value grid origin} {
    return [expr {$origin + int(ceil(double($value - $origin) / $grid)) * $grid}]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

# macros by instance name, in generate index order
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            regexp {\[(\d+)\\?\]} [$inst getName] -> index
            lappend found [list [expr {[info exists index] ? $index : 0}] $inst]
            unset -nocomplain index
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Macro origins sit on the site grid in x, and in y on a lattice that is both a
# row boundary and an M4 track, since every fakeram pin is on M4 at its left edge.
set m4_pitch [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]
set lattice $row_height
while {$lattice % $m4_pitch != 0} {
    incr lattice $row_height
}
set channel [grid_up [expr {round($::env(SCE_CHANNEL) * $dbu)}] $site_width 0]

# The halo around each macro is the band of rows that tapcell cuts
# (MACRO_ROWS_HALO_X and _Y). An instance halo in the database would stall the
# global placer, whose overflow then never falls below 10%.
proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient
}

set weight_values [find_macros "*g_wgt_value*u_wgt_value.u_macro"]
set weight_masks [find_macros "*g_wgt_mask*u_wgt_mask.u_macro"]
set act_values [find_macros "*g_act_value*u_act_value.u_macro"]
set act_mask [find_macros "*u_act_mask.u_macro"]
set out_value [find_macros "*u_out_value.u_macro"]
set out_mask [find_macros "*u_out_mask.u_macro"]
foreach group {weight_values weight_masks act_values act_mask out_value out_mask} {
    if {![llength [set $group]]} {
        utl::error FLW 901 "floorplan: no macro found for $group"
    }
}

# north row
# Facing pairs from the east edge: the weight masks stand above the keep-out,
# then one weight value pair over every two lanes. The left macro of a pair is
# mirrored so that both pin edges face the channel between them.
set x $core_ux
foreach group [list $weight_masks $weight_values] {
    foreach {right left} [lreverse $group] {
        set height [[$right getMaster] getHeight]
        set y [grid_down [expr {$core_uy - $height}] $lattice $core_ly]
        set x [grid_down [expr {$x - [[$right getMaster] getWidth]}] $site_width $core_lx]
        place_at $right $x $y R0
        set x [grid_down [expr {$x - $channel - [[$left getMaster] getWidth]}] $site_width $core_lx]
        place_at $left $x $y MY
    }
}
set west_strip [expr {$x - $core_lx}]
puts "floorplan: west strip [microns $west_strip] um"
if {$west_strip < round($::env(SCE_WEST_STRIP) * $dbu)} {
    utl::error FLW 902 "floorplan: the west strip is narrower than $::env(SCE_WEST_STRIP) um"
}

# south row
# From the west strip eastwards: the output value and mask memories face each
# other, then the activation value pairs, then the activation mask, mirrored so
# that its pins face the control logic to its east.
set south_row [list MY [lindex $out_value 0] $channel R0 [lindex $out_mask 0] 0]
foreach {left right} $act_values {
    lappend south_row MY $left $channel R0 $right 0
}
lappend south_row MY [lindex $act_mask 0] 0
foreach {orient inst gap} $south_row {
    place_at $inst $x $core_ly $orient
    set x [grid_up [expr {$x + [[$inst getMaster] getWidth] + $gap}] $site_width $core_lx]
}
puts "floorplan: south row ends at [microns $x] um"

# keep-out
# South-east corner for the process monitor: no cells, rows or straps, and
# only M6 and M7 may cross it.
set keepout_lx [grid_down [expr {$core_ux - round($::env(SCE_KEEPOUT_WIDTH) * ($core_ux - $core_lx))}] $site_width $core_lx]
set keepout_uy [grid_up [expr {$core_ly + round($::env(SCE_KEEPOUT_HEIGHT) * ($core_uy - $core_ly))}] $row_height $core_ly]
if {$x > $keepout_lx} {
    utl::error FLW 903 "floorplan: the south row runs into the keep-out"
}
odb::dbBlockage_create $block $keepout_lx $core_ly $core_ux $keepout_uy
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni {M6 M7}} {
        odb::dbObstruction_create $block $layer $keepout_lx [$die yMin] [$die xMax] $keepout_uy
    }
}
puts "floorplan: keep-out from ([microns $keepout_lx], [microns $core_ly]) to ([microns $core_ux], [microns $keepout_uy])"

# rows that reach into the keep-out end at its west edge
# The first row above the keep-out is shortened too, because its lower rail
# runs along the keep-out's edge and is trimmed away with the M1 and M2 blockage.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_uy + $row_height || [$box xMax] <= $keepout_lx} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($keepout_lx - [lindex $origin 0]) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

# pins
# Each edge takes its ports in bit order, evenly spaced on the routing tracks of
# the kit's pin layers (M4 on the west, M5 on the north and south).
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_edge {ports layer_name side low high} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$side eq "west"} {
        lassign [$grid getGridPatternY 0] origin count pitch
    } else {
        lassign [$grid getGridPatternX 0] origin count pitch
    }
    set step [expr {(($high - $low) / ([llength $ports] + 1)) / $pitch * $pitch}]
    set first [expr {($low + $high - ([llength $ports] - 1) * $step) / 2}]
    set first [expr {$origin + (($first - $origin) / $pitch) * $pitch}]
    set die [$block getDieArea]
    foreach port $ports {
        switch $side {
            west {set location [list [$die xMin] $first]}
            north {set location [list $first [$die yMax]]}
            south {set location [list $first [$die yMin]]}
        }
        place_pin -pin_name $port -layer $layer_name -location [lmap value $location {microns $value}] -force_to_die_boundary
        incr first $step
    }
}

set west [concat [bus s_act_tdata 128] s_act_tvalid s_act_tlast s_act_tready core_rst_n core_clk \
    m_out_tready m_out_tvalid m_out_tlast [bus m_out_tdata 128]]
set north [concat [bus s_wgt_tdata 128] s_wgt_tvalid s_wgt_tlast s_wgt_tready]
set south [concat [bus scan_in 16] [bus scan_out 16] scan_en test_mode cfg_rst_n cfg_clk \
    cfg_req cfg_we [bus cfg_addr 16] [bus cfg_wdata 32] cfg_ack cfg_irq [bus cfg_rdata 32]]
set corner [expr {10 * $row_height}]
place_edge $west M4 west [expr {[$die yMin] + $corner}] [expr {[$die yMax] - $corner}]
place_edge $north M5 north [expr {[$die xMin] + $corner}] [expr {[$die xMax] - $corner}]
place_edge $south M5 south [expr {[$die xMin] + $corner}] [expr {$keepout_lx - $corner}]

source [file join [file dirname [info script]] scan_swap.tcl]
