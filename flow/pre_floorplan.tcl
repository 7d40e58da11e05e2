# Before the floorplan

source [file join [file dirname [info script]] outline_derivation.tcl]
source [file join [file dirname [info script]] hand_cells.tcl]
