# Well taps in every row segment

# The stock tapcell command leaves rows under 14 um beside macros without
# taps, so the channel rows are tapped here. Every segment gets a tap at
# each end and one every 40 um between, offset by half a pitch in alternate
# rows, so no cell is more than about 20 um from a tap along either well.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set pitch [expr { round(40.0 * [$block getDefUnits]) }]

set count 0
set segments 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set left [$box xMin]
  set right [expr { [$box xMax] - $tap_width }]
  if { $right < $left } {
    continue
  }
  set places [list $left $right]
  set shift [expr { ([$box yMin] / [$box dy]) % 2 ? $pitch / 2 : 0 }]
  for { set x [expr { $left + $pitch / 2 + $shift }] } { $x < $right - $pitch / 4 } { incr x $pitch } {
    lappend places [expr { $left + (($x - $left) / $site_width) * $site_width }]
  }
  foreach x [lsort -integer -unique $places] {
    set tap [odb::dbInst_create $block $tap_master "TAP_$count"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr count
  }
  incr segments
}
puts "Placed $count tap cells in $segments row segments"
