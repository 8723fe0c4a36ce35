# scan enable in the flow
# The flow leaves scan_en switching so that the shift paths get hold repair,
# but it switches only in shift, where both clocks run at 10 ns. Its paths
# are therefore given ten core_clk cycles here. Sign-off times it in the
# shift mode and holds it at 0 in the functional one.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
