# The constraints are read afresh without the flow's SCE_SCAN_FREE, so the
# placed timing is the functional mode as sign-off reads it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
unset -nocomplain ::env(SCE_SCAN_FREE)
read_sdc $::env(SCE_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set summary [open $reports/3_place_summary.rpt w]

# timing
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/3_place_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/3_place_hold.rpt
report_tns > $reports/3_place_tns.rpt
report_wns > $reports/3_place_wns.rpt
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
puts [exec cat $reports/3_place_summary.rpt]
