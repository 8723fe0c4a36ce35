# The kit's tracks, cut back to the signal layers so that nothing routes on
# the supply layers M8 and M9.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach grid [[ord::get_db_block] getTrackGrids] {
    set level [[$grid getTechLayer] getRoutingLevel]
    if {$level == 0 || $level > $top_level} {
        odb::dbTrackGrid_destroy $grid
    }
}
