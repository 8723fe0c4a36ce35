# Legal positions for the landing run's floorplan rules. Global placement
# spreads cells by density only, so a few can still sit on the keep-out's
# placement blockage until the detailed placer moves them to legal sites.

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/3_ci_legal.odb
puts "LEGALIZED"
