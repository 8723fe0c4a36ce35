# Two engines in a small top level, timed once from their models and once
# from their netlists and parasitics. The first engine's output stream is
# registered in the top and feeds the second engine's activation stream, and
# the second engine's ready comes back through a register of its own.

set corner $::env(CORNERS)
set name [dict get {slow ss typical tt fast ff} $corner]
set view $::env(SCE_PAIR_VIEW)
set out $::env(SCE_HANDOFF_DIR)
set work $out/work/two_engines
file mkdir $work

foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {$view eq "models" && [string match *fakeram* [file tail $library]]} continue
    read_liberty $library
}
if {$view eq "models"} {
    read_liberty -min $out/sce_${name}_early.lib
    read_liberty -max $out/sce_${name}_late.lib
} else {
    read_verilog $out/sce.v
}

# top level
# The register clock runs through a chain of buffers that stands for the chip's
# balancing of its own registers against the engines' insertion delay.
set chain 7
set top [open $work/pair.v w]
puts $top "module sce_pair (core_clk, cfg_clk, core_rst_n, cfg_rst_n, s_act_tdata, s_act_tvalid, s_act_tlast,"
puts $top "  s_act_tready, m_out_tdata, m_out_tvalid, m_out_tlast, m_out_tready, s_wgt_tdata, s_wgt_tvalid,"
puts $top "  s_wgt_tlast, s_wgt_tready, cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, cfg_irq);"
puts $top "  input core_clk, cfg_clk, core_rst_n, cfg_rst_n, s_act_tvalid, s_act_tlast, m_out_tready;"
puts $top "  input \[127:0\] s_act_tdata; input \[1:0\] s_wgt_tvalid, s_wgt_tlast, cfg_req, cfg_we;"
puts $top "  input \[255:0\] s_wgt_tdata; input \[31:0\] cfg_addr; input \[63:0\] cfg_wdata;"
puts $top "  output s_act_tready, m_out_tvalid, m_out_tlast; output \[127:0\] m_out_tdata;"
puts $top "  output \[1:0\] s_wgt_tready, cfg_ack, cfg_irq; output \[63:0\] cfg_rdata;"
puts $top "  wire \[127:0\] link_tdata, slice_tdata; wire link_tvalid, link_tlast, slice_tvalid, slice_tlast;"
puts $top "  wire link_tready, slice_tready; wire \[$chain:0\] clock_chain;"
puts $top "  assign clock_chain\[0\] = core_clk;"
for {set stage 0} {$stage < $chain} {incr stage} {
    puts $top "  BUFx4_ASAP7_75t_R clock_buffer_$stage (.A(clock_chain\[$stage\]), .Y(clock_chain\[[expr {$stage + 1}]\]));"
}
puts $top "  wire slice_clk;"
puts $top "  BUFx16f_ASAP7_75t_R clock_driver (.A(clock_chain\[$chain\]), .Y(slice_clk));"
for {set bit 0} {$bit < 128} {incr bit} {
    puts $top "  DFFHQx4_ASAP7_75t_R slice_register_tdata_$bit (.CLK(slice_clk), .D(link_tdata\[$bit\]), .Q(slice_tdata\[$bit\]));"
}
foreach signal {tvalid tlast} {
    puts $top "  DFFHQx4_ASAP7_75t_R slice_register_$signal (.CLK(slice_clk), .D(link_$signal), .Q(slice_$signal));"
}
puts $top "  DFFHQx4_ASAP7_75t_R slice_register_tready (.CLK(slice_clk), .D(link_tready), .Q(slice_tready));"
foreach engine {0 1} {
    if {$engine == 0} {
        set stream ".s_act_tdata(s_act_tdata), .s_act_tvalid(s_act_tvalid), .s_act_tlast(s_act_tlast), .s_act_tready(s_act_tready),"
        append stream " .m_out_tdata(link_tdata), .m_out_tvalid(link_tvalid), .m_out_tlast(link_tlast), .m_out_tready(slice_tready),"
    } else {
        set stream ".s_act_tdata(slice_tdata), .s_act_tvalid(slice_tvalid), .s_act_tlast(slice_tlast), .s_act_tready(link_tready),"
        append stream " .m_out_tdata(m_out_tdata), .m_out_tvalid(m_out_tvalid), .m_out_tlast(m_out_tlast), .m_out_tready(m_out_tready),"
    }
    set low [expr {$engine * 32}]
    puts $top "  sce engine_$engine (.core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), $stream"
    puts $top "    .s_wgt_tdata(s_wgt_tdata\[[expr {$engine * 128 + 127}]:[expr {$engine * 128}]\]), .s_wgt_tvalid(s_wgt_tvalid\[$engine\]),"
    puts $top "    .s_wgt_tlast(s_wgt_tlast\[$engine\]), .s_wgt_tready(s_wgt_tready\[$engine\]), .cfg_req(cfg_req\[$engine\]),"
    puts $top "    .cfg_we(cfg_we\[$engine\]), .cfg_addr(cfg_addr\[[expr {$engine * 16 + 15}]:[expr {$engine * 16}]\]),"
    puts $top "    .cfg_wdata(cfg_wdata\[[expr {$low + 31}]:$low\]), .cfg_ack(cfg_ack\[$engine\]),"
    puts $top "    .cfg_rdata(cfg_rdata\[[expr {$low + 31}]:$low\]), .cfg_irq(cfg_irq\[$engine\]),"
    puts $top "    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'b0), .scan_out());"
}
puts $top "endmodule"
close $top

read_verilog $work/pair.v
link_design sce_pair

# The nets that drive the engines' clock and link inputs get the block's RC
# of those ports from pair_spef.py, because an instance's SPEF covers only the
# nets that it drives itself.
if {$view eq "netlists"} {
    foreach engine {0 1} {
        read_spef -path engine_$engine $out/sce.spef
    }
    set connections [open $work/connections_$name.txt w]
    foreach engine {0 1} {
        puts $connections "engine_$engine core_clk core_clk core_clk[expr {$engine == 0 ? { clock_buffer_0:A} : {}}]"
    }
    for {set bit 0} {$bit < 128} {incr bit} {
        puts $connections "engine_1 s_act_tdata\[$bit\] slice_tdata\[$bit\] slice_register_tdata_$bit:Q"
    }
    foreach signal {tvalid tlast} {
        puts $connections "engine_1 s_act_$signal slice_$signal slice_register_$signal:Q"
    }
    puts $connections "engine_0 m_out_tready slice_tready slice_register_tready:Q"
    close $connections
    exec python3 $::env(SCE_FLOW_DIR)/handoff/pair_spef.py $work/connections_$name.txt $out/sce.spef $work/pair_$name.spef
    read_spef $work/pair_$name.spef
}

# constraints
# The chip's own: the block's clocks, uncertainty and derate, with the two
# clocks unrelated and the resets false paths.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group cfg_clk
set_false_path -from [get_ports {core_rst_n cfg_rst_n}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$view eq "netlists"} {
    set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]
    set_timing_derate -early -cell_delay 0.90 $macros
    set_timing_derate -late -cell_delay 1.10 $macros
}

# links
set registers [get_cells {slice_register_tdata_* slice_register_tvalid slice_register_tlast}]
set links [list \
    "engine_0 m_out to the slice" [list -through [get_pins {engine_0/m_out_tdata[*] engine_0/m_out_tvalid engine_0/m_out_tlast}] -to $registers] \
    "slice to engine_1 s_act" [list -from $registers -through [get_pins {engine_1/s_act_tdata[*] engine_1/s_act_tvalid engine_1/s_act_tlast}]] \
    "engine_1 s_act_tready to the slice" [list -through [get_pins engine_1/s_act_tready] -to [get_cells slice_register_tready]] \
    "slice to engine_0 m_out_tready" [list -from [get_cells slice_register_tready] -through [get_pins engine_0/m_out_tready]]]
# Each link's worst path is also written out in full, clocks expanded, to
# pair_VIEW_CORNER_paths.rpt, so that a difference between the views can be
# traced to the launch clock, the data, the capture clock or the check.
set table [open $work/pair_${view}_$name.tsv w]
puts $table "link\tcheck\tslack\tendpoint"
set paths $work/pair_${view}_${name}_paths.rpt
file delete -force $paths
foreach {link selection} $links {
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] != 1} {
            error "two engines: $link $check has [llength $ends] path ends"
        }
        set end [lindex $ends 0]
        puts $table [join [list $link $check [format %.2f [sta::time_sta_ui [$end slack]]] [get_full_name [$end pin]]] \t]
        set report [open $paths a]
        puts $report "=== $link, $check"
        close $report
        report_checks {*}$selection -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} \
            -digits 2 >> $paths
    }
}
close $table
puts "two engines: $view timed at [string toupper $name]"
