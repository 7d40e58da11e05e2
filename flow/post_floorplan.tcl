# After the floorplan

source [file join [file dirname [info script]] keepout.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
