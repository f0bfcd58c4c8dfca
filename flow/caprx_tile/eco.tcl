# Band tile setup ECO on the routed database: threshold swaps only
#
# LVT and SLVT cells share footprints and pins, so a swap leaves every wire in
# place.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] timing_report.tcl]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
tile_timing_report "routed"

# Logic cells of the failing paths go from LVT to SLVT, worst paths first,
# until every path has the margin or no cell is left to swap.
set margin $::env(TILE_ECO_SETUP_MARGIN)
set swapped 0
for {set round 1} {$round <= 40} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $ends]} {
    break
  }
  set cells {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[get_property $pin direction] ne "output" || $cell eq ""} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master] || ![string match *_ASAP7_75t_L $master]} {
        continue
      }
      dict set cells [get_full_name $cell] [string range $master 0 end-1]SL
    }
  }
  if {![dict size $cells]} {
    break
  }
  dict for {name faster} $cells {
    replace_cell [get_cells $name] $faster
    incr swapped
  }
  puts [format "eco round %d: %d cells to SLVT, worst slack before %.1f ps" $round [dict size $cells] \
    [get_property [lindex $ends 0] slack]]
}
utl::info FLW 910 "eco: $swapped cells swapped to SLVT"
tile_timing_report "after eco"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
