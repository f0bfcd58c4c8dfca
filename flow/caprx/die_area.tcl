# Die, core and tile array from the tile outline

set tile [[ord::get_db] findMaster caprx_tile]
if { $tile == "NULL" } {
  error "caprx_tile has no LEF view"
}

# Work in nm. The array origin and pitches are rounded up to the placement
# grid (0.432 um across, a multiple of the site and of the M5 pitch, and two
# rows of 0.27 um up), so every channel and strip is at least its nominal
# width and the tiles' M5 pins stand on the top's M5 tracks.
proc nm { microns } {
  return [expr { round($microns * 1000) }]
}
proc round_up { value grid } {
  return [expr { (($value + $grid - 1) / $grid) * $grid }]
}
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
set array_x [round_up [nm $::env(STRIP_WEST)] 432]
set array_y [round_up [nm $::env(STRIP_SOUTH)] 540]
set column_pitch [round_up [expr { $tile_width + [nm $::env(TILE_CHANNEL)] }] 432]
set row_pitch [round_up [expr { $tile_height + [nm $::env(TILE_CHANNEL)] }] 540]
set die_width [round_up [expr { $array_x + 3 * $column_pitch + $tile_width + [nm $::env(STRIP_EAST)] }] 108]
set die_height [round_up [expr { $array_y + 2 * $row_pitch + $tile_height + [nm $::env(STRIP_NORTH)] }] 540]
set ::env(TILE_ARRAY) [list $array_x $array_y $column_pitch $row_pitch]

# The core margin keeps standard cells off the pins at the die edge.
set margin 1080
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { $die_width / 1000.0 }] [expr { $die_height / 1000.0 }]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr { $margin / 1000.0 }] [expr { $margin / 1000.0 }] \
  [expr { ($die_width - $margin) / 1000.0 }] [expr { ($die_height - $margin) / 1000.0 }]]
puts "Tile [expr { $tile_width / 1000.0 }] x [expr { $tile_height / 1000.0 }] um, die $::env(DIE_AREA), tile array (nm) $::env(TILE_ARRAY)"
