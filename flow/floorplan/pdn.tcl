# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 and M6 that also cross the macros, M7
# straps over the whole core, and a coarse M8 and M9 mesh with the block's
# supply pins on M9. Each layer joins the one above it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays space V6 cuts 34 nm apart and V8 cuts too close for
# the kit's deck, so those connections get explicit cut pitches. A stacked
# M5-M8 via would land a 1.5 um M6 plate (M6.W.2), so the mesh comes down
# through M7 instead.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The fakeram supply pins run on M4 across the whole macro, under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32 fakeram_256x128} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# The keep-out already blocks every layer but M6 and M7 for routing.
# Temporary M6 and M7 blockages keep the straps out as well, and are removed
# once the grid is built.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach layer {M6 M7} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
