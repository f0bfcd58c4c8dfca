# Placement blockage over every tile and its halo

# Made after the macro placement step, which counts a blockage over a fixed
# macro as lost area a second time and then finds no room for the cells.
set block [ord::get_db_block]
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * [$block getDefUnits]) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * [$block getDefUnits]) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "caprx_tile" } {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]
}
