# Adhafera-VMU layout settings

export DESIGN_NAME     = vmu
export DESIGN_NICKNAME = vmu
export PLATFORM        = asap7

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Libraries and corners
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Repair at the slow and the fast corner from the clock tree on. The
# register files have a typical view only, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline, fixed at RTL freeze as the block's contract with the chip
# floorplan. The core is inset by four rows on each side.
export DIE_AREA                 = 0 0 197.64 98.82
export CORE_AREA                = 1.08 1.08 196.56 97.74

# Utilization that the outline was derived for. The floorplan stage reports
# what the netlist would need, and the floorplan check holds the placed and
# routed layouts to it. Placement adds 8% to the cell area of the scan
# netlist (tie cells, port buffers, the scan enable tree and repair).
export FLOORPLAN_UTILIZATION    = 0.54
export FLOORPLAN_CELL_GROWTH    = 1.08
export FLOORPLAN_CORE_MARGIN    = 1.08
export KEEPOUT_SIZE             = 24 18
export KEEPOUT_NORTH_GAP        = 20
export KEEPOUT_HALO             = 1
export PIN_TRACKS_PER_PIN       = 4
export PRE_FLOORPLAN_TCL        = $(FLOW_SCRIPTS)/pre_floorplan.tcl
export FOOTPRINT_TCL            = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL       = $(FLOW_SCRIPTS)/post_floorplan.tcl

# Macros
export MACRO_PLACEMENT_TCL      = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PIN_CHANNEL        = 5
export MACRO_PLACE_HALO         = 1 1
export MACRO_ROWS_HALO_X        = 1
export MACRO_ROWS_HALO_Y        = 1

# Taps and power grid
export TAPCELL_TCL              = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE             = 25
export PDN_TCL                  = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL             = $(FLOW_SCRIPTS)/check_grid.tcl

# Placement
export PLACE_DENSITY_LB_ADDON   = 0.20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS              = 24
export SCAN_CHAIN_SPREAD        = 8
export SCAN_ENABLE_FANOUT       = 24
export SCAN_CHAIN_FILE          = $(WORK_HOME)/vmu_scan_chains.csv
export POST_DETAIL_PLACE_TCL    = $(FLOW_SCRIPTS)/connect_supplies.tcl

# Routing layers
export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M7

# Clock trees. The skew limit covers what routing adds, as the tree
# builder reserves it. The hook before the tree moves the clock gates and
# picks the cells and the routing rule. Timing is repaired in the hook after
# the tree, once the constraints are read again against it.
export PRE_CTS_TCL              = $(FLOW_SCRIPTS)/clock_tree.tcl
export CTS_ARGS                 = -max_skew 30
export MACRO_CLOCK_SKEW         = 30
export SKIP_CTS_REPAIR_TIMING   = 1
export POST_CTS_TCL             = $(FLOW_SCRIPTS)/post_clock_tree.tcl
export LAYOUT_SDC              ?= $(SDC_FILE)

# Timing repair. Hold is left to the ECO on the routed layout, which times
# the sign-off modes on extracted wires and needed a third fewer hold
# buffers than repair after the tree (run eco-01). The hook after the tree
# then repairs setup alone, and the hold margin of the global-route repair
# lies far below any slack. HOLD_REPAIR = tree repairs hold there instead.
export SETUP_SLACK_MARGIN       = 0
export HOLD_REPAIR             ?= eco
ifeq ($(HOLD_REPAIR),eco)
export HOLD_SLACK_MARGIN        = -100000
else
export HOLD_SLACK_MARGIN        = 8
endif

# ECO on the routed layout, timed in each sign-off mode at both corners.
# Setup at SS is held to the frozen layout's sign-off figure of +59.6 ps
# (signoff-03). The ECO reads setup about 5 ps worse than sign-off, so its
# target is 55 ps. Hold repair keeps 5 ps of setup in every scene. Hold is
# repaired to 10 ps beyond the uncertainty, because the chip's flat timing
# of eight instances can read hold inside the block a few picoseconds worse
# than the block alone (clock slew and parasitics at the top). A margin of
# 4 ps left +3.9 ps at FF with 3,300 ECO hold buffers (signoff-06), and 10 ps
# takes 5,280 at the same setup slack (hold-01).
export ECO_SETUP_TARGET         = 55
export ECO_SETUP_MARGIN         = 5
export ECO_HOLD_MARGIN          = 10
export ECO_SLEW_MARGIN          = 0
export ECO_CAP_MARGIN           = 0

# Detailed routing
export PRE_DETAIL_ROUTE_TCL     = $(FLOW_SCRIPTS)/fill.tcl

# Final report
export PRE_FINAL_REPORT_TCL     = $(FLOW_SCRIPTS)/layer_rc.tcl
