# Tile array, channel rows, placement regions and pins of the top level

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDefUnits]) }]
}

# Scan flops
# Swapped before anything is placed, since the swap makes new instances.
source [file join [file dirname [info script]] .. common scan.tcl]
scan_swap_flops scan_en

# Tile array
# Lane L is column L from the west and band b is row b from the south, as
# the tile's place in the generate array (g_lane[L].g_band[b]) says.
# The origin and pitches come from the die step, in nm.
lassign [lmap value $::env(TILE_ARRAY) { expr { $value * $units / 1000 } }] array_x array_y column_pitch row_pitch

set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "caprx_tile" } {
    continue
  }
  if { ![regexp {g_lane\[(\d+)\]\.g_band\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> lane band] } {
    error "no lane and band in [$inst getName]"
  }
  $inst setOrient R0
  $inst setLocation [expr { $array_x + $lane * $column_pitch }] [expr { $array_y + $band * $row_pitch }]
  $inst setPlacementStatus FIRM
  dict set tiles $lane $band $inst
}
if { [dict size $tiles] != 4 || [llength [dict values [dict get $tiles 3]]] != 3 } {
  error "expected twelve caprx_tile instances in four lanes of three bands"
}

proc tile_box { lane band } {
  upvar tiles tiles
  return [[dict get $tiles $lane $band] getBBox]
}
set array_llx [[tile_box 0 0] xMin]
set array_lly [[tile_box 0 0] yMin]
set array_urx [[tile_box 3 2] xMax]
set array_ury [[tile_box 3 2] yMax]
puts "Tile array [ord::dbu_to_microns $array_llx] [ord::dbu_to_microns $array_lly]\
  [ord::dbu_to_microns $array_urx] [ord::dbu_to_microns $array_ury] um"

# Rows only in the channels and strips
set halo_x [dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [dbu $::env(MACRO_ROWS_HALO_Y)]
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Placement regions
# Each region holds the registers that the data flow puts there, and the
# regions do not overlap.
source [file join [file dirname [info script]] regions.tcl]

proc registers_matching { patterns } {
  return [lmap inst [instances_matching $patterns] {
    expr { [[$inst getMaster] isSequential] ? $inst : [continue] }
  }]
}

set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]

# DAC bus stage 1 in the channel between lanes 0 and 1, stage 2 between
# lanes 2 and 3, over the array's height
spread_in_region dac_stage1 [registers_matching {u_dac_stage1.*}] \
  [list [expr { [[tile_box 0 0] xMax] + $halo_x }] $array_lly [expr { [[tile_box 1 0] xMin] - $halo_x }] $array_ury]
spread_in_region dac_stage2 [registers_matching {u_dac_stage2.*}] \
  [list [expr { [[tile_box 2 0] xMax] + $halo_x }] $array_lly [expr { [[tile_box 3 0] xMin] - $halo_x }] $array_ury]

# Ring node and the ring_clk half of the bridge in the east strip, within
# 60 um of the ring pins. The clk half stays free, next to the tiles' read
# data that it selects.
set middle [expr { ($core_lly + $core_ury) / 2 }]
spread_in_region ring [registers_matching {u_ring_node.* u_bridge_ring.*}] \
  [list [expr { $array_urx + $halo_x }] [expr { $middle - [dbu 60] }] $core_urx [expr { $middle + [dbu 60] }]]

# Lane input and pipe_en registers in the south strip under their lane columns
foreach lane {0 1 2 3} {
  spread_in_region lane$lane [registers_matching [list "g_lane\\\[$lane\\\].u_lane_input.*"]] \
    [list [[tile_box $lane 0] xMin] $core_lly [[tile_box $lane 0] xMax] [expr { $array_lly - $halo_y }]]
}

# Decision registers along the north edge over their lane columns, in bit
# order under their pins, with the lane's three MSE monitors below them.
# dec_valid sits over the middle channel, under its pin.
set north_y [expr { $array_ury + $halo_y }]
set pack_y [expr { $core_ury - [dbu 1.08] }]
foreach lane {0 1 2 3} {
  set box [tile_box $lane 2]
  set first [expr { 12 * $lane }]
  set patterns [lmap bit [lsearch -all [lrepeat 12 x] x] { format {u_output_pack.dec_data\[%d\]*} [expr { $first + $bit }] }]
  spread_in_region pack$lane [registers_matching $patterns] [list [$box xMin] $pack_y [$box xMax] $core_ury]
  set patterns [lmap band {0 1 2} { format {g_monitor\[%d\].u_mse_monitor.*} [expr { 3 * $lane + $band }] }]
  spread_in_region mse$lane [registers_matching $patterns] [list [$box xMin] $north_y [$box xMax] $pack_y]
}
spread_in_region pack_valid [registers_matching {u_output_pack.dec_valid*}] \
  [list [expr { [[tile_box 1 2] xMax] + $halo_x }] $north_y [expr { [[tile_box 2 2] xMin] - $halo_x }] $core_ury]

# Pins
# Each interface is spread evenly over its own stretch of one edge, on the
# routing tracks of its layer.
set ::pin_tracks {M4 {12 48} M5 {12 48} M6 {16 64}}

proc place_side { names edge layer from to } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set length [dbu 0.4]
  lassign [dict get $::pin_tracks $layer] offset pitch
  set step [expr { double($to - $from) / [llength $names] }]
  set index 0
  foreach name $names {
    set along [expr { $from + ($index + 0.5) * $step }]
    set along [expr { $offset + round(($along - $offset) / $pitch) * $pitch }]
    switch $edge {
      south {
        set location [list $along [expr { [$die yMin] + $length / 2 }]]
        set size [list $width $length]
      }
      north {
        set location [list $along [expr { [$die yMax] - $length / 2 }]]
        set size [list $width $length]
      }
      west {
        set location [list [expr { [$die xMin] + $length / 2 }] $along]
        set size [list $length $width]
      }
      east {
        set location [list [expr { [$die xMax] - $length / 2 }] $along]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $name -layer $layer \
      -location [lmap value $location { ord::dbu_to_microns $value }] \
      -pin_size [lmap value $size { ord::dbu_to_microns $value }]
    incr index
  }
}

proc bits { name first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Samples and tile chains under their lane columns, decisions above them
foreach lane {0 1 2 3} {
  set box [tile_box $lane 0]
  set south_pins [concat \
    [bits scan_in [expr { 4 * $lane }] [expr { 4 * $lane + 1 }]] \
    [bits adc_data [expr { 48 * $lane }] [expr { 48 * $lane + 47 }]] \
    [bits scan_in [expr { 4 * $lane + 2 }] [expr { 4 * $lane + 3 }]] \
    [bits scan_out [expr { 4 * $lane }] [expr { 4 * $lane + 3 }]]]
  place_side $south_pins south M5 [$box xMin] [$box xMax]
  place_side [bits dec_data [expr { 12 * $lane }] [expr { 12 * $lane + 11 }]] north M5 [$box xMin] [$box xMax]
}

# Clock, reset, valid and the top's own chains in the middle of the south edge
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set middle_pins [list scan_in\[16\] scan_in\[17\] scan_en rst_n clk adc_valid scan_out\[16\] scan_out\[17\]]
place_side $middle_pins south M5 [expr { $middle - [dbu 4.8] }] [expr { $middle + [dbu 4.8] }]
place_side [list dec_valid] north M5 [expr { $middle - [dbu 1] }] [expr { $middle + [dbu 1] }]

# The ring chain at the south end of the east strip
place_side [list scan_in\[18\] scan_out\[18\]] south M5 [expr { $array_urx + $halo_x }] [$die xMax]

# DAC bus straight across the die, bit k at the same height on both edges
set dac_in [concat [bits dac_in_data 0 255] dac_in_valid]
set dac_out [concat [bits dac_out_data 0 255] dac_out_valid]
place_side $dac_in west M6 $core_lly $core_ury
place_side $dac_out east M6 $core_lly $core_ury

# Register ring, its clock and reset in the middle of the east edge
set ring_pins [concat ring_clk ring_rst_n ring_in_frame [bits ring_in_data 0 7] ring_out_frame [bits ring_out_data 0 7]]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
place_side $ring_pins east M4 [expr { $middle - [dbu 10] }] [expr { $middle + [dbu 10] }]

# Every port must now have its place
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    error "port [$bterm getName] has no pin"
  }
}
