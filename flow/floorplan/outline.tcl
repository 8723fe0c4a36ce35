# Core outline from the synthesized netlist. Flip-flops are counted at the size
# of their scan twins, which replace them right after the floorplan.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}

# measured areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $name -> edge drive flavour]} {
        set master [$db findMaster SDF${edge}x${drive}_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was fixed at the RTL freeze, so a netlist change moves the
# utilization and never the outline.
set width $::env(SCE_CORE_WIDTH)
set height $::env(SCE_CORE_HEIGHT)

# The north row holds the weight value and mask macros in facing pairs, each
# width and channel rounded up to whole sites. If the outline leaves less than
# the west strip beside it, the core is made wider and lower at the same area.
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set north_row 0.0
set north_macros 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "*g_wgt_value*u_macro" $name] || [string match "*g_wgt_mask*u_macro" $name]} {
        set macro_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set north_row [expr {$north_row + ceil($macro_width / $site_width) * $site_width}]
        incr north_macros
    }
}
set channel [expr {ceil($::env(SCE_CHANNEL) / $site_width) * $site_width}]
set north_row [expr {$north_row + ($north_macros + 1) / 2 * $channel}]
set least_width [expr {$north_row + $::env(SCE_WEST_STRIP)}]
if {$width < $least_width} {
    utl::error FLW 931 [format "outline: %.3f um leaves too little west of the north row, which needs %.3f um" $width $least_width]
}

# placement grid
# The core origin sits on both the row grid (0.27 um) and the M4 track grid
# (0.048 um), so that macros placed on rows also have their pins on tracks.
# Such macro origins fall on a coarser lattice, and the fixed height must
# bring the north row within one row of the top edge.
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set lattice $row_height
while {abs($lattice / $m4_pitch - round($lattice / $m4_pitch)) > 1e-6} {
    set lattice [expr {$lattice + $row_height}]
}
set margin $lattice
set north_height 0.0
foreach inst [$block getInsts] {
    if {[string match "*g_wgt_value*u_macro" [$inst getName]]} {
        set north_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        break
    }
}
set sites [expr {$width / $site_width}]
set rows [expr {$height / $row_height}]
set gap [expr {fmod($height - $north_height, $lattice)}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6 || $gap > $row_height + 1e-6} {
    utl::error FLW 932 [format "outline: %.3f x %.3f um is off the placement grid or leaves %.3f um above the north row" $width $height $gap]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "outline: cells %.1f um2 (scan twins counted), macros %.1f um2" $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um, %.1f%% utilization" $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
