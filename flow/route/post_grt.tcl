# Repair at global route on the corrected estimate (route/estimate.tcl).
# SKIP_INCREMENTAL_REPAIR leaves out the stock repair, which would use the
# estimate with the whole pin tie; this hook repeats its steps in its order
# on the corrected one: electrical repair, legalization and rerouting of the
# moved nets, setup and hold repair, legalization and rerouting again, and
# the antenna repair, which the stock step has already run on the unrepaired
# block. Hooks are sourced inside a procedure, so names are global.
source $::env(SCE_FLOW_DIR)/route/estimate.tcl
set ::sce_estimate_dir $::env(OBJECTS_DIR)/grt_estimate

# The setup and hold margins at global route are the stage's own, derived
# from the corrected estimate against extraction (Sokolovite-SCE flow set-up,
# Stage margins).
set ::env(SETUP_SLACK_MARGIN) $::env(SCE_GRT_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(SCE_GRT_HOLD_SLACK_MARGIN)

sce_global_route_estimate $::sce_estimate_dir
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

puts "Repair setup and hold violations..."
sce_global_route_estimate $::sce_estimate_dir
repair_timing_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

if {!$::env(SKIP_ANTENNA_REPAIR) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
    puts "Repair antennas after the repair..."
    repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
    check_placement -verbose
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

sce_global_route_estimate $::sce_estimate_dir
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
write_guides $::env(RESULTS_DIR)/route.guide
