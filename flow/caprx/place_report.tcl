# Placed top level: timing at both corners, utilization and regions

define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC_FILE)
source $::env(TOP_SET_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set failures 0

# Timing
# Hold is from ideal clocks, before the tree, and only a guide.
set setup_wns [worst_slack -corner slow -max]
set setup_tns [total_negative_slack -corner slow -max]
set hold_wns [worst_slack -corner fast -min]
puts [format "setup wns at slow: %.1f ps" $setup_wns]
puts [format "tns at slow: %.1f ps" $setup_tns]
puts [format "hold wns at fast, ideal clocks: %.1f ps" $hold_wns]
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells and utilization of the rows
set cell_area 0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    continue
  }
  if { [$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED" } {
    puts "FAIL: [$inst getName] is not placed"
    incr failures
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  if { [$master getType] == "CORE_WELLTAP" } {
    incr taps
  } else {
    incr cells
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
}
set units [$block getDefUnits]
puts [format "cells: %d standard cells and %d taps, %.0f um2" $cells $taps [expr { $cell_area / $units / $units }]]
puts [format "utilization of the rows: %.1f%% of %.0f um2" [expr { 100 * $cell_area / $row_area }] [expr { $row_area / $units / $units }]]

# Region members
# Legalization may move a member by a few sites; more means a lost region.
source [file join $::env(TOP_FLOW_DIR) regions.tcl]
set outside [regions_outside]
set farthest [tcl::mathfunc::max 0 {*}[lmap entry $outside { lindex $entry 1 }]]
puts [format "regions: %d members outside their region, by %.2f um at most" [llength $outside] $farthest]
foreach entry $outside {
  lassign $entry name distance
  if { $distance > 2.0 } {
    puts [format "FAIL: %s lies %.2f um outside its region" $name $distance]
    incr failures
  }
}

if { $failures > 0 } {
  error "$failures failures"
}
