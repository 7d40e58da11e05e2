# 3:2 derivative of release 1.4's 800 MHz part, as release 1.5

DERIVATIVE_WORK      := build/d3to2
DERIVATIVE_CONFIG    := signoff/vmu_3to2.toml
DERIVATIVE_SETTINGS_FILE := derivative/config.mk

# Sources and netlist: the metal revision's, as make metal-source and
# make metal-synth build them. The derivative changes no RTL.
.PHONY: derivative-source derivative-synth
derivative-source: metal-source
derivative-synth: metal-synth

# The derivative's layout runs the released flow scripts in a work folder
# of its own, with its own settings, chain file, placed DEF and netlist
# and power sources
DERIVATIVE_FLOW_WORK := $(abspath build/flow3to2)
DERIVATIVE_RESULTS   := $(DERIVATIVE_FLOW_WORK)/results/asap7/vmu/base
DERIVATIVE_REPORTS   := $(DERIVATIVE_FLOW_WORK)/reports/asap7/vmu/base
DERIVATIVE_CHAINS    := $(DERIVATIVE_FLOW_WORK)/vmu_scan_chains.csv
DERIVATIVE_FLOW       = $(MAKE) --no-print-directory FLOW_WORK=$(DERIVATIVE_FLOW_WORK) \
  FLOW_CONFIG=$(DERIVATIVE_SETTINGS_FILE) FLOW_EXTRA_SETTINGS=flow/config.mk FLOW_NETLIST=$(METAL_SYNTH_DIR)/vmu.v \
  PLACED_NETLIST=$(DERIVATIVE_FLOW_WORK)/3_place.v FINAL_NETLIST=$(DERIVATIVE_RESULTS)/6_final.v \
  PLACED_PICTURE=doc/images/vmu_3to2_placed.png ROUTED_PICTURE=doc/images/vmu_3to2_routed.png \
  POWER_CONFIG=signoff/vmu_3to2.power.toml PATHS_REPORT=$(DERIVATIVE_FLOW_WORK)/critical_paths.txt \
  SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_SOURCES="$(METAL_RTL)" EQUIV_DIR=$(DERIVATIVE_WORK)/equiv

.PHONY: derivative-place derivative-early derivative-equiv-place derivative-grt derivative-route
derivative-place: derivative-synth
	$(DERIVATIVE_FLOW) flow-place flow-check

derivative-grt: derivative-synth
	$(DERIVATIVE_FLOW) flow-grt

derivative-route: derivative-synth
	$(DERIVATIVE_FLOW) flow-route

# First placed timing: the placed database with wire parasitics estimated
# from the placement, ideal clocks, in each sign-off mode of the 800 MHz
# part; every setup endpoint under +30 ps at SS and every hold endpoint
# under it at SS and FF, by class
.PHONY: derivative-placed-timing
derivative-placed-timing: derivative-place
	$(DERIVATIVE_FLOW) grade-endpoints GRADE_CONSTRAINTS=constraints GRADE_VTS="RVT LVT" ENDPOINT_IDEAL_CLOCKS=1 \
	  ENDPOINT_ODB=$(DERIVATIVE_RESULTS)/3_place.odb ENDPOINT_TIMER="$(PNR_EXE) -no_init -no_splash -exit" \
	  ENDPOINT_WORK=$(DERIVATIVE_WORK)/placed_timing ENDPOINT_BOUND=30 ENDPOINT_PLAN=derivative ENDPOINT_LIST_BELOW=0 \
	  ENDPOINT_TITLE="The 3:2 derivative's placed layout at 1.25 ns"

# Clock trees, routing, the ECO on the routed layout, and the finishing
# stages, as for the 800 MHz part
.PHONY: derivative-base
derivative-base: derivative-synth
	$(DERIVATIVE_FLOW) flow-final

# Spare cells in the routed layout's filler with the spare base's scripts,
# in a flow variant of the derivative's own work folder. Spares put in at
# placement would be stitched into the chains, and repair could buffer
# their tie nets.
DERIVATIVE_SPARE_VARIANT := spares
DERIVATIVE_SPARE_RESULTS := $(DERIVATIVE_FLOW_WORK)/results/asap7/vmu/$(DERIVATIVE_SPARE_VARIANT)
DERIVATIVE_SPARE_REPORTS := $(DERIVATIVE_FLOW_WORK)/reports/asap7/vmu/$(DERIVATIVE_SPARE_VARIANT)
DERIVATIVE_SPARE_FLOW     = $(DERIVATIVE_FLOW) FLOW_VARIANT=$(DERIVATIVE_SPARE_VARIANT)
DERIVATIVE_SPARE_PLAN    := $(DERIVATIVE_WORK)/spare_plan.tcl

$(DERIVATIVE_SPARE_PLAN): $(DERIVATIVE_RESULTS)/6_final.def scripts/spare_plan.py
	mkdir -p $(DERIVATIVE_WORK)
	set -o pipefail; python3 scripts/spare_plan.py --def $< --lef-dir $(KIT_LEF_DIR) --output $@ | tee $(DERIVATIVE_WORK)/spare_plan.log

$(DERIVATIVE_SPARE_RESULTS)/5_route.odb: $(DERIVATIVE_SPARE_PLAN) $(DERIVATIVE_RESULTS)/6_final.odb eco/spares.tcl flow/eco_procs.tcl
	mkdir -p $(DERIVATIVE_SPARE_RESULTS) $(DERIVATIVE_SPARE_REPORTS)
	$(DERIVATIVE_SPARE_FLOW) flow-run-script RUN_SCRIPT=$(abspath eco/spares.tcl) RUN_LOG_NAME_STEM=5_5_spares \
	  SPARE_INPUT=$(DERIVATIVE_RESULTS)/6_final.odb SPARE_PLAN=$(abspath $<) SPARE_OUTPUT=$@ \
	  SPARE_CHANGES=$(DERIVATIVE_SPARE_REPORTS)/5_5_spares_changes.txt
	cp $(DERIVATIVE_RESULTS)/5_route.sdc $(DERIVATIVE_SPARE_RESULTS)/5_route.sdc

$(DERIVATIVE_SPARE_RESULTS)/6_final.def: $(DERIVATIVE_SPARE_RESULTS)/5_route.odb
	$(DERIVATIVE_SPARE_FLOW) flow-finish-stage

$(DERIVATIVE_SPARE_RESULTS)/6_final.gds: $(DERIVATIVE_SPARE_RESULTS)/6_final.def
	$(DERIVATIVE_SPARE_FLOW) flow-gds-stage

.PHONY: derivative-final
derivative-final: derivative-base
	$(MAKE) --no-print-directory $(DERIVATIVE_SPARE_RESULTS)/6_final.def $(DERIVATIVE_SPARE_RESULTS)/6_final.gds

# Bump landings over the routed grid, as the derivative's power file
.PHONY: derivative-power
derivative-power: derivative-final
	$(MAKE) --no-print-directory signoff/vmu_3to2.power.toml

signoff/vmu_3to2.power.toml: $(DERIVATIVE_SPARE_RESULTS)/6_final.def scripts/bump_sources.py scripts/check_bump_sources.py
	python3 scripts/bump_sources.py --def $< --output $(DERIVATIVE_WORK)/power_sources.toml
	python3 scripts/check_bump_sources.py --def $< --sources $(DERIVATIVE_WORK)/power_sources.toml
	{ echo "# Generated by scripts/bump_sources.py from the derivative's routed DEF (make derivative-power)"; \
	  grep -v '^#' $(DERIVATIVE_WORK)/power_sources.toml; \
	  echo 'workload = "test=workload"'; \
	  echo 'from_ns = "power_window_start_ns"'; \
	  echo 'to_ns = "power_window_end_ns"'; } > $@

# Hand-off views and tables of the derivative, with its chain table and
# spare map
DERIVATIVE_HANDOFF_DIR := build/handoff-3to2
DERIVATIVE_HANDOFF = $(DERIVATIVE_FLOW) HANDOFF_RESULTS=$(DERIVATIVE_SPARE_RESULTS) \
  HANDOFF_LAYOUT="$(DERIVATIVE_SPARE_RESULTS)/6_final.def $(DERIVATIVE_SPARE_RESULTS)/6_final.gds" \
  HANDOFF_DIR=$(DERIVATIVE_HANDOFF_DIR) HANDOFF_COMMITTED=views/3to2 HANDOFF_DOC=doc/layout/3to2 \
  ABSTRACT_WORK=build/abstract-3to2
DERIVATIVE_SPARE_TITLE := Spare groups of the 3:2 derivative

.PHONY: derivative-handoff derivative-handoff-views derivative-signoff-inputs derivative-own-checks signoff-3to2

$(DERIVATIVE_HANDOFF_DIR)/doc/chains.rst: $(DERIVATIVE_CHAINS) scripts/chain_table.py checks/scan_chains.py
	python3 scripts/chain_table.py --chains $(DERIVATIVE_CHAINS) --kit $(CELL_MODEL_DIR) \
	  --title "Chains of the 3:2 derivative" --output $@

derivative-handoff: derivative-final
	$(MAKE) --no-print-directory $(DERIVATIVE_HANDOFF_DIR)/doc/chains.rst
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(DERIVATIVE_SPARE_RESULTS)/6_final.def \
	  CHECK_FLOW_CONFIG=$(DERIVATIVE_SETTINGS_FILE) SPARE_MAP=$(DERIVATIVE_HANDOFF_DIR)/doc/spares.rst \
	  SPARE_TITLE="$(DERIVATIVE_SPARE_TITLE)"
	$(DERIVATIVE_HANDOFF) handoff

# Copy the views and the tables into their committed places
derivative-handoff-views: derivative-handoff
	$(DERIVATIVE_HANDOFF) handoff-views
	cp $(DERIVATIVE_HANDOFF_DIR)/doc/chains.rst $(DERIVATIVE_HANDOFF_DIR)/doc/spares.rst doc/layout/3to2/

# Everything that the derivative's sign-off configuration reads
derivative-signoff-inputs: derivative-power derivative-handoff
	$(DERIVATIVE_FLOW) flow-macro-libs
	$(MAKE) --no-print-directory flow-macro-libs

# The project's own checks on the derivative: bench, reset, scan, BIST,
# targets and mode buffers on the revision's RTL and the routed netlist,
# the four-state bench on the routed netlist too, the spare report, the
# timing models, and the routed netlist's equivalence with the revision's
# RTL
DERIVATIVE_CHECKS = CHECK_NETLIST=$(DERIVATIVE_SPARE_RESULTS)/6_final.v CHECK_DEF=$(DERIVATIVE_SPARE_RESULTS)/6_final.def \
  CHECK_CHAINS=$(DERIVATIVE_CHAINS) CHECK_FLOW_CONFIG=$(DERIVATIVE_SETTINGS_FILE) CHECK_FLOORPLAN_ARGS=--routed \
  CHECK_RTL="$(METAL_RTL)" CHECK_WORK=build/checks-3to2 BENCH_DESIGN=eco/metal_design.json
derivative-own-checks:
	verdict=0; \
	$(MAKE) --no-print-directory own-checks $(DERIVATIVE_CHECKS) || verdict=1; \
	$(MAKE) --no-print-directory check-bench $(DERIVATIVE_CHECKS) CHECK_RTL=$(DERIVATIVE_SPARE_RESULTS)/6_final.v \
	  CHECK_WORK=build/checks-3to2-netlist || verdict=1; \
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(DERIVATIVE_SPARE_RESULTS)/6_final.def \
	  CHECK_FLOW_CONFIG=$(DERIVATIVE_SETTINGS_FILE) SPARE_MAP=build/checks-3to2/spares.rst \
	  SPARE_TITLE="$(DERIVATIVE_SPARE_TITLE)" || verdict=1; \
	$(DERIVATIVE_HANDOFF) check-abstract || verdict=1; \
	$(MAKE) --no-print-directory equiv-final FINAL_NETLIST=$(DERIVATIVE_SPARE_RESULTS)/6_final.v SYNTH_DIR=$(METAL_SYNTH_DIR) \
	  RTL_SOURCES="$(METAL_RTL)" EQUIV_DIR=$(DERIVATIVE_WORK)/equiv || verdict=1; \
	exit $$verdict

# Whole sign-off of the derivative, then the own checks on it
signoff-3to2: derivative-signoff-inputs
	signoff run $(DERIVATIVE_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vmu_3to2; \
	  verdict=$$?; \
	  $(MAKE) --no-print-directory derivative-own-checks || verdict=1; \
	  exit $$verdict

# Lock, design description and bench of the derivative, for every landing
.PHONY: derivative-bench derivative-ci derivative-early derivative-equiv-place
derivative-bench: derivative-source
	signoff run $(DERIVATIVE_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/3to2-bench

# Early sign-off of the derivative's placed layout: constraints and taps
derivative-early: derivative-place
	$(DERIVATIVE_FLOW) $(DERIVATIVE_FLOW_WORK)/vmu_placed.def flow-macro-libs
	signoff run $(DERIVATIVE_CONFIG) --early $(DERIVATIVE_FLOW_WORK)/vmu_placed.def --out $(SIGNOFF_OUT)/early-3to2

# The placed netlist proved equal to the revision's RTL
derivative-equiv-place: derivative-place
	$(DERIVATIVE_FLOW) equiv-place

# Checks of every landing: lock, design and bench of the derivative, its
# floorplan and placement with the floorplan check
derivative-ci: derivative-bench derivative-place

# Ten worst setup paths, cell shares, clock latency and skew, and the
# routed picture with the macros, keep-out, pins by layer and spare groups
.PHONY: derivative-paths derivative-cells derivative-clocks derivative-picture derivative-placed-picture
derivative-paths:
	$(DERIVATIVE_FLOW) flow-paths PATHS_NETLIST=$(DERIVATIVE_SPARE_RESULTS)/6_final.v PATHS_SPEF=$(DERIVATIVE_SPARE_RESULTS)/6_final.spef
derivative-cells:
	python3 scripts/check_cells.py --def $(DERIVATIVE_SPARE_RESULTS)/6_final.def
derivative-clocks:
	$(DERIVATIVE_FLOW) flow-clocks
derivative-picture:
	$(DERIVATIVE_FLOW) flow-routed-picture ROUTED_PICTURE_DEF=$(DERIVATIVE_SPARE_RESULTS)/6_final.def ROUTED_PICTURE_SPARES=1 \
	  ROUTED_PICTURE_PIN_LAYERS=1
derivative-placed-picture:
	$(DERIVATIVE_FLOW) flow-picture

# Global-route overflow along the north edge, over the keep-out and
# elsewhere, at every fifth iteration and at the end
.PHONY: derivative-congestion
derivative-congestion: scripts/congestion_regions.py
	python3 scripts/congestion_regions.py --config $(DERIVATIVE_SETTINGS_FILE) \
	  $(foreach step,5 10 15 20 25,$(DERIVATIVE_REPORTS)/congestion-$(step).rpt) $(DERIVATIVE_REPORTS)/congestion.rpt
