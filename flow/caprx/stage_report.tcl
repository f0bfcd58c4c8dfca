# Timing of one stage in one mode at both corners, and the clock latencies

define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_DB)
source $::env(TOP_SET_RC)

set mode $::env(TOP_MODE)
set stage $::env(TOP_STAGE)
set failures 0

# Parasitics
# The mode's SDC counts its port budgets from the mean clock arrival, so it
# is read once the parasitics are there. Before the final extraction, a
# first read names the clock nets for the estimate.
switch $stage {
  cts {
    read_sdc $::env(TOP_MODE_SDC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    read_sdc $::env(TOP_MODE_SDC)
    if { ![grt::have_routes] } {
      error "the database holds no global route"
    }
    estimate_parasitics -global_routing
  }
  final {
    read_spef -corner slow $::env(TOP_SPEF)
    read_spef -corner fast $::env(TOP_SPEF)
  }
  default {
    error "unknown stage $stage"
  }
}
set ::clock_tree_built 1
read_sdc $::env(TOP_MODE_SDC)
set_propagated_clock [all_clocks]

# Slack
foreach corner {slow fast} {
  puts [format "mode %s corner %s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" \
    $mode $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

if { $mode != "func" } {
  exit
}

# Clock latencies
# The tile's registers see its clock pin's arrival plus the insertion delay
# from its Liberty view.
source [file join [file dirname [info script]] liberty_insertion.tcl]

set time_unit [sta::time_sta_ui 1e-12]
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "caprx_tile" } {
    lappend tiles [$inst getName]
  }
}

set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set summary {}
foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} [dict get $registers $clock] {
      lappend values [expr { [dict get $corners $corner] * 1e12 }]
    }
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set summary $clock $corner [list $low $mean $high]
    puts [format "latency %s at %s, %d top registers: %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $clock $corner [llength $values] $low $high $mean [expr { $high - $low }]]
  }
}

foreach corner {slow fast} {
  set insertion [expr { [liberty_insertion [file join $::env(TOP_TILE_VIEWS) caprx_tile_$corner.lib]] * $time_unit }]
  set effective {}
  foreach name $tiles {
    set pin [get_pins "$name/clk"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set at_pin [expr { [dict get $arrivals clk $corner] * 1e12 }]
    lappend effective [expr { $at_pin + $insertion }]
    puts [format "latency clk at %s, %s/clk: %.1f ps at the pin, %.1f ps with the tile's insertion" \
      $corner [string map {\\ {}} $name] $at_pin [expr { $at_pin + $insertion }]]
  }
  lassign [dict get $summary clk $corner] low mean high
  set tile_low [tcl::mathfunc::min {*}$effective]
  set tile_high [tcl::mathfunc::max {*}$effective]
  set tile_mean [expr { [tcl::mathop::+ {*}$effective] / [llength $effective] }]
  set all_low [expr { min($low, $tile_low) }]
  set all_high [expr { max($high, $tile_high) }]
  puts [format "spread clk at %s: tile insertion %.1f ps; tile registers %.1f to %.1f ps (mean %.1f), top registers %.1f to %.1f ps (mean %.1f); tile pins apart by %.1f ps, tile mean minus top mean %.1f ps, whole spread %.1f ps" \
    $corner $insertion $tile_low $tile_high $tile_mean $low $high $mean \
    [expr { $tile_high - $tile_low }] [expr { $tile_mean - $mean }] [expr { $all_high - $all_low }]]
}
report_clock_latency -clocks clk -include_internal_latency
