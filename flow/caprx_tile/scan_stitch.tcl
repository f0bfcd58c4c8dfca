# Band tile scan chains, stitched once global placement has placed the flops

source [file join [file dirname [info script]] .. common scan.tcl]

set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
scan_stitch_columns [scan_flops] $scan_inputs $scan_outputs
