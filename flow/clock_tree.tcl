# Before the clock trees

# Estimate clock wires on M5, where the trunks run, in place of the
# platform's value for the thinner layers
set_wire_rc -clock -layer M5

# Buffer the inputs that placement left bare
source [file join [file dirname [info script]] port_buffers.tcl]
