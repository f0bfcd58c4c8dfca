# Band tile timing repair on global routing parasitics

# The stock stage repairs setup and hold in one call, which leaves no point
# to take the scan hop buffers out between them, so the repair is here and
# SKIP_INCREMENTAL_REPAIR is set.
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

estimate_parasitics -global_routing
tile_timing_report "global route"

# Slew and capacitance
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup, then hold
estimate_parasitics -global_routing
set ::env(SETUP_SLACK_MARGIN) $::env(TILE_GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TILE_GRT_HOLD_MARGIN)
repair_timing_helper -setup
scan_unbuffer_hops
estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
tile_timing_report "repaired"
check_placement -verbose
global_connect
write_guides $::env(RESULTS_DIR)/route.guide
