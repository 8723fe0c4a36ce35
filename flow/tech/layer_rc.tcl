# Wire capacitance fitted to extraction. The platform's table lies above
# OpenRCX on the routed block of run r05 by the fractions below, so its
# estimates before routing were pessimistic by up to 14% a layer. Resistance
# and the vias stay as the platform gives them.
source $::env(PLATFORM_DIR)/setRC.tcl

set scene [sta::cmd_scene]
set unit [sta::distance_ui_sta 1.0]
foreach {name factor} {M2 0.871 M3 0.967 M4 0.923 M5 0.862 M6 0.860} {
    set layer [[ord::get_db_tech] findLayer $name]
    set_layer_rc -layer $name \
        -capacitance [expr {$factor * [sta::capacitance_sta_ui [expr {[est::layer_capacitance $layer $scene] * $unit}]]}] \
        -resistance [sta::resistance_sta_ui [expr {[est::layer_resistance $layer $scene] * $unit}]]
}


# Wires without a layer, as placement and the clock tree estimate them.
# Signal wires take the mean OpenRCX figures of all signal nets of run r07,
# vias included; the platform's value lay 5.7% above in capacitance and far
# below in resistance.
set_wire_rc -signal -resistance 0.0557 -capacitance 0.1634

# Clock wires take the mean OpenRCX capacitance of all clock nets of run r09,
# which loads every leaf, and the OpenRCX resistance of its clock nets of at
# least 40 um (78 nets: the two clock inputs, the trunk, the builder's levels
# above the leaves and the cfg_clk legs), which carry the wire delay of the
# insertion. The mean resistance of all clock nets (56.6 ohm/um) is that of
# the short leaf nets and their vias, and put the tree stage's insertion 59 ps
# above extraction at SS on r09's tree (Sokolovite-SCE flow set-up, Wire RC table).
set_wire_rc -clock -resistance 0.0284 -capacitance 0.1517
