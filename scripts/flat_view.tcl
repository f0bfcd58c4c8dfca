# The block's Liberty view at one corner, from flat timing of both levels
#
# The model is written with every tile's own netlist and SPEF under the top's,
# because a view built on the tile's Liberty view put scan_in hold up to 12.8 ps
# early at SS (liberty-views-1). The earliest clock-to-output of each output then
# goes to a table for the min view.

set ::env(MEASURE_MODE) view
source [file join [file dirname [info script]] measure_flat_load.tcl]
set_clock_latency -source 0 [all_clocks]

set started [clock milliseconds]
must "write_timing_model failed" {
  write_timing_model -library_name caprx -cell_name caprx $::env(FLAT_VIEW_LIB)
}
puts [format "flat view: %s written in %.0f s" [file tail $::env(FLAT_VIEW_LIB)] [expr {([clock milliseconds] - $started) / 1000.0}]]

source [file join [file dirname [info script]] output_arrivals.tcl]
