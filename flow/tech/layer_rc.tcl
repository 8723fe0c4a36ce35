# Wire capacitance fitted to extraction. The platform's table lies above
# OpenRCX on the routed block of run r05 by the fractions below, so its
# estimates before routing were pessimistic by up to 14% a layer. Resistance,
# the vias and the unassigned-wire values stay as the platform gives them.
source $::env(PLATFORM_DIR)/setRC.tcl

set scene [sta::cmd_scene]
set unit [sta::distance_ui_sta 1.0]
foreach {name factor} {M2 0.871 M3 0.967 M4 0.923 M5 0.862 M6 0.860} {
    set layer [[ord::get_db_tech] findLayer $name]
    set_layer_rc -layer $name \
        -capacitance [expr {$factor * [sta::capacitance_sta_ui [expr {[est::layer_capacitance $layer $scene] * $unit}]]}] \
        -resistance [sta::resistance_sta_ui [expr {[est::layer_resistance $layer $scene] * $unit}]]
}

