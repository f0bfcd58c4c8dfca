# Flat design in sta: the top's netlist with all twelve tiles filled in, one mode and corner

# A command that stops the session ends it with a FAIL line
proc must { what body } {
  if { [catch { uplevel 1 $body } message] } {
    puts "FAIL: $what: [lindex [split $message \n] 0]"
    exit 1
  }
}

proc peak_memory_gb {} {
  set stream [open /proc/self/status]
  set status [read $stream]
  close $stream
  if { ![regexp {VmHWM:\s+(\d+) kB} $status -> kilobytes] } {
    return 0.0
  }
  return [expr { $kilobytes / 1048576.0 }]
}

# Inputs
set missing 0
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF MEASURE_SDC} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "FAIL: $name is missing ([expr { [info exists ::env($name)] ? $::env($name) : {not set} }])"
    incr missing
  }
}
foreach name {MEASURE_MODE MEASURE_CORNER MEASURE_LIBS} {
  if { ![info exists ::env($name)] || [llength $::env($name)] == 0 } {
    puts "FAIL: $name is not set"
    incr missing
  }
}
if { [info exists ::env(MEASURE_LIBS)] } {
  foreach lib $::env(MEASURE_LIBS) {
    if { ![file readable $lib] } {
      puts "FAIL: Liberty file $lib is missing"
      incr missing
    }
  }
}
if { $missing } {
  exit 1
}
set corner_name $::env(MEASURE_CORNER)
set mode_name $::env(MEASURE_MODE)
set started [clock milliseconds]

# Cells and netlists
foreach lib $::env(MEASURE_LIBS) {
  must "Liberty file $lib does not read" { read_liberty $lib }
}
must "the tile's netlist does not read" { read_verilog $::env(TILE_NETLIST) }
must "the top's netlist does not read" { read_verilog $::env(TOP_NETLIST) }
must "the flat design does not link" {
  if { ![link_design -no_black_boxes caprx] } {
    error "link_design failed"
  }
}

# Tile instances
set tiles {}
set children [[sta::top_instance] child_iterator]
while { [$children has_next] } {
  set child [$children next]
  if { [[$child cell] name] eq "caprx_tile" } {
    lappend tiles [sta::get_full_name $child]
  }
}
$children finish
if { [llength $tiles] != 12 } {
  puts "FAIL: the top holds [llength $tiles] caprx_tile instances, not 12"
  exit 1
}
foreach tile $tiles {
  if { [[sta::find_instance $tile] is_leaf] } {
    puts "FAIL: $tile stayed a leaf cell, so the tile's netlist did not fill it"
    exit 1
  }
}

# Parasitics
# The tile's SPEF names its own nets, so each copy is read under its
# instance path.
must "the top's SPEF $::env(TOP_SPEF) does not read" {
  if { ![read_spef $::env(TOP_SPEF)] } {
    error "read_spef failed"
  }
}
foreach tile $tiles {
  must "the tile's SPEF does not read under $tile" {
    if { ![read_spef -path $tile $::env(TILE_SPEF)] } {
      error "read_spef failed"
    }
  }
}

# Every driver with a load must have parasitics. The tree builder's dummy
# loads (clkload*) drive nothing and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set floating 0
set unannotated {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial] } {
    set section [expr { $partial eq "" ? "unannotated" : "partial" }]
    set found($section) $count
    continue
  }
  set name [string trim $line]
  if { $name eq "" || $section ne "unannotated" } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    lappend unannotated $name
    continue
  }
  set loads 0
  if { [$pin net] ne "NULL" } {
    set pins [[$pin net] connected_pin_iterator]
    while { [$pins has_next] } {
      set other [$pins next]
      if { $other ne $pin && [$other is_leaf] } {
        incr loads
      }
    }
    $pins finish
  }
  if { $loads } {
    lappend unannotated $name
  } else {
    incr floating
  }
}
if { ![info exists found(unannotated)] || ![info exists found(partial)] } {
  puts "FAIL: report_parasitic_annotation gave no count of unannotated drivers"
  exit 1
}
puts "parasitics: $found(unannotated) drivers unannotated, $floating of them without a load, $found(partial) partially annotated"
if { [llength $unannotated] } {
  puts "FAIL: [llength $unannotated] loaded drivers have no parasitics: [lrange $unannotated 0 4]"
  exit 1
}

# Constraints
# The tree is built, so the SDC's port budgets count from the propagated
# clock arrival at every register of the flat design.
set ::clock_tree_built 1
must "the SDC $::env(MEASURE_SDC) does not read" { read_sdc $::env(MEASURE_SDC) }
set_propagated_clock [all_clocks]
set loaded [expr { ([clock milliseconds] - $started) / 1000.0 }]
puts [format "loaded %s at %s in %.0f s: %d tiles, %d instances" $mode_name $corner_name $loaded \
  [llength $tiles] [llength [get_cells -hierarchical *]]]
