# Adhafera-VMU 3:2 derivative: layout settings
#
# The derivative takes the 800 MHz part's settings and changes only what
# its outline needs: the die, the aspect ratio that the outline derivation
# and the floorplan check hold it to, and a third layer for the north
# edge's pins. Keep-out, macro regions, bumps and spare grid follow from
# the outline by the released rules.

DERIVATIVE_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DERIVATIVE_SETTINGS)/../flow/config.mk

# Outline of the derivative's 3:2 slot: 3,165 sites by 422 rows, the 3:2
# rectangle on the site and row grid nearest release 1.2's die area that
# stays under the goal of 19,540 um2 (specification, 3:2 derivative). The
# core is inset by four rows on each side, as released.
export DIE_AREA                 = 0 0 170.91 113.94
export CORE_AREA                = 1.08 1.08 169.83 112.86
export DIE_ASPECT               = 1.5

# The north edge keeps 138.75 um beside the keep-out's halo for its 1,288
# pins, where M5 and M7 give 1,263 slots at four tracks a pin. M3 opens as
# a third vertical layer in each segment that M5 and M7 cannot hold, so
# that no pin gets fewer than four tracks.
export PIN_NORTH_LAYERS         = M5 M7 M3

# Keep each edge's pin order exactly as in the metal revision's layout,
# whose abstract is committed. Its M5 and M7 pins of a segment can lie a few
# nanometres apart, and the pin placer had put 20 neighbouring pairs there
# in the other order from the script's list; the chip's buses follow that
# layout. The derivative's slots are ordered by the track that each pin
# lands on, so that its own pins keep the order that they are given.
export PIN_ORDER_LEF            = $(DERIVATIVE_SETTINGS)/../views/metal/vmu.lef
export PIN_ORDER_BY_TRACK       = 1
