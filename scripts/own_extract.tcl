read_db $::env(SCE_OWN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# extraction, as the flow's final report runs it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SCE_OWN_SPEF)

# routed length by layer
# Every path of the wire is walked point to point. A via moves the path to its
# other layer without adding length, and patches (RECT) are left out.
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend layers [$layer getName]
    }
}

set decoder [odb::dbWireDecoder]

proc layer_lengths {wire} {
    global decoder
    set lengths {}
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set last {}
            } \
            $odb::dbWireDecoder_JUNCTION {
                set last [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne {}} {
                    set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    dict incr lengths [[$decoder getLayer] getName] $length
                }
                set last $point
            }
    }
    return $lengths
}

# net table
# capacitance in fF, ground and coupling together, resistance in ohm, lengths in um
set table [open $::env(SCE_OWN_NETS) w]
puts $table "net\tuse\tcap\tres\t[join $layers \t]"
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set lengths [layer_lengths $wire]
    set row [list [$net getName] [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}] \
        [format %.5f [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]] [format %.3f [$net getTotalResistance]]]
    foreach layer $layers {
        lappend row [format %.3f [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) / double($dbu)}]]
    }
    puts $table [join $row \t]
    incr nets
}
close $table
if {$nets == 0} {
    error "no routed nets in $::env(SCE_OWN_DB)"
}
puts "extraction: $nets routed nets"
puts "CHECKS DONE"
