# Before the clock trees

source [file join [file dirname [info script]] clock_wires.tcl]

# Buffer the inputs that placement left bare
source [file join [file dirname [info script]] port_buffers.tcl]
