set failures 0
set limit [expr {[info exists ::env(SCE_SLVT_LIMIT)] ? $::env(SCE_SLVT_LIMIT) : 32.0}]

read_db $::env(SCE_OWN_DB)
set block [ord::get_db_block]

# logic cells
# Tie cells are counted out with the taps, fill and decaps. The scan inputs
# stay tied until the chains are stitched, and those ties would lower the share.
set cells 0
set slvt 0
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_SPACER ENDCAP}
        || [regexp {^(TAPCELL|TIEHI|TIELO|FILLER|DECAP)} $name]} {
        incr left_out
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    error "no standard cells in $::env(SCE_OWN_DB)"
}

set share [expr {100.0 * $slvt / $cells}]
puts "slvt_share: $slvt SLVT of $cells logic cells, $left_out tap, tie, fill and decap cells left out"
if {$share <= $limit} {
    puts [format "PASS slvt_share %.1f%%" $share]
} else {
    puts [format "FAIL slvt_share %.1f%% (%.0f%%)" $share $limit]
    incr failures
}
puts "CHECKS DONE"
exit [expr {$failures > 0}]
