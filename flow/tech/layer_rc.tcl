# Wire capacitance fitted to extraction. The platform's table lay above
# OpenRCX on the routed block of run r05 by up to 14% a layer; the factors
# fitted there left M2 to M6 at -2.4, +0.4, +1.2, +2.7 and +0.9% on average
# over the routed blocks of r09, r10, r11 and r13 (make own-checks), and the
# factors of M2 to M5 below are r05's times those means. M6's is that factor
# (0.868) times one plus the mean of its six readings with it, r09 to r15
# (-1.4%). Resistance and the vias stay as the platform gives them
# (Sokolovite-SCE flow set-up, Wire RC table).
source $::env(PLATFORM_DIR)/setRC.tcl

set scene [sta::cmd_scene]
set unit [sta::distance_ui_sta 1.0]
foreach {name factor} {M2 0.850 M3 0.971 M4 0.934 M5 0.885 M6 0.856} {
    set layer [[ord::get_db_tech] findLayer $name]
    set_layer_rc -layer $name \
        -capacitance [expr {$factor * [sta::capacitance_sta_ui [expr {[est::layer_capacitance $layer $scene] * $unit}]]}] \
        -resistance [sta::resistance_sta_ui [expr {[est::layer_resistance $layer $scene] * $unit}]]
}


# Wires without a layer, as placement and the clock tree estimate them.
# Signal wires take the mean OpenRCX capacitance of all signal nets of run
# r07, vias included (the platform's value lay 5.7% above), and the OpenRCX
# resistance of r13's signal nets of at least 40 um (2,554 nets), which carry
# the wire delay of the worst paths. The mean resistance of all signal nets
# (55.3 ohm/um at r13, 55.7 at r07) is that of the short nets and their vias,
# and read the tree stage's worst data paths up to 37 ps slower than
# extraction on r13 (Sokolovite-SCE flow set-up, Wire RC table).
set_wire_rc -signal -resistance 0.0366 -capacitance 0.1634

# Clock wires take the mean OpenRCX capacitance of all clock nets of run r09,
# which loads every leaf, and the OpenRCX resistance of its clock nets of at
# least 40 um (78 nets: the two clock inputs, the trunk, the builder's levels
# above the leaves and the cfg_clk legs), which carry the wire delay of the
# insertion. The mean resistance of all clock nets (56.6 ohm/um) is that of
# the short leaf nets and their vias, and put the tree stage's insertion 59 ps
# above extraction at SS on r09's tree (Sokolovite-SCE flow set-up, Wire RC table).
set_wire_rc -clock -resistance 0.0284 -capacitance 0.1517
