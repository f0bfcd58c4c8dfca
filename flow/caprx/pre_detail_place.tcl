# Timing repair on the global placement, ahead of legalization

# The stock place stage repairs no timing, and its environment lacks the
# ORFS slack margins, so the margin comes under a name of our own. Hold is
# left to the clock tree: with ideal clocks the timer moves the tile's
# outputs ahead of the clock edge by the tile's insertion delay, so hold
# at the tile pins means nothing before the tree is built.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100

puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Supply pins of the new buffers
global_connect
