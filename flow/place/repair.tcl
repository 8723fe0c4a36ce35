# Setup repair on the placed netlist, after the electrical repair and before
# legalization. The 20 ps margin is left for legalization and the clock tree.
repair_timing_helper -setup -setup_margin 20
