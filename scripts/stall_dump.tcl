# Boxes around the stall counter ECO for a close-up: LAYOUT_DB in, LAYOUT_BOXES out
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc is_new {inst} {
  set name [$inst getName]
  return [expr {[string match stall_* $name] || [string match u_top_registers.u_stall_counter.* $name]}]
}

# Window
# The buffer at the adc_valid port lies far south of the rest, so it stays
# out of the window.
set window {}
foreach inst [$block getInsts] {
  if {![is_new $inst] || [$inst getName] eq "stall_adc_valid_buffer"} {
    continue
  }
  set box [$inst getBBox]
  if {$window eq ""} {
    set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $window x0 y0 x1 y1
    set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$window eq ""} {
  error "no cell of the stall counter ECO in $::env(LAYOUT_DB)"
}
set margin [expr {5 * [$block getDefUnits]}]
set die [$block getDieArea]
lassign $window x0 y0 x1 y1
set x0 [expr {max([$die xMin], $x0 - $margin)}]
set y0 [expr {max([$die yMin], $y0 - $margin)}]
set x1 [expr {min([$die xMax], $x1 + $margin)}]
set y1 [expr {min([$die yMax], $y1 + $margin)}]

set out [open $::env(LAYOUT_BOXES) w]
puts $out "die $x0 $y0 $x1 $y1"
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
    continue
  }
  puts $out "row [expr {max($x0, [$box xMin])}] [$box yMin] [expr {min($x1, [$box xMax])}] [$box yMax]"
}

# New cells, the top registers, taps and the rest
set counts [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[is_new $inst]} {
    set kind stall
  } elseif {[string match u_top_registers.* [$inst getName]]} {
    set kind u_top_registers
  } elseif {[string match TAP* $master]} {
    set kind tap
  } elseif {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  } else {
    set kind cell
  }
  dict incr counts $kind
  puts $out "inst $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "window [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] um: $counts"
