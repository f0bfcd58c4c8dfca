# Placed band tile against its floorplan and scan targets

set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc config_value {text name} {
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    return ""
  }
  return $value
}

set file [open $::env(TILE_CONFIG)]
set config [read $file]
close $file
set file [open $::env(TILE_SYNTH_STAT)]
set synth_stat [read $file]
close $file

read_db $::env(TILE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization at the start: the synthesized area over the core
set target [config_value $config CORE_UTILIZATION]
check {$target ne "" && abs($target - 58) <= 1} "CORE_UTILIZATION is $target, for 58"
regexp {Chip area for module '\\caprx_tile': ([0-9.]+)} $synth_stat -> synth_area
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set start [expr {100.0 * $synth_area / $core_area}]
check {abs($start - 58) <= 1} [format "start utilization %.1f%% (%.0f um2 of cells in %.0f um2 of core, die %.2f x %.2f um)" \
  $start $synth_area $core_area [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]

# Routing layers
set top_layer [config_value $config MAX_ROUTING_LAYER]
check {$top_layer eq "M5"} "MAX_ROUTING_LAYER is $top_layer, for M5"
set top_level [[$tech findLayer M5] getRoutingLevel]

# Pins: sides, clock at the south centre, nothing above M5
set misplaced {}
set high {}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high $name
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set direction [$bterm getIoType]
  if {$direction eq "INPUT" && [$box yMin] != [$die yMin]} {
    lappend misplaced "$name (input, not south)"
  }
  if {$direction eq "OUTPUT" && [$box yMax] != [$die yMax]} {
    lappend misplaced "$name (output, not north)"
  }
  if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2 - $centre) > $micron} {
    lappend misplaced "clk (more than 1 um from the centre)"
  }
}
check {![llength $misplaced]} "pins on their sides: [lrange $misplaced 0 9]"
check {![llength $high]} "no pin above M5: [lsort -unique $high]"

# Every cell inside the core
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
check {![llength $outside]} "[llength $outside] cells outside the core: [lrange $outside 0 9]"

# Scan chains, walked from scan_in through SI and QN, and through the
# buffers that placement and repair added between them
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[string match DFF* $master] && ![string match *sync_stage1_q* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
check {![llength $plain]} "every flop but the synchronizers' first stages is a scan flop: [lrange $plain 0 9]"

set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set heights {}
  set end ""
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set end "a fork or a dead end after $length flops: $next"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict get $flops [$object getName]]} {
      set end "a loop at [$object getName]"
      break
    }
    dict set flops [$object getName] 1
    lappend heights [lindex [$object getLocation] 1]
    incr length
    set net [[$object findITerm QN] getNet]
  }
  check {$end eq "scan_out\[$chain\]"} "chain $chain runs from scan_in\[$chain\] through $length flops to $end"
  if {$length} {
    set below_first 0
    set below_last 0
    foreach y $heights {
      incr below_first [expr {$y < [lindex $heights 0]}]
      incr below_last [expr {$y < [lindex $heights end]}]
    }
    set start_rank [expr {100.0 * $below_first / $length}]
    set end_rank [expr {100.0 * $below_last / $length}]
    check {$start_rank <= 15 && $end_rank >= 85} \
      [format "chain %d starts among its southmost flops (%.0f%% lie lower) and ends among its northmost (%.0f%%)" $chain $start_rank $end_rank]
  }
  lappend lengths $length
}
set stitched 0
dict for {name used} $flops {
  incr stitched $used
}
check {$stitched == [dict size $flops]} "$stitched of [dict size $flops] scan flops are on a chain"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check {$longest - $shortest <= 1} "chain lengths $lengths are balanced"

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]
