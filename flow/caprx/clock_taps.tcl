# Register taps of the top's clock, before the tree builder runs

set block [ord::get_db_block]
set units [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]

# Tile clock pins off the net, and the array's edges
set column_edges {}
set row_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "caprx_tile" } {
    continue
  }
  [$inst findITerm clk] disconnect
  set box [$inst getBBox]
  lappend column_edges [list [$box xMin] [$box xMax]]
  lappend row_edges [list [$box yMin] [$box yMax]]
}
set column_edges [lsort -unique -integer -index 0 $column_edges]
set row_edges [lsort -unique -integer -index 0 $row_edges]
if { [llength $column_edges] != 4 || [llength $row_edges] != 3 } {
  error "expected a tile array of four columns and three rows"
}

# Segment of a point
# Horizontal strips and channels (below, between and above the tile rows)
# are cut into four at the middle of the vertical channels. Vertical strips
# and channels are cut into three at the middle of the band channels.
proc gap_index { value edges } {
  set index 0
  foreach edge $edges {
    if { $value < [lindex $edge 0] } {
      return $index
    }
    incr index
  }
  return $index
}
proc inside_span { value edges } {
  foreach edge $edges {
    if { $value >= [lindex $edge 0] && $value <= [lindex $edge 1] } {
      return 1
    }
  }
  return 0
}
proc middle_cut { value edges } {
  set index 0
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    if { $value < ([lindex $low 1] + [lindex $high 0]) / 2 } {
      return $index
    }
    incr index
  }
  return $index
}

set segments {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set kind [expr { [string match ICG* [[$inst getMaster] getName]] ? "gate" : "register" }]
  if { ![inside_span $y $row_edges] } {
    set name "row[gap_index $y $row_edges]_[middle_cut $x $column_edges]"
  } else {
    set name "column[gap_index $x $column_edges]_[middle_cut $y $row_edges]"
  }
  dict lappend segments "${name}_$kind" $iterm
}

# Taps
# A tap is placed at the centre of its sinks and driven from clk until the
# distribution is built. Segments of clock gates get taps of their own, since
# their registers come a gate and a tree later.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_nets {}
dict for {name iterms} $segments {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_tap_$name]
  set x [expr { $sum_x / [llength $iterms] - [[$tap getMaster] getWidth] / 2 }]
  set y [expr { $sum_y / [llength $iterms] }]
  $tap setLocation [expr { $x - $x % $site_width }] [expr { $y - $y % $row_height }]
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_tap_$name]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$tap findITerm A] connect $clock_net
  lappend tap_nets clk_tap_$name
  puts [format "clock tap %s: %d sinks" $name [llength $iterms]]
}
detailed_placement

# The builder's nets: the taps, the clock gates' outputs and ring_clk
set gated_nets {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [concat $tap_nets $gated_nets $ring_net] " "]}"
puts "clock taps: [llength $tap_nets] taps, [llength $gated_nets] clock gates"
