# Every DFFHQN and DFFLQN flip-flop becomes its SDFH or SDFL twin, which has the
# same drive and an inverting output as well. The asynchronous-reset flops
# (DFFASRHQN) of the reset synchronizers, the core-reset flag and the error
# crossing have no scan twin and stay.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "scan swap: the scan_en port has no net"
}

# The scan inputs are tied low until the chains are stitched after global
# placement, which then takes every SI pin off this net.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm $tie_pin] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} continue
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
    if {$twin eq "NULL"} {
        utl::error FLW 912 "scan swap: no scan twin for [[$inst getMaster] getName]"
    }

    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# a tie cell beside every scan input, so that the placer sees no long tie nets
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
repair_tie_fanout $tie_library/$tie_cell/$tie_pin

puts "scan swap: $swapped flip-flops replaced by their scan twins"
