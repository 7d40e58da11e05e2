# Adhafera-VMU low-power 800 MHz part: layout settings
#
# The low-power part takes the 800 MHz part's settings, outline, pins,
# keep-out, bumps and spare grid as they stand, and changes only its clock
# tree (specification, Low-power part).

LOWPOWER_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LOWPOWER_SETTINGS)/../flow/config.mk

# Clock tree: skew limit of 40 ps. With the new clock gates the tree builder
# held 30 ps by balancing the gated branches against the free ones, with 209
# trunk buffers of fanout 2.6 that switch in every cycle (run lp-03). At 40 ps
# the same placement took 0.45 mW less (lp-03s), and the register files
# still lie within MACRO_CLOCK_SKEW of the registers; at 50 ps they do not.
export CTS_ARGS                 = -max_skew 40

# Scan chains stay in placement order. Reordered by clock leaf after the
# tree, they took 1,342 fewer ECO hold buffers but no less power on two
# placements (lp-04b, lp-05b), at 16 ps of setup before the ECO.
export SCAN_REORDER             = 0
