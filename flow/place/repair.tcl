# Setup repair on the placed netlist, after the electrical repair and before
# legalization. The 40 ps margin is left for legalization, the clock tree and
# routing: on r14's 200 worst sign-off endpoints the placement estimate read
# 38.4 ps above sign-off at the median (37.1 ps mean, -7.0 to +83.9 ps), so
# the 20 ps used up to r14 left most of that loss to the later stages
# (Sokolovite-SCE flow set-up, Stage margins).
repair_timing_helper -setup -setup_margin 40
