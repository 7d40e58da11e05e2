# Adhafera-VMU 800 MHz part, release 1.8: layout settings
#
# The part takes the metal revision's settings, outline, pins, keep-out,
# bumps and spare grid as they stand. Only the RTL changes, by the fixes of
# the status copy in a core reset and of the scan exit.

FIX800_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FIX800_SETTINGS)/../flow/config.mk
