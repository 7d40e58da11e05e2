# Layout flow

FLOW_WORK      := $(abspath build/flow)
FLOW_RESULTS   := $(FLOW_WORK)/results/asap7/vmu/base
FLOW_REPORTS   := $(FLOW_WORK)/reports/asap7/vmu/base
FLOW_NETLIST   ?= build/synth/vmu.v
FLOW_SDC       ?= $(firstword $(wildcard constraints/flow.sdc) $(FLOW_WORK)/minimal.sdc)
FLOW_THREADS   ?= 4
FLOW_CONFIG    ?= flow/config.mk
FLOW_EXTRA_SETTINGS ?=
CTS_HOOKS      := flow/clock_tree.tcl flow/port_buffers.tcl flow/macro_clocks.tcl flow/post_clock_tree.tcl flow/scan_reorder.tcl
ROUTE_HOOKS    := flow/fill.tcl
ECO_HOOKS      := flow/eco.tcl flow/eco_procs.tcl
BACK_END_HOOKS := $(CTS_HOOKS) $(ROUTE_HOOKS) $(ECO_HOOKS)
FLOW_SETTINGS  := $(FLOW_CONFIG) $(FLOW_EXTRA_SETTINGS) $(filter-out $(BACK_END_HOOKS),$(wildcard flow/*.tcl))
PLACED_DEF     ?= $(FLOW_WORK)/vmu_placed.def
PLACED_SDC     ?= $(FLOW_SDC)
PLACED_NETLIST ?= $(FLOW_WORK)/3_place.v
PLACED_PICTURE ?= doc/images/vmu_placed.png
POWER_SOURCES  ?= $(FLOW_WORK)/vmu_power_sources.toml

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-floorplan flow-place flow-ci flow-check flow-picture flow-sources flow-timing flow-paths \
  flow-cts flow-grt flow-route flow-eco flow-eco-bad flow-final flow-routed-picture flow-power flow-macro-libs flow-signoff-inputs flow-cells

# Take the netlist and constraints in. The constraints source their parts
# from their own folder, so they are read where they are.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(wildcard constraints/*.sdc) $(FLOW_SDC) $(FLOW_SETTINGS)
	@test -n "$(PNR_EXE)" || { echo "flow: PNR_EXE is not set"; exit 1; }
	mkdir -p $(FLOW_RESULTS)
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_NETLIST) $@

# Floorplan, pins, keep-out, scan flops, macros, taps and grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) do-1_synth do-floorplan

flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# Global placement, scan chains, repair and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-place

flow-place: $(FLOW_RESULTS)/3_place.odb

# Constraints, placement and supplies of the placed design, with its DEF
$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb scripts/check_placed.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/check_placed.tcl) RUN_LOG_NAME_STEM=3_check \
	  PLACED_ODB=$(FLOW_RESULTS)/3_place.odb PLACED_SDC=$(abspath $(PLACED_SDC)) \
	  PLACED_DEF=$(abspath $(PLACED_DEF)) PLACED_NETLIST=$(abspath $(PLACED_NETLIST))

# Floorplan and scan targets of the placed design
flow-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_CONFIG) \
	  --chains $(FLOW_WORK)/vmu_scan_chains.csv

flow-ci: flow-check flow-sources

# Layout picture, cut to 16 colours to keep it small
flow-picture: $(PLACED_DEF)
	mkdir -p $(dir $(PLACED_PICTURE))
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(FLOW_WORK)/vmu_placed_full.png \
	  LAYOUT_WIDTH=1000 openroad -no_splash -exit scripts/layout_image.tcl
	magick $(FLOW_WORK)/vmu_placed_full.png -colors 16 PNG8:$(PLACED_PICTURE)

# Bump landings for the drop analysis
flow-sources: $(PLACED_DEF)
	python3 scripts/bump_sources.py --def $(PLACED_DEF) --output $(POWER_SOURCES)
	python3 scripts/check_bump_sources.py --def $(PLACED_DEF) --sources $(POWER_SOURCES)

# Placed timing in the functional mode
TIMING_SDC ?= constraints/func.sdc
flow-timing: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/report_placed_timing.tcl) RUN_LOG_NAME_STEM=3_timing \
	  PLACED_ODB=$(FLOW_RESULTS)/3_place.odb TIMING_SDC=$(abspath $(TIMING_SDC))

# Clock trees, the constraints read again against them, and repair at both
# corners
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_HOOKS)
	$(FLOW_MAKE) do-cts

flow-cts: $(FLOW_RESULTS)/4_cts.odb

# Global routing with repair on its parasitics
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) do-5_1_grt

flow-grt: $(FLOW_RESULTS)/5_1_grt.odb

# Detailed routing and fill cells
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb $(ROUTE_HOOKS)
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell

# ECO on the routed layout, timed in the sign-off modes, whose database
# the finishing stages take as the routed one
ECO_SDC     ?= constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc
ECO_TIMING  := $(FLOW_REPORTS)/5_4_eco_timing.csv
ECO_CHANGES := $(FLOW_REPORTS)/5_4_eco_changes.txt
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(ECO_HOOKS) $(wildcard constraints/*.sdc) $(ECO_SDC) scripts/eco_table.py
	rm -f $(FLOW_RESULTS)/5_4_eco.odb $(ECO_TIMING) $(ECO_CHANGES)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$(FLOW_RESULTS)/5_4_eco.odb \
	  ECO_SDC_FILES="$(abspath $(ECO_SDC))" ECO_TIMING=$(ECO_TIMING) ECO_CHANGES=$(ECO_CHANGES)
	python3 scripts/eco_table.py --timing $(ECO_TIMING) --changes $(ECO_CHANGES) \
	  --output $(FLOW_REPORTS)/5_4_eco_table.rst
	cp $(FLOW_RESULTS)/5_4_eco.odb $@
	$(FLOW_MAKE) do-5_route.sdc

flow-route: $(FLOW_RESULTS)/5_route.odb

flow-eco: $(FLOW_RESULTS)/5_route.odb

# The ECO table must refuse a timing file that lacks the stage after
flow-eco-bad:
	mkdir -p $(FLOW_WORK)
	! python3 scripts/eco_table.py --timing tests/cases/eco_bad/timing.csv --changes tests/cases/eco_bad/changes.txt \
	  > $(FLOW_WORK)/eco_bad.log
	grep -q "FAIL the table could not be made: .* before and after cover different" $(FLOW_WORK)/eco_bad.log
	@echo "flow-eco-bad: the ECO table refused its bad input"

# Final report, DEF and netlist, and the GDS merged with the cells' views
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

flow-final: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds

# Routed layout picture, cut to 16 colours to keep it small
ROUTED_PICTURE ?= doc/images/vmu_routed.png
ROUTED_PICTURE_DEF ?= $(FLOW_RESULTS)/6_final.def
ROUTED_PICTURE_SPARES ?= 0
ROUTED_PICTURE_PIN_LAYERS ?= 0
flow-routed-picture: $(ROUTED_PICTURE_DEF) scripts/routed_image.tcl
	mkdir -p $(dir $(ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ROUTED_PICTURE_DEF) LAYOUT_IMAGE=$(FLOW_WORK)/vmu_routed_full.png \
	  LAYOUT_SPARES=$(ROUTED_PICTURE_SPARES) LAYOUT_PIN_LAYERS=$(ROUTED_PICTURE_PIN_LAYERS) \
	  LAYOUT_WIDTH=1000 openroad -no_splash -gui -exit scripts/routed_image.tcl
	magick $(FLOW_WORK)/vmu_routed_full.png -colors 16 PNG8:$(ROUTED_PICTURE)

# Drop-analysis sources at the bumps over the routed grid, with the
# workload window that gives the power
POWER_CONFIG ?= signoff/vmu.power.toml
POWER_WORKLOAD ?= test=workload
flow-power: $(FLOW_RESULTS)/6_final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(FLOW_RESULTS)/6_final.def --output $(FLOW_WORK)/vmu_final_sources.toml
	python3 scripts/check_bump_sources.py --def $(FLOW_RESULTS)/6_final.def --sources $(FLOW_WORK)/vmu_final_sources.toml
	{ echo "# Generated by scripts/bump_sources.py from the routed DEF (make flow-power)"; \
	  grep -v '^#' $(FLOW_WORK)/vmu_final_sources.toml; \
	  echo 'workload = "$(POWER_WORKLOAD)"'; \
	  echo 'from_ns = "power_window_start_ns"'; \
	  echo 'to_ns = "power_window_end_ns"'; } > $(POWER_CONFIG)

# Register-file Liberty for power, without the placeholder clock-pin tables
MACRO_LIBS := $(FLOW_WORK)/macro_libs/fakeregfile_32x46.lib $(FLOW_WORK)/macro_libs/fakeregfile_64x64.lib
$(FLOW_WORK)/macro_libs/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_liberty.py
	mkdir -p $(dir $@)
	python3 scripts/macro_liberty.py --input $< --output $@

flow-macro-libs: $(MACRO_LIBS)

# Everything that the sign-off configuration reads from the layout
flow-signoff-inputs: flow-final flow-macro-libs flow-power

# Threshold-voltage and hold-buffer shares of the routed design
flow-cells: $(FLOW_RESULTS)/6_final.def
	python3 scripts/check_cells.py --def $(FLOW_RESULTS)/6_final.def

# Ten worst setup paths of a mode at the slow corner, the issue pick loop and
# the head-latency path, on the routed netlist and its parasitics
KIT_LIB_DIR    ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_KIT_LIBS  := $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)))
PATHS_NETLIST  ?= $(FLOW_RESULTS)/6_final.v
PATHS_SPEF     ?= $(FLOW_RESULTS)/6_final.spef
PATHS_SDC      ?= constraints/func.sdc
PATHS_REPORT   ?= $(FLOW_WORK)/critical_paths.txt
flow-paths: $(FLOW_RESULTS)/6_final.def flow-macro-libs scripts/report_critical_paths.tcl
	TIMING_LIBS="$(SLOW_KIT_LIBS) $(MACRO_LIBS)" TIMING_NETLIST=$(PATHS_NETLIST) \
	  TIMING_SDC=$(PATHS_SDC) TIMING_SPEF=$(PATHS_SPEF) \
	  sta -no_init -no_splash -exit scripts/report_critical_paths.tcl > $(PATHS_REPORT)
	grep -A 40 'Critical paths: ten worst' $(PATHS_REPORT) | head -14

# Clock insertion delay, skew, tree cells and power at the slow corner, on
# the clock-tree database and on the final one with its parasitics
CLOCK_REPORT_SDC ?= constraints/func.sdc
CLOCK_REPORT_CORNER ?= slow
CLOCK_REPORT = $(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) CORNERS=$(CLOCK_REPORT_CORNER) \
  CLOCK_REPORT_SDC=$(abspath $(CLOCK_REPORT_SDC))

.PHONY: flow-clocks-cts flow-clocks
flow-clocks-cts: $(FLOW_RESULTS)/4_cts.odb scripts/clock_report.tcl
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=4_clock_report_$(CLOCK_REPORT_CORNER) CLOCK_REPORT_STAGE=cts \
	  CLOCK_REPORT_ODB=$(FLOW_RESULTS)/4_cts.odb CLOCK_REPORT_SPEF=

flow-clocks: flow-clocks-cts $(FLOW_RESULTS)/6_final.def scripts/clock_report.tcl
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=6_clock_report_$(CLOCK_REPORT_CORNER) CLOCK_REPORT_STAGE=final \
	  CLOCK_REPORT_ODB=$(FLOW_RESULTS)/6_final.odb CLOCK_REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef

# The flow's own stages and a script of the project's, for a layout that a
# caller's rules put together in a flow variant
.PHONY: flow-run-script flow-finish-stage flow-gds-stage
flow-run-script:
	$(FLOW_MAKE) run RUN_SCRIPT=$(RUN_SCRIPT) RUN_LOG_NAME_STEM=$(RUN_LOG_NAME_STEM)

flow-finish-stage:
	$(FLOW_MAKE) do-finish

flow-gds-stage:
	$(FLOW_MAKE) do-gds
