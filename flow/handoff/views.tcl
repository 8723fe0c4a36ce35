# The views are timed from the functional constraints, with the scan controls
# held low and without the ports' driving cell, which a timing model would
# otherwise count into every arc from an input.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
read_spef $results/6_final.spef

unset -nocomplain ::env(SCE_SCAN_FREE)
set ::clock_tree_built 1
set source [open $::env(SCE_FUNC_SDC)]
set constraints [open $results/sce_view.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints
read_sdc $results/sce_view.sdc
set_propagated_clock [all_clocks]

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sce_$corner $results/sce_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/sce.lef
}
puts "views: sce_$corner.lib written"
