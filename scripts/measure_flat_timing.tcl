# Flat setup and hold of the top and its twelve tiles, one mode and corner a session

source [file join [file dirname [info script]] measure_flat_load.tcl]

proc slack_text { value } {
  return [format "%.1f ps" $value]
}

# Whole design
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if { ![string is double -strict $value] || abs($value) > 1e9 } {
    puts "FAIL: the timer gave no slack ($value), so nothing was timed"
    exit 1
  }
}
puts "setup wns $mode_name $corner_name: [slack_text $setup_wns]"
puts "setup tns $mode_name $corner_name: [slack_text $setup_tns]"
puts "hold wns $mode_name $corner_name: [slack_text $hold_wns]"
puts "hold tns $mode_name $corner_name: [slack_text $hold_tns]"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Paths across the tile boundary
# The tile's clock pin carries only the tree, so it is left out.
set boundary {}
foreach tile $tiles {
  set pins [[sta::find_instance $tile] pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [sta::get_name $pin] ne "clk" } {
      lappend boundary $pin
    }
  }
  $pins finish
}
foreach side {max min} word {setup hold} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
  if { [llength $ends] == 0 } {
    puts "FAIL: no $word path crosses a tile boundary"
    exit 1
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
  puts "boundary $word wns $mode_name $corner_name: [slack_text $worst]"
  report_checks -path_delay $side -through $boundary -group_path_count 10 -format end
  report_checks -path_delay $side -through $boundary -fields {slew cap fanout} -digits 1
}

# Register to register
# The SDC's port budgets count from the mean arrival over every register of
# the flat design, mostly tile registers, while the top's sign-off counts only
# its own. Port paths can then differ from the top's run, so the slack
# between registers alone is given as well.
set registers [all_registers]
foreach side {max min} word {setup hold} {
  set ends [find_timing_paths -path_delay $side -from $registers -to $registers -group_path_count 1]
  if { [llength $ends] == 0 } {
    puts "FAIL: no $word path runs between registers"
    exit 1
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
  puts "register $word wns $mode_name $corner_name: [slack_text $worst]"
}

# Verdict
set seconds [expr { ([clock milliseconds] - $started) / 1000.0 }]
puts [format "run time %s %s: %.0f s, peak memory %.1f GB" $mode_name $corner_name $seconds [peak_memory_gb]]
set missed {}
foreach {word value} [list setup $setup_wns hold $hold_wns] {
  if { $value < 0 } {
    lappend missed "$word [slack_text $value]"
  }
}
if { [llength $missed] } {
  puts "FAIL: flat timing $mode_name $corner_name misses 0 slack: [join $missed {, }]"
  exit 1
}
puts "PASS: flat timing $mode_name $corner_name, setup [slack_text $setup_wns], hold [slack_text $hold_wns]"
