# Band tile slack by corner, printed after each repair of the clock and route stages

proc tile_timing_report {label} {
  puts "Timing $label"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    puts [format "slack %-12s %-4s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps" $label $corner $setup $tns $hold]
  }
}
