# scan enable in the flow
# The flow leaves scan_en switching so that the shift paths get hold repair,
# but it switches only in shift, where both clocks run at 10 ns. Its paths
# are therefore given ten core_clk cycles here. Sign-off holds it constant,
# at 0 in the functional mode and at 1 in the shift mode, so no change of
# scan_en is signed off. The tester's rule (Sokolovite-SCE integration, Scan
# and test mode: a change at least 9.6 ns before the next edge of either
# clock) is the proof of this multicycle.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
