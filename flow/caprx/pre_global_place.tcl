# Port buffers and held region members ahead of global placement

# The stock timing-driven step removes every buffer before placement, port
# buffers too, so the synthesis buffers are removed here, ahead of them.
set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
buffer_ports -inputs -outputs

# DAC bus input buffers in the west strip, in bit order
set block [ord::get_db_block]
set buffers {}
foreach bterm [$block getBTerms] {
  if { ![string match dac_in_* [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    lappend buffers [list [$bterm getName] [$iterm getInst]]
  }
}
set members [lmap pair [lsort -dictionary -index 0 $buffers] { lindex $pair 1 }]

set array_llx [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "caprx_tile" } {
    set array_llx [expr { min($array_llx, [[$inst getBBox] xMin]) }]
  }
}
set core [$block getCoreArea]

source [file join [file dirname [info script]] regions.tcl]
spread_in_region dac_input $members \
  [list [$core xMin] [$core yMin] [expr { $array_llx - [$block getDefUnits] }] [$core yMax]]
hold_regions
