# Memory BIST mode of the 900 MHz grade, at a 1,111 ps core clock
#
# The released constraint files stay as they are, since the 800 MHz
# hand-off views copy their text. This file repeats its released
# counterpart with the grade's period and sources the released pieces.

set constraints [file dirname [info script]]

set core_period 1111
source $constraints/../clocks.sdc

set scan_mode 0
set bist_mode 1
set scan_enable 0
source $constraints/../modes.sdc

source $constraints/../derates.sdc

set ring_domain_clock ring_clk
set north_budget 650
set south_budget 450
set scan_budget 450
source $constraints/../ports.sdc

source $constraints/../resets.sdc
source $constraints/../crossings.sdc
