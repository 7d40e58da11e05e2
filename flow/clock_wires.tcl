# Clock wire estimate

# Estimate clock wires on M5, where the trunks run, in place of the
# platform's value for the thinner layers
set_wire_rc -clock -layer M5
