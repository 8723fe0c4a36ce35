# The constraints are read afresh without the flow's SCE_SCAN_FREE, so each
# stage is timed in the functional mode as sign-off reads it. Before the tree
# the clocks are ideal, and the routed block is timed on the extracted SPEF.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(SCE_REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
unset -nocomplain ::env(SCE_SCAN_FREE)
set ::clock_tree_built [expr {$stage ne "3_place"}]
source $::env(LAYER_PARASITICS_FILE)
switch $stage {
    3_place - 4_cts {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    5_1_grt {
        estimate_parasitics -global_routing
    }
    6_final {
        if {[env_var_exists_and_non_empty CORNERS]} {
            foreach corner $::env(CORNERS) {
                read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
            }
        } else {
            read_spef $::env(RESULTS_DIR)/6_final.spef
        }
    }
}
read_sdc $::env(SCE_FUNC_SDC)

set reports $::env(REPORTS_DIR)
set summary [open $reports/${stage}_summary.rpt w]

# timing
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $reports/${stage}_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $reports/${stage}_hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/${stage}_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/${stage}_hold.rpt
report_tns > $reports/${stage}_tns.rpt
report_wns > $reports/${stage}_wns.rpt
if {$::clock_tree_built} {
    report_clock_skew > $reports/${stage}_skew.rpt
    report_clock_min_period > $reports/${stage}_period.rpt
}
if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
        puts $summary "corner $corner: setup wns [format %.1f [sta::worst_slack -max -corner $corner]] ps, hold wns [format %.1f [sta::worst_slack -min -corner $corner]] ps"
    }
}
puts $summary "setup wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
puts $summary "hold wns [format %.1f [sta::worst_slack -min]] ps, tns [format %.1f [sta::total_negative_slack -min]] ps"
puts $summary "20 worst setup paths:"
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
foreach path [lrange $paths 0 19] {
    puts $summary [format "  %7.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# size
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
    dict incr flavours $flavour
}
puts $summary [format "core %.1f um2, standard cells %d (%.1f um2), macros %.1f um2, utilization %.1f%%" \
    $core_area $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
    puts $summary [format "flavour %s: %d cells (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat $reports/${stage}_summary.rpt]
