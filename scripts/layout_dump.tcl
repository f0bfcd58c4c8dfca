# Boxes of a placed database for a picture: LAYOUT_DB in, LAYOUT_BOXES out
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Kind of each cell: block, tap, or the unit its name starts with
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind block
  } elseif {[string match TAP* [$master getName]]} {
    set kind tap
  } elseif {[regexp {^(u_dac_stage[12]|u_ring_node|u_bridge_ring|u_bridge_clk|g_lane|g_monitor|u_output_pack|u_filter|u_equalizer|u_taps|u_slicer|u_config|u_reference)} $name unit]} {
    set kind $unit
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "inst $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
