# Final report with the upper grid layers resolved
source [file join [file dirname [info script]] layer_rc.tcl]
