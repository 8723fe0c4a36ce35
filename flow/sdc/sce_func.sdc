# times in ps, loads in fF

source /opt/signoff/sdc.tcl

set activation_in  [get_ports {s_act_tdata[*] s_act_tvalid s_act_tlast}]
set activation_out [get_ports {s_act_tready}]
set output_in      [get_ports {m_out_tready}]
set output_out     [get_ports {m_out_tdata[*] m_out_tvalid m_out_tlast}]
set weight_in      [get_ports {s_wgt_tdata[*] s_wgt_tvalid s_wgt_tlast}]
set weight_out     [get_ports {s_wgt_tready}]
set control_in     [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set control_out    [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set resets         [get_ports {core_rst_n cfg_rst_n}]

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Both test controls are held low in functional operation. The implementation flow
# exports SCE_SCAN_FREE=1 to leave them switching, so that shift paths also get hold repair.
set scan_free [expr {[info exists ::env(SCE_SCAN_FREE)] && $::env(SCE_SCAN_FREE)}]
if {!$scan_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# activation stream
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $activation_in
set_input_delay {*}$outside -min 0 $activation_in
set_output_delay {*}$outside -max 400 $activation_out
set_output_delay {*}$outside -min 0 $activation_out

# output stream
set_input_delay {*}$outside -max 450 $output_in
set_input_delay {*}$outside -min 0 $output_in
set_output_delay {*}$outside -max 450 $output_out
set_output_delay {*}$outside -min 0 $output_out

# weight stream
set_input_delay {*}$outside -max 550 $weight_in
set_input_delay {*}$outside -min 0 $weight_in
set_output_delay {*}$outside -max 550 $weight_out
set_output_delay {*}$outside -min 0 $weight_out

# scan chains 0 to 14 and the test controls
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 400 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 400 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# control port
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 4000 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 4000 $control_out
set_output_delay {*}$outside -min 0 $control_out

# scan chain 15
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# clock crossings
# The two clocks have no phase relation. Every crossing goes through a two-stage
# synchronizer or carries data held under a synchronized request, so the data
# path is bounded by one core period and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# resets
# Both reset pins are asserted asynchronously and released through a reset
# synchronizer, so no clock launches them. Their pin-to-register delay is bounded
# instead, and the removal check is dropped.
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# implementation flow only
# test_mode is a static strap in every mode and is left switching only so that
# the logic it selects stays visible, so no path from it is timed. scan_en is
# timed against core_clk alone, so its paths into the cfg_clk domain are cut.
# With test_mode switching, the reset pins also reach the gated handshake
# outputs through the synchronizer bypass, which happens only in test while
# the tester holds the resets.
if {$scan_free} {
    set_false_path -from [get_ports test_mode]
    set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
    set_false_path -from $resets -to [all_outputs]
}
