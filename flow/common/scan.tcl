# Scan insertion by odb, shared by the tile and the top

# ASAP7 has scan flops only as SDFH, which like DFFHQN has QN alone, so a
# chain inverts at every hop. execute_dft_plan and scan_replace can't serve
# on this kit, hence these procs.

proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_port_net {name} {
  set bterm [[scan_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan_block] $name]
    $bterm connect $net
  }
  return $net
}

# Replace every plain flop by the scan flop of the same drive, keeping its
# name, place and connections. A flop whose instance or output net matches
# one of the keep patterns (a synchronizer's first stage) stays as it is.
proc scan_swap_flops {scan_enable_port {keep_patterns {*sync_stage1_q*}}} {
  set block [scan_block]
  set db [ord::get_db]
  set enable_net [scan_port_net $scan_enable_port]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match SDFH* $master_name]} {
        error "scan: [$inst getName] is a $master_name, which has no scan twin"
      }
      continue
    }

    set name [$inst getName]
    set output_net [[$inst findITerm QN] getNet]
    set output_name [expr {$output_net eq "NULL" ? "" : [$output_net getName]}]
    set keep 0
    foreach pattern $keep_patterns {
      if {[string match $pattern $name] || [string match $pattern $output_name]} {
        set keep 1
      }
    }
    if {$keep} {
      lappend kept $name
      continue
    }

    set scan_master [$db findMaster SDFH${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFH${drive}_$suffix for $name"
    }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    set location [$inst getLocation]
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }

  utl::info FLW 901 "scan: $swapped flops swapped to SDFH, [llength $kept] kept: [lsort $kept]"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[scan_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the flops into columns of equal count, west to east.
proc scan_columns {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [scan_centre $inst] 0] [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
  set columns {}
  set total [llength $keyed]
  for {set column 0} {$column < $count} {incr column} {
    set first [expr {$column * $total / $count}]
    set last [expr {($column + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $keyed $first $last] {
      lappend members [lindex $entry 2]
    }
    lappend columns $members
  }
  return $columns
}

# Order a column south to north in bands, running east and west in turn.
# The band height follows the flop density, so that hops stay short.
proc scan_serpentine {flops} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
  set band [expr {max(1, int(2.0 * sqrt(double($width) * $height / [llength $flops])))}]

  set keyed {}
  foreach inst $flops x $xs y $ys {
    set row [expr {($y - $bottom) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Remove what drove a port before the stitch: tie cells and port buffers
# whose outputs no longer reach anything.
proc scan_remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(TIEHI|TIELO|BUF)} $master_name]} {
      error "scan: [$inst getName] ($master_name) drove a scan port"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

proc scan_port_buffer {name buffer_master from_net to_net near} {
  set buffer [odb::dbInst_create [scan_block] $buffer_master $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  $buffer setLocation {*}$near
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The core point nearest a pin, where its buffer starts before legalization
proc scan_pin_location {bterm} {
  set pin [$bterm getBBox]
  set core [[scan_block] getCoreArea]
  set micron [[scan_block] getDbUnitsPerMicron]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $micron)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $micron)}]
  return [list $x $y]
}

# Stitch one ordered chain from its input port to its output port, each
# through a buffer of its own next to the pin.
proc scan_connect_chain {flops in_port out_port {buffer_name BUFx2_ASAP7_75t_L}} {
  set block [scan_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]

  # Input port
  set in_net [scan_port_net $in_port]
  foreach iterm [$in_net getITerms] {
    set load [$iterm getInst]
    set buffered [[$load findITerm Y] getNet]
    if {![string match BUF* [[$load getMaster] getName]]
        || ($buffered ne "NULL" && [llength [$buffered getITerms]] > 1)} {
      error "scan: $in_port already reaches [$load getName]"
    }
    odb::dbInst_destroy $load
    if {$buffered ne "NULL"} {
      odb::dbNet_destroy $buffered
    }
  }
  set port_tag [regsub -all {[\[\]]} $in_port _]
  set previous [odb::dbNet_create $block ${port_tag}chain]
  set in_bterm [$block findBTerm $in_port]
  scan_port_buffer ${port_tag}buffer $buffer_master $in_net $previous [scan_pin_location $in_bterm]

  # Flops
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Output port, whose tie from the RTL is removed
  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    scan_remove_dangling $old_net
  }
  set out_net [$block findNet $out_port]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block $out_port]
  } elseif {[llength [$out_net getITerms]] > 0} {
    set out_net [odb::dbNet_create $block [regsub -all {[\[\]]} $out_port _]port]
  }
  $out_bterm connect $out_net
  set port_tag [regsub -all {[\[\]]} $out_port _]
  scan_port_buffer ${port_tag}buffer $buffer_master $previous $out_net [scan_pin_location $out_bterm]

  return [llength $flops]
}

# Chains of equal length by column, west to east, each running south to north.
proc scan_stitch_columns {flops in_ports out_ports} {
  set count [llength $in_ports]
  set lengths {}
  foreach column [scan_columns $flops $count] in_port $in_ports out_port $out_ports {
    lappend lengths [scan_connect_chain [scan_serpentine $column] $in_port $out_port]
  }
  utl::info FLW 902 "scan: [llength $flops] flops in chains of $lengths"
  return $lengths
}

# Setup repair adds one more buffer in front of an SI load on every pass while
# the flop's QN also starts a critical path, though the scan hop has most of a
# cycle to spare. We cut each chain back to its first buffer between setup and
# hold repair, and only take buffers that drive nothing but the chain and are
# named by a setup move.
proc scan_unbuffer_hops {{patterns {rebuffer* split*}}} {
  set names {}
  foreach inst [scan_flops] {
    set chain {}
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$driver getName]]} {
          set matched 1
        }
      }
      if {!$matched} {
        break
      }
      lappend chain [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
    lappend names {*}[lrange $chain 0 end-1]
  }

  # remove_buffers with no names would strip every buffer, the clock tree too.
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  utl::info FLW 903 "scan: [llength $names] setup repair buffers removed from scan hops"
  return [llength $names]
}
