# Placed band tile: constraints, placement and supply, for one SDC

set mode $::env(TILE_MODE)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

read_db $::env(TILE_DB)
define_corners slow fast
foreach lib $::env(TILE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TILE_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Constraints, every warning of the read counted
utl::teeStringBegin
read_sdc $::env(TILE_SDC_FILE)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
if {$sdc_warnings} {
  fail "$sdc_warnings warnings while reading $::env(TILE_SDC_FILE), such as a name that matches nothing"
}

# Unconstrained endpoints. In shift mode OpenSTA passes no edge through a
# clock gate whose test enable is held at 1, so the gated registers read as
# unclocked there, and the view SDC has no port budgets by design.
if {$mode in {flow func}} {
  utl::teeStringBegin
  check_setup -verbose
  set setup_log [utl::teeStringEnd]
  foreach line [split $setup_log "\n"] {
    if {[string match Warning:* $line]} {
      fail "check_setup: $line"
    }
  }
}

if {$mode ne "flow"} {
  puts "$mode: $failures failures"
  exit [expr {$failures > 0}]
}

# Placement and macros
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro [$inst getName] is not fixed inside the die"
    }
  }
}

# Supply
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

# Timing at placement, slow corner for setup and fast for hold
source $::env(TILE_SET_RC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Cell mix
set cells 0
set slvt 0
set flops 0
set scan_flops 0
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
puts [format "cells %d, flops %d (scan %d), clock gates %d, SLVT %d (%.1f%%)" \
  $cells $flops $scan_flops $gates $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area

puts "$mode: $failures failures"
exit [expr {$failures > 0}]
