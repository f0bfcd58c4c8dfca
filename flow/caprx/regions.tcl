# Placement regions of the top level

# We create no placer regions, because the global placer diverges on a small
# one (GPL-0302, GPL-0304) and the detailed placer treats a region as a fence.
# Instead each region's members are spread over their box and held FIRM through
# global placement only, and the box stays on the block as the property
# "caprx_region NAME" for the checks.

# Spread the instances in order over the box, filling along its long side so
# that neighbours in the list stay neighbours on silicon.
proc spread_in_region { name members box } {
  set block [ord::get_db_block]
  if { [llength $members] == 0 } {
    error "region $name has no members"
  }
  lassign $box llx lly urx ury
  set width [expr { $urx - $llx }]
  set height [expr { $ury - $lly }]
  set count [llength $members]
  set rows [expr { max(1, int(ceil(sqrt(double($count) * $height / $width)))) }]
  set columns [expr { int(ceil(double($count) / $rows)) }]
  set rows [expr { int(ceil(double($count) / $columns)) }]

  set index 0
  foreach inst $members {
    if { $width >= $height } {
      set column [expr { $index / $rows }]
      set row [expr { $index % $rows }]
    } else {
      set row [expr { $index / $columns }]
      set column [expr { $index % $columns }]
    }
    set master [$inst getMaster]
    set x [expr { $llx + round(($column + 0.5) * $width / $columns) - [$master getWidth] / 2 }]
    set y [expr { $lly + round(($row + 0.5) * $height / $rows) - [$master getHeight] / 2 }]
    $inst setLocation [expr { max($llx, min($x, $urx - [$master getWidth])) }] \
      [expr { max($lly, min($y, $ury - [$master getHeight])) }]
    $inst setPlacementStatus PLACED
    odb::dbStringProperty_create $inst caprx_region $name
    incr index
  }
  odb::dbStringProperty_create $block "caprx_region $name" $box
  puts "Region $name: $count instances in [lmap value $box { ord::dbu_to_microns $value }] um"
}

# Instances whose names (without escapes) match one of the patterns, in
# dictionary order
proc instances_matching { patterns } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend found [list $name $inst]
        break
      }
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Hold every spread member in place
proc hold_regions { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [odb::dbStringProperty_find $inst caprx_region] != "NULL" } {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "Holding $count region members"
}

# Release the held members for legalization
proc release_regions { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [odb::dbStringProperty_find $inst caprx_region] != "NULL" } {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  puts "Released $count region members"
}

# Members that lie outside their region, each with its distance in um.
# Legalization may shift a member by a few sites, into the rows of a
# crossing channel.
proc regions_outside { } {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set outside {}
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst caprx_region]
    if { $property == "NULL" } {
      continue
    }
    lassign [[odb::dbStringProperty_find $block "caprx_region [$property getValue]"] getValue] llx lly urx ury
    set box [$inst getBBox]
    set dx [expr { max(0, $llx - [$box xMin], [$box xMax] - $urx) }]
    set dy [expr { max(0, $lly - [$box yMin], [$box yMax] - $ury) }]
    if { $dx > 0 || $dy > 0 } {
      lappend outside [list [$inst getName] [expr { double(max($dx, $dy)) / $units }]]
    }
  }
  return $outside
}
