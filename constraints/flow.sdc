# Synthesis and layout, all modes at once

set constraints [file dirname [info script]]

set core_period 1250
source $constraints/clocks.sdc

# Leave the test modes free, so that synthesis and layout time every mode's paths at once
set scan_mode free
set bist_mode free
set scan_enable free
source $constraints/modes.sdc

source $constraints/derates.sdc

# Time the ring ports against the core clock, as in capture, whose budget is the tighter one
set ring_domain_clock clk
set north_budget 650
set south_budget 450
set scan_budget 450
source $constraints/ports.sdc

source $constraints/resets.sdc
source $constraints/crossings.sdc
