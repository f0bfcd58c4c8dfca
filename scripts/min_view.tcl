# Earliest and latest clock-to-output of the tile's outputs, for its min view
#
# Runs beside do-generate_abstract with the same clock settings as
# write_timing_model.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

source [file join [file dirname [info script]] output_arrivals.tcl]
