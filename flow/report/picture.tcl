set stage $::env(SCE_PICTURE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
if {$stage eq "3_place"} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
}

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1600 $::env(REPORTS_DIR)/$stage.png

# routing congestion at global route
if {$stage eq "5_1_grt"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $area -width 1600 $::env(REPORTS_DIR)/5_1_grt_congestion.png
}
exit
