set failures 0
set limit [expr {[info exists ::env(SCE_UTIL_LIMIT)] ? $::env(SCE_UTIL_LIMIT) : 70.0}]

read_db $::env(SCE_OWN_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc square_microns {width height} {
    global dbu
    return [expr {double($width) * $height / $dbu / $dbu}]
}

# areas
# Ties count as standard cells. Taps, fill and decaps do not.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [square_microns [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [square_microns [$core dx] [$core dy]]
set die_area [square_microns [$die dx] [$die dy]]
if {$core_area <= 0 || $cells == 0} {
    error "no core area or no standard cells in $::env(SCE_OWN_DB)"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: standard cells %d, %.1f um2" $cells $cell_area]
puts [format "utilization: macros %d, %.1f um2" $macros $macro_area]
puts [format "utilization: core %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "utilization: die %.3f x %.3f um, %.1f um2" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_area]
if {$utilization <= $limit} {
    puts [format "PASS utilization %.1f%%" $utilization]
} else {
    puts [format "FAIL utilization %.1f%% (%.0f%%)" $utilization $limit]
    incr failures
}
puts "CHECKS DONE"
exit [expr {$failures > 0}]
