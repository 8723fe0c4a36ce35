# The early and late models in a top level of their own, timed as a chip
# times them: the early one for the early paths and the hold checks, the late
# one for the late paths and the setup checks, with the chip's derate on their
# delay arcs.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set name [dict get {slow ss typical tt fast ff} $corner]
set mode $::env(SCE_HANDOFF_MODE)
set out $::env(SCE_HANDOFF_DIR)
set work $out/work
set models [expr {[info exists ::env(SCE_HANDOFF_MODELS)] ? $::env(SCE_HANDOFF_MODELS) : $out}]
set table [expr {[info exists ::env(SCE_HANDOFF_TABLE)] ? $::env(SCE_HANDOFF_TABLE) : "$work/model_${mode}_$name.tsv"}]
set library [expr {$mode eq "func" ? "sce_$name" : "sce_${mode}_$name"}]
read_liberty -corner $corner -min $models/${library}_early.lib
read_liberty -corner $corner -max $models/${library}_late.lib
read_lef $::env(TECH_LEF)
read_lef $out/sce.lef
read_verilog $work/model_top.v
link_design sce_top

source $::env(SCE_FLOW_DIR)/handoff/arcs.tcl
set ends_per_endpoint 8
read_sdc $work/compare_${mode}_$name.sdc

# insertion as the chip's latency report gives it
proc port_timing_rows {report} {
    set rows [port_check_rows]
    report_clock_latency -include_internal_latency -digits 3 > $report
    set input [open $report]
    set clock ""
    set seen {}
    foreach line [split [read $input] \n] {
        regexp {^Clock (\S+)} $line -> clock
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+internal clock latency} $line -> early late] && ![dict exists $seen $clock]} {
            dict set seen $clock 1
            set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
            lappend rows [list $port input rise "insertion min" $port $early] [list $port input rise "insertion max" $port $late]
        }
    }
    close $input
    return $rows
}
write_rows $table {port direction edge check far_end slack} [port_timing_rows $work/model_clocks_${mode}_$name.rpt]

# once more with driven inputs and loaded outputs, as the block
set_input_transition 45 [all_inputs]
set_load 10 [all_outputs]
write_rows [file rootname $table]_driven.tsv {port direction edge check far_end slack} \
    [port_timing_rows $work/model_clocks_${mode}_${name}_driven.rpt]
puts "views: [file tail $models]/${library}_early.lib and _late.lib timed in $mode mode"
