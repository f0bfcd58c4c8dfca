# Outline, utilization, channels and routing layers of one level

foreach name {MEASURE_LEVEL MEASURE_DB MEASURE_LAYER MEASURE_SUPPLY_LAYER} {
  if { ![info exists ::env($name)] } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set level $::env(MEASURE_LEVEL)
set failures 0

proc check { condition message } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc open_block { path } {
  if { ![file readable $path] } {
    puts "FAIL: database $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] } {
    puts "FAIL: database $path does not read: [lindex [split $message \n] 0]"
    exit 1
  }
  if { [$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL" } {
    puts "FAIL: $path holds no design"
    exit 1
  }
  return [[$db getChip] getBlock]
}

proc um { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

proc um2 { block box } {
  return [expr { [um $block [expr { [$box xMax] - [$box xMin] }]] * [um $block [expr { [$box yMax] - [$box yMin] }]] }]
}

# Fill, decap and taps carry no logic.
proc cell_kind { master } {
  set type [$master getType]
  set name [$master getName]
  if { $type eq "BLOCK" } {
    return macro
  }
  if { $type eq "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    return tap
  }
  if { $type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name] } {
    return fill
  }
  return logic
}

proc cell_area { block } {
  set area [dict create logic 0.0 tap 0.0 fill 0.0 macro 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict set area $kind [expr { [dict get $area $kind] + [um $block [$master getWidth]] * [um $block [$master getHeight]] }]
  }
  return $area
}

set block [open_block $::env(MEASURE_DB)]
set tech [[$block getDb] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set die_width [um $block [$die dx]]
set die_height [um $block [$die dy]]
puts [format "die %s: %.3f x %.3f um, aspect %.2f:1" $level $die_width $die_height [expr { $die_width / $die_height }]]
puts [format "core %s: %.3f x %.3f um from (%.3f, %.3f)" $level [um $block [$core dx]] [um $block [$core dy]] \
  [um $block [$core xMin]] [um $block [$core yMin]]]
check { [$die dx] > 0 && [$core dx] > 0 } "$level has a die and a core"
if { [info exists ::env(MEASURE_ASPECT)] } {
  set aspect [expr { $die_width / $die_height }]
  check { abs($aspect - $::env(MEASURE_ASPECT)) <= 0.1 } \
    [format "aspect %.2f:1, planned %s:1 within 0.1" $aspect $::env(MEASURE_ASPECT)]
}

# Utilization
set area [cell_area $block]
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [cell_kind [$inst getMaster]] eq "macro" } {
    set macro_area [expr { $macro_area + [um2 $block [$inst getBBox]] }]
  }
}
set free [expr { [um2 $block $core] - $macro_area }]
puts [format "cells %s: %.0f um2 of logic, %.0f um2 of taps, %.0f um2 of fill and decap, %.0f um2 of macros" $level \
  [dict get $area logic] [dict get $area tap] [dict get $area fill] $macro_area]
puts [format "utilization %s: %.1f%% (logic over core less macros, %.0f um2), %.1f%% with taps" $level \
  [expr { 100 * [dict get $area logic] / $free }] $free \
  [expr { 100 * ([dict get $area logic] + [dict get $area tap]) / $free }]]

# Utilization at the start
# Cells are counted in the synthesized database and the core in the
# floorplan, because the outline is fixed from the synthesized area
# (Almandine-CAPRX specification, RTL freeze) and the floorplan database
# already holds the larger scan flops.
if { [info exists ::env(MEASURE_START_PCT)] } {
  foreach name {MEASURE_START_DB MEASURE_SYNTH_DB} {
    if { ![info exists ::env($name)] } {
      puts "FAIL: $name is not set"
      exit 1
    }
  }
  set start_block [open_block $::env(MEASURE_START_DB)]
  set synth_block [open_block $::env(MEASURE_SYNTH_DB)]
  set start_core [$start_block getCoreArea]
  set synth_area [dict get [cell_area $synth_block] logic]
  set start_area [cell_area $start_block]
  set start [expr { 100 * $synth_area / [um2 $start_block $start_core] }]
  puts [format "start utilization $level: %.1f%% (%.0f um2 synthesized in %.3f x %.3f um of core); the floorplan's own cells %.1f%%, with taps %.1f%%" \
    $start $synth_area [um $start_block [$start_core dx]] [um $start_block [$start_core dy]] \
    [expr { 100 * [dict get $start_area logic] / [um2 $start_block $start_core] }] \
    [expr { 100 * ([dict get $start_area logic] + [dict get $start_area tap]) / [um2 $start_block $start_core] }]]
  set planned $::env(MEASURE_START_PCT)
  check { abs($start - $planned) <= 1 } [format "start utilization %.1f%%, planned %s%% within a point" $start $planned]
  check { [$start_core dx] == [$core dx] && [$start_core dy] == [$core dy] } "final core equal to the floorplan's"
}

# Channels and strips
# Tiles are sorted into lane columns by x and band rows by y. A channel is the
# gap between neighbours, a strip the gap from the array to the die edge.
if { [info exists ::env(MEASURE_CHANNEL_UM)] } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "caprx_tile" } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set columns [lsort -integer -unique [lmap box $boxes { lindex $box 0 }]]
  set rows [lsort -integer -unique [lmap box $boxes { lindex $box 1 }]]
  check { [llength $boxes] == 12 && [llength $columns] == 4 && [llength $rows] == 3 } \
    "[llength $boxes] tiles in [llength $columns] lane columns and [llength $rows] band rows"
  if { [llength $boxes] == 12 && [llength $columns] == 4 && [llength $rows] == 3 } {
    set limit $::env(MEASURE_CHANNEL_UM)
    set lane_channels {}
    set band_channels {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach other $boxes {
        lassign $other u0 v0 u1 v1
        if { $v0 == $y0 && $u0 == [lindex $columns [expr { [lsearch $columns $x0] + 1 }]] } {
          lappend lane_channels [um $block [expr { $u0 - $x1 }]]
        }
        if { $u0 == $x0 && $v0 == [lindex $rows [expr { [lsearch $rows $y0] + 1 }]] } {
          lappend band_channels [um $block [expr { $v0 - $y1 }]]
        }
      }
    }
    set channels [concat $lane_channels $band_channels]
    puts [format "channels top: %.3f to %.3f um between lanes, %.3f to %.3f um between bands" \
      [tcl::mathfunc::min {*}$lane_channels] [tcl::mathfunc::max {*}$lane_channels] \
      [tcl::mathfunc::min {*}$band_channels] [tcl::mathfunc::max {*}$band_channels]]
    check { [llength $channels] == 17 } "[llength $channels] channels between neighbouring tiles, of 17"
    check { [tcl::mathfunc::min {*}$channels] > 0 && [tcl::mathfunc::max {*}$channels] <= $limit } \
      [format "channels open and at most %s um (%.3f to %.3f um)" $limit \
      [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
    set array_x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set array_y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set array_x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set array_y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    puts [format "array top: %.3f x %.3f um" [um $block [expr { $array_x1 - $array_x0 }]] [um $block [expr { $array_y1 - $array_y0 }]]]
    puts [format "strips top: south %.3f, north %.3f, west %.3f, east %.3f um" \
      [um $block [expr { $array_y0 - [$die yMin] }]] [um $block [expr { [$die yMax] - $array_y1 }]] \
      [um $block [expr { $array_x0 - [$die xMin] }]] [um $block [expr { [$die xMax] - $array_x1 }]]]
  }
}

# Routing layers
# Vias count by their upper layer.
set top_name $::env(MEASURE_LAYER)
set top_layer [$tech findLayer $top_name]
if { $top_layer eq "NULL" } {
  puts "FAIL: the technology has no layer $top_name"
  exit 1
}
set top_level [$top_layer getRoutingLevel]
set wire_layers {}
set high_nets {}
set routed 0
set open 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    if { [$net getITermCount] + [$net getBTermCount] > 1 } {
      incr open
    }
    continue
  }
  incr routed
  set highest 0
  $decoder begin $wire
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif { $opcode == $odb::dbWireDecoder_VIA } {
      set layer [[$decoder getVia] getTopLayer]
    } elseif { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                 $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT] } {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    dict incr wire_layers [$layer getName]
    set highest [expr { max($highest, [$layer getRoutingLevel]) }]
  }
  if { $highest > $top_level } {
    lappend high_nets [$net getName]
  }
}
puts "signal wires $level: $routed routed nets, $open unrouted nets of two or more pins, paths and vias by layer: $wire_layers"
check { $routed > 0 && $open == 0 } "$routed routed signal nets and $open unrouted nets of two or more pins"
check { [llength $high_nets] == 0 } "[llength $high_nets] signal nets reach above $top_name [lrange $high_nets 0 4]"

set pin_layers {}
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" } {
        continue
      }
      dict set pin_layers [$bterm getSigType] [$layer getName] 1
      if { [$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
dict for {kind layers} $pin_layers {
  puts "pins $level $kind: [lsort [dict keys $layers]]"
}
check { [llength $high_pins] == 0 } "[llength [lsort -unique $high_pins]] signal pins above $top_name [lrange [lsort -unique $high_pins] 0 4]"

# Supply layers
set supply_name $::env(MEASURE_SUPPLY_LAYER)
set supply_layer [$tech findLayer $supply_name]
if { $supply_layer eq "NULL" } {
  puts "FAIL: the technology has no layer $supply_name"
  exit 1
}
set supply_layers {}
set supply_shapes 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      dict set supply_layers [$layer getName] [$layer getRoutingLevel]
      incr supply_shapes
    }
  }
}
set supply_highest [tcl::mathfunc::max 0 {*}[dict values $supply_layers]]
puts "supply wires $level: $supply_shapes shapes on [lsort [dict keys $supply_layers]]"
check { $supply_shapes > 0 && $supply_highest <= [$supply_layer getRoutingLevel] } \
  "supply wires at most on $supply_name"

if { $failures } {
  puts "FAIL: floorplan $level, $failures failures"
  exit 1
}
puts "PASS: floorplan $level"
