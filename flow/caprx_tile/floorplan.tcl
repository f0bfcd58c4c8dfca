# Band tile pins and scan flops, after the floorplan is initialized

# ORFS sources this inside a proc, and the procs below share these.
global die_left die_width die_bottom die_top reserved keepout

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_left [expr {[$die xMin] / double($micron)}]
set die_width [expr {[$die dx] / double($micron)}]
set die_bottom [expr {[$die yMin] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]

set quarters {0.125 0.375 0.625 0.875}
set reserved [concat 0.5 $quarters]
set keepout 1.0

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "floorplan: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc place_at {name fraction edge} {
  global die_left die_width die_bottom die_top
  set x [expr {$die_left + $fraction * $die_width}]
  set y [expr {$edge eq "south" ? $die_bottom : $die_top}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] \
    -pin_size {0.024 0.4} -force_to_die_boundary
}

# Spread ports evenly over a span of the edge, given as fractions of the
# width, skipping the keep-out around the reserved positions.
proc place_group {names from to edge} {
  global die_width reserved keepout
  set gap [expr {$keepout / $die_width}]
  set spans {}
  set start $from
  foreach centre [lsort -real $reserved] {
    set low [expr {$centre - $gap}]
    set high [expr {$centre + $gap}]
    if {$high <= $start || $low >= $to} {
      continue
    }
    if {$low > $start} {
      lappend spans [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $to} {
    lappend spans [list $start $to]
  }

  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {$total / [llength $names]}]
  set offset [expr {$step / 2}]
  foreach name $names {
    set along $offset
    foreach span $spans {
      lassign $span low high
      if {$along <= $high - $low} {
        break
      }
      set along [expr {$along - ($high - $low)}]
    }
    place_at $name [expr {$low + $along}] $edge
    set offset [expr {$offset + $step}]
  }
}

# South edge, west to east
place_group [port_names smp_data*] 0.02 0.43 south
# pipe_en and rst_n sit beside clk because both reach every clock gate.
place_at pipe_en 0.46 south
place_at clk 0.50 south
place_at rst_n 0.54 south
place_at scan_en 0.57 south
place_group [port_names ref_sym*] 0.59 0.66 south
place_group [concat cfg_sel cfg_we [port_names cfg_addr*] [port_names cfg_wdata*]] 0.68 0.98 south

# North edge, west to east
place_group [port_names cfg_rdata*] 0.02 0.30 north
place_group [concat [port_names dec_sym*] dec_valid] 0.40 0.58 north
place_group [concat [port_names err_i*] [port_names err_q*] err_valid] 0.66 0.98 north

# Chain ends, one per quarter
# Chain i runs up the i-th quarter, so the top's hop from one band to the next
# crosses the channel straight.
foreach fraction $quarters input [port_names scan_in*] output [port_names scan_out*] {
  place_at $input $fraction south
  place_at $output $fraction north
}

# A port left out above would go wherever the pin placer puts it.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "floorplan: port [$bterm getName] has no place on an edge"
  }
}

# Scan flops
source [file join [file dirname [info script]] .. common scan.tcl]
scan_swap_flops scan_en
