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


# Wires without a layer, as placement and the clock tree estimate them, take
# the mean OpenRCX figures of all signal and all clock nets of run r07, vias
# included. The platform's signal value lay 5.7% above in capacitance and far
# below in resistance.
set_wire_rc -signal -resistance 0.0557 -capacitance 0.1634
set_wire_rc -clock -resistance 0.0512 -capacitance 0.1478
