# One corner and one mode a session. The block is timed at its ports under the
# comparison constraints, which its models are timed under as well.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set name [dict get {slow ss typical tt fast ff} $corner]
set mode $::env(SCE_HANDOFF_MODE)
set out $::env(SCE_HANDOFF_DIR)
set work $out/work
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

source $::env(SCE_FLOW_DIR)/handoff/arcs.tcl
set ::clock_tree_built 1
write_derived_sdc $out/sce_$mode.sdc $work/compare_${mode}_$name.sdc 0
read_sdc $work/compare_${mode}_$name.sdc
if {$mode eq "shift"} {
    hold_scan_enables
}

# port checks and the clock insertion at the flip-flops and macros
proc port_timing_rows {} {
    set rows [port_check_rows]
    foreach clock [all_clocks] {
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        lassign [register_insertion $clock] early late
        lappend rows [list $port input rise "insertion min" $port $early] [list $port input rise "insertion max" $port $late]
    }
    return $rows
}
write_rows $work/block_${mode}_$name.tsv {port direction edge check far_end slack} [port_timing_rows]

# clock insertion and skew at the registers
if {$mode eq "func"} {
    report_clock_latency -include_internal_latency -digits 1 > $out/clocks_$name.rpt
    report_clock_skew -setup -digits 1 >> $out/clocks_$name.rpt
    report_clock_skew -hold -digits 1 >> $out/clocks_$name.rpt
}

# once more with driven inputs and loaded outputs between the grid points,
# to try the models' tables where they interpolate
set_input_transition 45 [all_inputs]
set_load 10 [all_outputs]
read_spef $::env(RESULTS_DIR)/6_final.spef
write_rows $work/block_${mode}_${name}_driven.tsv {port direction edge check far_end slack} [port_timing_rows]
puts "views: block timed at its ports in $mode mode at [string toupper $name]"
