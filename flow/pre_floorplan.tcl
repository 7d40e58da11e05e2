# Before the floorplan

source [file join [file dirname [info script]] die_size.tcl]
source [file join [file dirname [info script]] hand_cells.tcl]
