# Timing repair on the global placement, ahead of legalization

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# The stock place stage repairs no timing and lacks the ORFS slack margins, so
# we pass TOP_SETUP_MARGIN. Hold waits for the clock tree, because with ideal
# clocks the tile's outputs look early by the tile's insertion delay.
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100

puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Supply pins of the new buffers
global_connect
