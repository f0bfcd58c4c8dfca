# Band tile after the clock tree: balance, constraints again, repair

source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

# The instances from a clock pin back to the clock port
proc clock_source_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend path $driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc clock_pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The tree builder overestimates the gated branches, so its delay buffers leave
# the free registers about one buffer (17 ps at SS) late. We remove delay
# buffers that serve only free registers while those stay later than the gated
# ones by more than half a buffer.
proc balance_free_registers {} {
  set block [ord::get_db_block]
  set free_pins {}
  set gated_pins {}
  set gated_path {}
  set free_path {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      foreach member [clock_source_path [$inst findITerm CLK]] {
        dict set gated_path [$member getName] 1
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set path [clock_source_path [$inst findITerm CLK]]
      set gated 0
      foreach member $path {
        if {[string match ICG* [[$member getMaster] getName]]} {
          set gated 1
        }
      }
      if {$gated} {
        lappend gated_pins [$inst getName]/CLK
      } else {
        lappend free_pins [$inst getName]/CLK
        foreach member $path {
          dict set free_path [$member getName] 1
        }
      }
    }
  }

  set candidates {}
  foreach name [dict keys $free_path] {
    if {[string match delaybuf* $name] && ![dict exists $gated_path $name]} {
      lappend candidates $name
    }
  }
  if {![llength $free_pins] || ![llength $gated_pins]} {
    return
  }

  while 1 {
    set free [mean [lmap pin $free_pins {clock_pin_arrival $pin}]]
    set gated [mean [lmap pin $gated_pins {clock_pin_arrival $pin}]]
    puts [format "clock balance: %d free registers at %.1f ps, %d gated at %.1f ps" \
      [llength $free_pins] $free [llength $gated_pins] $gated]
    if {![llength $candidates]} {
      break
    }
    set buffer [lindex $candidates 0]
    set delay [expr {[clock_pin_arrival $buffer/Y] - [clock_pin_arrival $buffer/A]}]
    if {$free - $gated < 0.5 * $delay} {
      break
    }
    puts [format "clock balance: removing %s (%.1f ps)" $buffer $delay]
    remove_buffers $buffer
    set candidates [lrange $candidates 1 end]
    estimate_parasitics -placement
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_free_registers

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_PATH)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
tile_timing_report "after tree"

set ::env(SETUP_SLACK_MARGIN) $::env(TILE_CTS_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TILE_CTS_HOLD_MARGIN)
repair_timing_helper -setup
scan_unbuffer_hops
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tile_timing_report "after repair"
