# Stall counter ECO on the released top database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
source $::env(STALL_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)

proc stall_fail {message} {
  utl::error FLW 930 "stall: $message"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Register of the released netlist, by its RTL name
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stall_fail "register $name matches [llength $found] cells"
  }
  set inst [lindex $found 0]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    stall_fail "register $name is a [[$inst getMaster] getName]"
  }
  return $inst
}

# Nets that carry the same value as net, through buffers
proc buffered_copies {net} {
  set copies [list $net]
  set index 0
  while {$index < [llength $copies]} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
          lappend copies $output
        }
      }
    }
    incr index
  }
  return $copies
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  stall_fail "net [$net getName] has no driver"
}

# Of a signal's buffered copies, the one driven nearest to a point
proc nearest_copy {net point} {
  set best ""
  foreach copy [buffered_copies $net] {
    set gap [distance [driver_place $copy] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $copy
      set best_gap $gap
    }
  }
  return $best
}

# Patch inputs and outputs in the released netlist
set read_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend read_flops [register "u_top_registers.top_rdata\[$bit\]"]
}
set anchor [mean_centre $read_flops]
puts "stall: read-data flops centred at ([ord::dbu_to_microns [lindex $anchor 0]], [ord::dbu_to_microns [lindex $anchor 1]]) um"

# The released registers are DFFHQN cells, whose QN nets carry the inverted
# register values that the patch expects.
set port_nets [dict create]
dict set port_nets reset_qn [nearest_copy [[[register u_reset_sync.top_reset] findITerm QN] getNet] $anchor]
dict set port_nets sel_qn [nearest_copy [[[register u_top_registers.sel_q] findITerm QN] getNet] $anchor]
dict set port_nets we_qn [nearest_copy [[[register u_top_registers.we_q] findITerm QN] getNet] $anchor]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set port_nets "addr_qn\[$bit\]" [nearest_copy [[[register "u_top_registers.addr_q\[$bit\]"] findITerm QN] getNet] $anchor]
}
dict for {name net} $port_nets {
  puts "stall: $name from net [$net getName]"
}

remove_fillers
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released $inst
  }
}
global_route -start_incremental

# New cells and nets
# Flops become SDFH like every other top register and keep the patch's
# register names under the top registers. Gates are named stall_*.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_cells {}

# adc_valid is taken through a buffer at its port, so that the port net
# gains one short branch, and carried to the counter by a chain of buffers
# about 60 um apart: one buffer over the whole way left 0.51 ns of slew
# (stall-eco-1).
set port_net [[$block findBTerm adc_valid] getNet]
set port_box [[$block findBTerm adc_valid] getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set units [$block getDefUnits]
set stages [expr {max(1, int(ceil(double([distance $port_point $anchor]) / (60 * $units))))}]
set fixed_place [dict create]
set chain_net $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] stall_adc_valid_buffer$stage]
  set output [odb::dbNet_create $block stall_net_adc_valid$stage]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $output
  set share [expr {double($stage) / $stages}]
  dict set fixed_place $buffer [list \
    [expr {round([lindex $port_point 0] + $share * ([lindex $anchor 0] - [lindex $port_point 0]))}] \
    [expr {round([lindex $port_point 1] + $share * ([lindex $anchor 1] - [lindex $port_point 1]))}]]
  lappend new_cells $buffer
  set chain_net $output
}
dict set port_nets adc_valid $chain_net
puts "stall: adc_valid carried by $stages buffers"
set touched [list $port_net]
set new_flops {}
set new_nets [dict create]
proc patch_net {name} {
  global port_nets new_nets block touched
  if {[dict exists $port_nets $name]} {
    set net [dict get $port_nets $name]
    lappend touched $net
    return $net
  }
  if {[string match const:* $name]} {
    stall_fail "the patch ties a pin to a constant ($name)"
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block "stall_net_[regsub -all {[^A-Za-z0-9]} $name _]"]
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

# The read-data flops take the patch's new D inputs, and their old D nets
# feed the patch.
for {set bit 0} {$bit < 16} {incr bit} {
  set d_pin [[lindex $read_flops $bit] findITerm D]
  dict set port_nets "rdata_d\[$bit\]" [$d_pin getNet]
  lappend touched [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [patch_net "rdata_d_new\[$bit\]"]
}

foreach cell $patch_cells {
  lassign $cell name master_name pins
  set name [string map {\\ {}} $name]
  if {[string match DFFHQN* $master_name]} {
    # Bus brackets are escaped as in the released register names, or the
    # SPEF of the finish stage names pins that no reader finds (STA-1650).
    set inst [odb::dbInst_create $block $scan_master "u_top_registers.[string map {\[ \\\[ \] \\\]} $name]"]
    lappend new_flops $inst
  } else {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      stall_fail "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "stall_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"]
  }
  lappend new_cells $inst
  foreach pin $pins {
    lassign $pin pin_name net_name
    if {$pin_name eq "CLK"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      stall_fail "$master_name has no pin $pin_name"
    }
    $iterm connect [patch_net $net_name]
  }
}
utl::info FLW 931 "stall: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# Placement
# Each new cell starts at the mean of the pins it connects, found by a few
# rounds of averaging from the released cells' places, and is legalized with
# every released cell locked.
set place [dict create]
set place_nets [dict create]
dict for {name net} $new_nets {
  dict set place_nets $net 1
}
foreach inst $new_cells {
  dict set place $inst $anchor
}

# Each join gate starts at its read-data flop, to keep the D wire short.
for {set bit 0} {$bit < 16} {incr bit} {
  foreach iterm [[[[lindex $read_flops $bit] findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set fixed_place [$iterm getInst] [centre [lindex $read_flops $bit]]
    }
  }
}
dict for {inst point} $fixed_place {
  dict set place $inst $point
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $fixed_place $inst]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      # A wide released net pulls from its driver only
      if {[llength [$net getITerms]] > 16 && ![dict exists $place_nets $net]} {
        lassign [driver_place $net] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $place $other_inst]} {
          lassign [dict get $place $other_inst] x y
        } else {
          lassign [centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
set moved_most 0
foreach inst $new_cells {
  set gap [distance [centre $inst] [dict get $place $inst]]
  set moved_most [expr {max($moved_most, $gap)}]
}
puts [format "stall: new cells legalized at most %.2f um from their start" [ord::dbu_to_microns $moved_most]]

# Clock
# Each new flop joins the leaf net of the nearest register of the ungated
# clock, at most four new flops a leaf, so that the leaf keeps its driver and
# its latency.
proc clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set clock_net [[$block findBTerm clk] getNet]
set leaves [dict create]
foreach inst $released {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  if {[clock_root $net] eq $clock_net} {
    dict set leaves $net [list [driver_place $net] 0]
  }
}
puts "stall: [dict size $leaves] leaf nets of the ungated clk"

# The leaves of one tap are balanced by the tree builder, so every new flop
# goes to the tap whose leaves lie nearest the new flops' centre.
set flop_centre [mean_centre $new_flops]
set taps [dict create]
dict for {net entry} $leaves {
  set tap [expr {[regexp {clk_tap_[A-Za-z0-9_]+_register} [$net getName] tap] ? $tap : [$net getName]}]
  dict lappend taps $tap $net
}
set ranked {}
dict for {tap nets} $taps {
  set gap 0
  foreach net $nets {
    set gap [expr {$gap + [distance [lindex [dict get $leaves $net] 0] $flop_centre]}]
  }
  lappend ranked [list [expr {$gap / [llength $nets]}] $tap]
}
set ranked [lsort -integer -index 0 $ranked]

foreach inst $new_flops {
  set point [centre $inst]
  set best ""
  foreach entry $ranked {
    set tap [lindex $entry 1]
    foreach net [dict get $taps $tap] {
      lassign [dict get $leaves $net] place added
      if {$added >= 4} {
        continue
      }
      set gap [distance $place $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    stall_fail "no clock leaf left for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  lappend touched $best
  lassign [dict get $leaves $best] place added
  dict set leaves $best [list $place [expr {$added + 1}]]
  puts [format "stall: %s clocked from %s, %.1f um from its driver" [$inst getName] [$best getName] [ord::dbu_to_microns $best_gap]]
}

# Scan
# The chains of the top's clk registers run from scan_in[16] and scan_in[17].
# The new flops are spliced into the link whose two flops lie nearest them,
# in the order of a walk from the link's first flop.
proc chain_links {port} {
  set links {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set previous ""
  while {1} {
    set next ""
    foreach copy [buffered_copies $net] {
      foreach iterm [$copy getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
          set next_pin $iterm
        }
      }
    }
    if {$next eq ""} {
      break
    }
    if {$previous ne ""} {
      lappend links [list $previous $next $next_pin]
    }
    set previous $next
    set net [[$next findITerm QN] getNet]
    if {[llength $links] > 10000} {
      stall_fail "chain from $port does not end"
    }
  }
  return $links
}

set best ""
foreach port {scan_in[16] scan_in[17]} {
  set links [chain_links $port]
  puts "stall: chain from $port has [expr {[llength $links] + 1}] flops"
  foreach link $links {
    lassign $link first second pin
    set gap [expr {[distance [centre $first] $flop_centre] + [distance [centre $second] $flop_centre]}]
    if {$best eq "" || $gap < $best_gap} {
      set best $link
      set best_gap $gap
      set best_port $port
    }
  }
}
lassign $best first second second_pin
set order {}
set remaining $new_flops
set point [centre $first]
while {[llength $remaining] > 0} {
  set nearest ""
  foreach inst $remaining {
    set gap [distance [centre $inst] $point]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $inst
      set nearest_gap $gap
    }
  }
  lappend order $nearest
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
  set point [centre $nearest]
}
set scan_enable [[$second findITerm SE] getNet]
set previous_net [$second_pin getNet]
lappend touched $previous_net $scan_enable
$second_pin disconnect
foreach inst $order {
  [$inst findITerm SI] connect $previous_net
  [$inst findITerm SE] connect $scan_enable
  set previous_net [[$inst findITerm QN] getNet]
}
$second_pin connect $previous_net
utl::info FLW 932 "stall: [llength $order] flops spliced into the chain from $best_port between [$first getName] and [$second getName]"

# Hold on the new endpoints and the read-data flops, with the flow SDC, in
# which scan_en is free so that scan hops are timed too. New nets get the
# placement estimate and released nets their extracted parasitics again,
# since the estimate read up to 30 ps of false hold misses on released
# paths (stall-eco-1).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set endpoints {}
foreach inst $new_flops {
  lappend endpoints [get_pins "[$inst getName]/D"] [get_pins "[$inst getName]/SI"]
}
foreach inst $read_flops {
  lappend endpoints [get_pins "[$inst getName]/D"]
}
lappend endpoints [get_pins "[$second getName]/SI"]
set buffers 0
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack >= $hold_margin} {
    continue
  }
  # A BUFx2 takes about 12 ps at FF and 20 ps at SS, so endpoints with
  # little setup slack are left alone, as in the hold ECO stage.
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < 60.0} {
    puts [format "stall: %s hold %.1f ps, setup %.1f ps, left alone" [get_full_name $pin] $slack $setup]
    continue
  }
  set count [expr {min(3, int(ceil(($hold_margin - $slack) / 12.0)))}]
  puts [format "stall: %s hold %.1f ps, setup %s ps, %d buffers" [get_full_name $pin] $slack $setup $count]
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name stall_hold$buffers -net_name stall_hold_net$buffers
    incr buffers
  }
}
utl::info FLW 933 "stall: $buffers hold buffers"
foreach inst [$block getInsts] {
  if {[string match stall_hold* [$inst getName]]} {
    lappend new_cells $inst
  }
}
if {$buffers > 0} {
  detailed_placement
}
foreach inst $released {
  $inst setPlacementStatus PLACED
}
check_placement

# Setup and hold of the new and changed endpoints before routing
foreach pin $endpoints {
  puts [format "stall: endpoint %s setup %s hold %s" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Added cells and area
set area 0
foreach inst $new_cells {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set units [$block getDefUnits]
utl::info FLW 934 [format "stall: %d cells added, %.3f um2" [llength $new_cells] [expr {double($area) / $units / $units}]]

set touched_names [lsort -unique [lmap net $touched {$net getName}]]
puts "stall: [llength $touched_names] released nets with new connections: $touched_names"

global_route -end_incremental

# Every signal and clock wire is taken out and routed again from the kept
# guides, as in the hold ECO stage, because the incremental router stopped on
# pins of untouched nets there (top-eco-2).
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "stall: $destroyed nets routed again from their guides"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
