# One corner a session: with several corners loaded, write_timing_model gives
# every view the slow corner's delays.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set name [dict get {slow ss typical tt fast ff} $corner]
set out $::env(SCE_HANDOFF_DIR)
set work $out/work
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# block timing at the ports under the comparison constraints
# The model is written under the same constraints. It takes no figure from the
# port delays, and the ports' driving cell, which it would count into every arc
# from an input, clock ports included, is left out.
source $::env(SCE_FLOW_DIR)/handoff/arcs.tcl
set ::clock_tree_built 1
read_comparison_sdc $out/sce_func.sdc $work/compare_$name.sdc
write_port_slacks $work/block_$name.tsv

# The model counts the source latency into its arcs, so it is held at zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sce_$name $out/sce_$name.lib

# clock insertion and skew at the registers
report_clock_latency -include_internal_latency -digits 1 > $out/clocks_$name.rpt
report_clock_skew -setup -digits 1 >> $out/clocks_$name.rpt
report_clock_skew -hold -digits 1 >> $out/clocks_$name.rpt

puts "views: sce_$name.lib written"
