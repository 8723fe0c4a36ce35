# the timing model in a top level of its own, timed as the block was
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set name [dict get {slow ss typical tt fast ff} $corner]
set out $::env(SCE_HANDOFF_DIR)
set work $out/work
read_liberty -corner $corner $out/sce_$name.lib
read_lef $::env(TECH_LEF)
read_lef $out/sce.lef
read_verilog $work/model_top.v
link_design sce_top

source $::env(SCE_FLOW_DIR)/handoff/arcs.tcl
read_sdc $work/compare_$name.sdc
write_port_slacks $work/model_$name.tsv
puts "views: sce_$name.lib timed"
