# Adhafera-VMU one-register-file derivative: layout settings
#
# The derivative takes the low-power part's settings (its clock tree and
# chain order) and changes only what its outline and memory set need: the
# die, the pin order's source and the register files' master. Keep-out,
# macro regions, bumps and spare grid follow from the outline by the
# released rules (specification, Derivative with one register-file type).

RF64_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(RF64_SETTINGS)/../lowpower/config.mk

# Outline of the derivative's 2:1 slot, from the outline derivation on the
# derivative's first synthesis. The core is inset by four rows on each
# side, as released.
export DIE_AREA                 = 0 0 209.52 104.76
export CORE_AREA                = 1.08 1.08 208.44 103.68

# Every register file is a 64 x 64; the floorplan check holds each macro
# to this master
export MACRO_MASTERS            = fakeregfile_64x64

# Keep each edge's pin order exactly as in the low-power part's layout,
# whose abstract is committed, with the slots ordered by the track that
# each pin lands on, as the 3:2 derivative's settings do
export PIN_ORDER_LEF            = $(RF64_SETTINGS)/../views/lp/vmu.lef
export PIN_ORDER_BY_TRACK       = 1
