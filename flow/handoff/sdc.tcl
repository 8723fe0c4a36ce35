# Each mode's constraints as the routed block reads them, written out with
# every figure evaluated, so that they stand without the sign-off helper.
# All three corners are loaded, so the reference register of each port budget
# is the one nearest the clock's mean arrival at every corner.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(SCE_HANDOFF_MODE)
set out $::env(SCE_HANDOFF_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

unset -nocomplain ::env(SCE_SCAN_FREE)
set ::clock_tree_built 1
set source [dict get [list func $::env(SCE_FUNC_SDC) shift $::env(SCE_SHIFT_SDC)] $mode]
read_sdc $source
write_sdc -no_timestamp -digits 4 $out/work/sce_$mode.sdc

# header with the source and the mean clock arrivals that the reference pins stand for
set sdc [open $out/sce_$mode.sdc w]
puts $sdc "# $mode mode of the routed block sce, written from [file tail $source] by write_sdc"
puts $sdc "# times in ps, loads in fF"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner $::env(CORNERS) {
        puts $sdc [format "# %s mean register arrival at %s: %.1f ps" $clock \
            [dict get {slow SS typical TT fast FF} $corner] [mean_clock_arrival $clock $corner]]
    }
}
# Each corner's Liberty repeats the macros' derates, which are written once.
set written [open $out/work/sce_$mode.sdc]
set seen {}
foreach line [split [string trimright [read $written] \n] \n] {
    if {[string match set_timing_derate* $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    puts $sdc $line
}
close $written
close $sdc
puts "views: sce_$mode.sdc written"
