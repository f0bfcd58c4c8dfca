# Top scan chains and release of the region members after global placement

source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] regions.tcl]

# Clock of a register: its clock net is followed back through clock gates
# and buffers to a port.
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  error "no clock port reaches [$inst getName]"
}

# Chains 16 and 17 take the clk registers, west and east, and chain 18 the
# ring_clk registers, so that no chain crosses clocks.
set clk_flops {}
set ring_flops {}
foreach inst [scan_flops] {
  switch [clock_port $inst] {
    clk { lappend clk_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "[$inst getName] is on neither clock" }
  }
}
scan_stitch_columns $clk_flops {scan_in[16] scan_in[17]} {scan_out[16] scan_out[17]}
scan_connect_chain [scan_serpentine $ring_flops] {scan_in[18]} {scan_out[18]}
utl::info FLW 904 "scan: [llength $ring_flops] ring_clk flops in chain 18"

release_regions
global_connect
