# Report, not a check: the extracted wire capacitance of each routing layer,
# taken from every signal net's RC segments rather than from the nets that run
# mostly on one layer (own_layer_rc.tcl). OpenRCX is run with no merging of
# segments (-max_res 0), so each RC segment is one wire shape; its capacitance,
# ground and coupling (miller factor 1), is charged to that shape's layer and
# its length to the layer's length. Via shapes carry no capacitance of their
# own in this extraction: it lies in the wire segments beside them. Clock nets
# are left out, as in the layer RC check. The sum over all segments must equal
# the nets' own totals, or the report fails. Prints each layer's figure against
# the flow's table (Sokolovite-SCE flow set-up, Wire RC table).
source $::env(SCRIPTS_DIR)/util.tcl
set checked_layers {M2 M3 M4 M5 M6 M7}
source [file join [file dirname [info script]] own_layer_table.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -max_res 0
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set net_total 0.0
set segment_total 0.0
set caps {}
set lengths {}
set counts {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set net_total [expr {$net_total + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    foreach rseg [$net getRSegs] {
        set shape [$wire getShape [$rseg getShapeId]]
        set cap [$rseg getCapacitance 0 1.0]
        set segment_total [expr {$segment_total + $cap}]
        if {[$shape isVia]} {
            set key via
            set length 0.0
        } else {
            set key [[$shape getTechLayer] getName]
            set length [expr {[$shape getLength] / double($dbu)}]
        }
        dict set caps $key [expr {([dict exists $caps $key] ? [dict get $caps $key] : 0.0) + $cap}]
        dict set lengths $key [expr {([dict exists $lengths $key] ? [dict get $lengths $key] : 0.0) + $length}]
        dict incr counts $key
    }
}
if {$net_total <= 0 || abs($segment_total - $net_total) > 1e-3 * $net_total} {
    error "segments sum to $segment_total fF, the nets to $net_total fF"
}
puts [format "layer_segments: %.1f fF on the signal nets' segments, %.1f fF on the nets" $segment_total $net_total]
foreach key [concat $checked_layers via] {
    if {![dict exists $caps $key]} {
        puts "layer_segments: $key no segment"
        continue
    }
    set cap [dict get $caps $key]
    set length [dict get $lengths $key]
    if {$key eq "via"} {
        puts [format "layer_segments: via %d segments, %.2f fF" [dict get $counts $key] $cap]
        continue
    }
    set value [expr {$cap / $length}]
    set entry [lindex [dict get $table $key] 0]
    puts [format "layer_segments: %s %.4f fF/um over %d segments, %.0f um; table %.4f fF/um; %+.1f%%" \
        $key $value [dict get $counts $key] $length $entry [expr {100.0 * ($value - $entry) / $entry}]]
}
puts "CHECKS DONE"
