# times in ps, loads in fF

source /opt/signoff/sdc.tcl

set core_in       [get_ports {s_act_tdata[*] s_act_tvalid s_act_tlast m_out_tready s_wgt_tdata[*] s_wgt_tvalid s_wgt_tlast}]
set core_out      [get_ports {s_act_tready m_out_tdata[*] m_out_tvalid m_out_tlast s_wgt_tready}]
set control_in    [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set control_out   [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# clocks
# The tester drives both clock ports at 100 MHz during shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk cfg_clk}]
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

# Shift mode selects the scan inputs of every flip-flop and opens every clock gate,
# and test_mode takes the resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# core clock ports and chains 0 to 14
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 4000 $core_out
set_output_delay {*}$outside -min 0 $core_out
set_input_delay {*}$outside -max 4000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 4000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# control port and chain 15
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 4000 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 4000 $control_out
set_output_delay {*}$outside -min 0 $control_out
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# clock crossings
# No chain crosses between the two clocks, and the functional crossings carry
# nothing during shift. They keep the functional bound of one core period, and
# their hold check is dropped because the two clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

