# SLVT share of one level's standard cells

foreach name {MEASURE_LEVEL MEASURE_DB MEASURE_SLVT_PCT} {
  if { ![info exists ::env($name)] } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set level $::env(MEASURE_LEVEL)
set limit $::env(MEASURE_SLVT_PCT)
if { ![file readable $::env(MEASURE_DB)] } {
  puts "FAIL: database $::env(MEASURE_DB) is missing"
  exit 1
}
if { [catch { read_db $::env(MEASURE_DB) } message] } {
  puts "FAIL: database $::env(MEASURE_DB) does not read: [lindex [split $message \n] 0]"
  exit 1
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "FAIL: $::env(MEASURE_DB) holds no design"
  exit 1
}
set units [$block getDbUnitsPerMicron]

# Count by kind
# Fill, decap and taps carry no logic and are left out of the share, as are
# hardened blocks.
set count [dict create slvt 0 other 0 tap 0 fill 0 macro 0]
set area [dict create slvt 0.0 other 0.0]
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if { $type eq "BLOCK" } {
    set kind macro
  } elseif { $type eq "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    set kind tap
  } elseif { $type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name] } {
    set kind fill
  } elseif { [string match *_SL $name] } {
    set kind slvt
  } else {
    set kind other
  }
  dict incr count $kind
  if { $kind in {slvt other} } {
    dict set area $kind [expr { [dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $units / $units }]
    if { ![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour] } {
      puts "FAIL: $name is no ASAP7 standard cell, so its threshold flavour is not known"
      exit 1
    }
    dict incr flavours $flavour
  }
}

set cells [expr { [dict get $count slvt] + [dict get $count other] }]
if { $cells == 0 } {
  puts "FAIL: $level has no standard cells"
  exit 1
}
set share [expr { 100.0 * [dict get $count slvt] / $cells }]
set area_share [expr { 100.0 * [dict get $area slvt] / ([dict get $area slvt] + [dict get $area other]) }]
puts "cells $level: $cells standard cells by flavour $flavours; left out [dict get $count tap] taps,\
  [dict get $count fill] fill and decap cells and [dict get $count macro] macros"
puts [format "slvt %s: %d of %d cells, %.1f%% (%.1f%% of the cell area)" $level [dict get $count slvt] $cells $share $area_share]
if { $share > $limit } {
  puts [format "FAIL: SLVT share of %s is %.1f%%, over %s%%" $level $share $limit]
  exit 1
}
puts [format "PASS: SLVT share of %s %.1f%%, at most %s%%" $level $share $limit]
