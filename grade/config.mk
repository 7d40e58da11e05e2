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

# The grade's ECO stage holds setup at SS to its own target. Sign-off has
# no margin to keep but zero; the flow's ECO stage read setup 11.4 ps below
# sign-off on the grade's first layout (+28.1 against +39.5 ps, runs
# grade-02 and signoff-900-01) and 4.6 ps below on its final one (+10.0
# against +14.6 ps, grade-03 and signoff-900-02), so a target of 10 ps
# leaves about 15 ps or more at sign-off, room for the few picoseconds
# that a chip's flat timing reads worse inside a block. The release's 55 ps held its frozen figure at
# 1.25 ns, and would drive upsizing past the area budget here.
export ECO_SETUP_TARGET         = 10

# Bar the full adder. Its sum output has an arc from its carry output, and
# the hand-off model writer leaves that arc out, so a port path through a
# full adder gets a model that asks too little of the top: 11.4 ps on
# st_valid at SS in run grade-02, seen by the timing-model check. The
# platform sets this list, so it is overridden here with the platform's
# own entries kept.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* FAx1_ASAP7*
