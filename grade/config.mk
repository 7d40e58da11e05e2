# Adhafera-VMU 900 MHz grade: layout settings
#
# The grade takes the released settings and changes only what its period
# needs. Outline, keep-out, pins, grid, scan and clock settings are the
# released ones, so the grade drops into release 1.2's place.

GRADE_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_SETTINGS)/../flow/config.mk

# Threshold voltage before sizing: LVT and SLVT cells share the RVT
# footprints, so they cost no area. RVT stays first, so that flops and
# clock buffers are RVT as in release 1.2.
export ASAP7_USE_VT = RVT LVT SLVT

# The grade's ECO stage holds setup at SS to its own target, set from the
# grade's flow against sign-off (see the grade's run records).
export ECO_SETUP_TARGET         = 10
