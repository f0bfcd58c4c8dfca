# Top hold ECO on the routed database
#
# Runs in the flow's environment (make run, FLOW_VARIANT=eco) on a copy of
# the routed top. Each hold endpoint that hold_endpoints.tcl found under the
# margin in either mode gets buffers in front of it, sized by its slack;
# only those cells are placed, and only the touched nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# Worst hold slack of each endpoint over modes and corners
set worst {}
set handle [open $::env(TOP_ECO_ENDPOINTS)]
while {[gets $handle line] >= 0} {
  lassign $line mode corner pin slack
  if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
    dict set worst $pin $slack
  }
}
close $handle
puts "eco: [dict size $worst] hold endpoints under $::env(TOP_ECO_HOLD_MARGIN) ps"

set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# A BUFx2 takes about 12 ps at FF and 20 ps at SS. Endpoints with little
# setup slack are left alone.
set touched {}
set inserted 0
set index 0
dict for {name slack} $worst {
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    puts "eco: $name is a port, left alone"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < 60.0} {
    puts [format "eco: %s has %.1f ps of setup slack, left alone" $name $setup]
    continue
  }
  set count [expr {min(3, int(ceil(($::env(TOP_ECO_HOLD_MARGIN) - $slack) / 12.0)))}]
  for {set stage 0} {$stage < $count} {incr stage} {
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold$index -net_name eco_hold_net$index
    lappend touched eco_hold_net$index
    incr index
    incr inserted
  }
}
utl::info FLW 912 "eco: $inserted hold buffers inserted"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Routing of the touched nets. The router computes pin access again for
# every cell beside a new buffer, and a routed pin there can lose its access
# point (DRT-1231): the nets of those neighbours are routed again as well.
set boxes {}
foreach inst [$block getInsts] {
  if {[string match eco_hold* [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - 1000}] [$box yMin] [expr {[$box xMax] + 1000}] [$box yMax]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach window $boxes {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched [$net getName]
        }
      }
      break
    }
  }
}
set touched [lsort -unique $touched]
puts "eco: $neighbours cells beside the new buffers, [llength $touched] nets routed again"
foreach name $touched {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# A pin that still has no access point names a net to route again; each
# attempt destroys that net's wires and routes once more.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $output -> name]} {
    error "eco: detailed route attempt $attempt: $message"
  }
  set iterm [$block findITerm $name]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "eco: detailed route attempt $attempt: $message"
  }
  set net [$iterm getNet]
  puts "eco: attempt $attempt stopped at $name, net [$net getName] routed again"
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
