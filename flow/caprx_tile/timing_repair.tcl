# Band tile timing repair on the global placement, ahead of legalization

source [file join [file dirname [info script]] .. common scan.tcl]

# The stock place stage runs no repair_timing, and it drops the ORFS margins
# from its environment, so the margins come under names of our own.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100 -verbose
scan_unbuffer_hops
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -verbose

puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Supply pins of the port, repair and hold buffers
global_connect
