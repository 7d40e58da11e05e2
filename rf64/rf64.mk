# One-register-file derivative: the low-power part with its bank queues on
# the 64 x 64 register file, laid out in a 2:1 outline of its own, as
# release 1.7 (specification, Derivative with one register-file type)

RF64_WORK      := build/rf64
RF64_SRC       := $(RF64_WORK)/src
RF64_PATCHES   := $(LOWPOWER_PATCHES) rf64/one_register_file.patch $(CORE_FIX_PATCHES)
RF64_RTL       := $(addprefix $(RF64_SRC)/,$(filter-out rtl/vmu_rf_32x46.sv,$(RTL_SOURCES)))
RF64_SYNTH_DIR := $(RF64_WORK)/synth
RF64_CONFIG    := signoff/vmu_rf64.toml
RF64_SETTINGS_FILE := rf64/config.mk
RF64_DESIGN    := rf64/design.json

.PHONY: rf64-source rf64-synth rf64-bench

# Copy the frozen sources and apply the released patches, the low-power
# part's clock gates, the derivative's register files and the core-domain
# fixes of the status copy and the scan exit. The 32 x 46
# wrapper, which no instance takes, leaves the file list. Files whose
# content is unchanged keep their dates.
rf64-source:
	mkdir -p $(RF64_SRC)
	new=$$(mktemp -d $(RF64_WORK)/src.XXXXXX) && \
	cp -r $(ECO_COPIED) $$new/ && \
	for patch in $(RF64_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $$new < $$patch || exit 1; \
	done && \
	rm $$new/rtl/vmu_rf_32x46.sv && \
	rsync -rc --delete $$new/ $(RF64_SRC)/ && \
	rm -rf $$new

# Synthesize the patched RTL as the low-power part's was, without the full
# adder. The timing model writer leaves out a cell's arcs from one output to
# another, which of the cells that synthesis may use only FAx1 has (CON to
# SN), as the 900 MHz grade found (run grade-02). With full adders in the
# netlist the derivative's model read the store port's setup 13 to 19 ps
# short of the block's (run rf64-01). The routed netlist holds no FAx1, since
# repair only sizes and buffers.
RF64_SYNTH_DONT_USE := FAx1_ASAP7_75t_*

rf64-synth: rf64-source
	$(MAKE) --no-print-directory $(RF64_SYNTH_DIR)/vmu.v SYNTH_DIR=$(RF64_SYNTH_DIR) RTL_SOURCES="$(RF64_RTL)" \
	  SYNTH_LATE_DERATE=$(LOWPOWER_LATE_DERATE) SYNTH_DONT_USE="$(RF64_SYNTH_DONT_USE)"

# Lock, design description and bench of the patched RTL, for every landing
rf64-bench: rf64-source
	signoff run $(RF64_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/rf64-bench

# The derivative's layout runs the released flow scripts in a work folder
# of its own, with its own settings, chain file, placed DEF and netlist
# and power sources
RF64_FLOW_WORK := $(abspath build/flowrf64)
RF64_RESULTS   := $(RF64_FLOW_WORK)/results/asap7/vmu/base
RF64_REPORTS   := $(RF64_FLOW_WORK)/reports/asap7/vmu/base
RF64_CHAINS    := $(RF64_FLOW_WORK)/vmu_scan_chains.csv
RF64_FLOW       = $(MAKE) --no-print-directory FLOW_WORK=$(RF64_FLOW_WORK) \
  FLOW_CONFIG=$(RF64_SETTINGS_FILE) FLOW_EXTRA_SETTINGS="flow/config.mk lowpower/config.mk" FLOW_NETLIST=$(RF64_SYNTH_DIR)/vmu.v \
  PLACED_NETLIST=$(RF64_FLOW_WORK)/3_place.v FINAL_NETLIST=$(RF64_RESULTS)/6_final.v \
  PLACED_PICTURE=doc/images/vmu_rf64_placed.png ROUTED_PICTURE=doc/images/vmu_rf64_routed.png \
  POWER_CONFIG=signoff/vmu_rf64.power.toml PATHS_REPORT=$(RF64_FLOW_WORK)/critical_paths.txt \
  SYNTH_DIR=$(RF64_SYNTH_DIR) RTL_SOURCES="$(RF64_RTL)" EQUIV_DIR=$(RF64_WORK)/equiv

.PHONY: rf64-place rf64-early rf64-equiv-place rf64-grt rf64-route
rf64-place: rf64-synth
	$(RF64_FLOW) flow-place flow-check

rf64-grt: rf64-synth
	$(RF64_FLOW) flow-grt

rf64-route: rf64-synth
	$(RF64_FLOW) flow-route

# Clock trees, routing, the ECO on the routed layout, and the finishing
# stages, as for the 800 MHz part
.PHONY: rf64-base
rf64-base: rf64-synth
	$(RF64_FLOW) flow-final

# Spare cells in the routed layout's filler with the spare base's scripts,
# in a flow variant of the derivative's own work folder. Spares put in at
# placement would be stitched into the chains, and repair could buffer
# their tie nets.
RF64_SPARE_VARIANT := spares
RF64_SPARE_RESULTS := $(RF64_FLOW_WORK)/results/asap7/vmu/$(RF64_SPARE_VARIANT)
RF64_SPARE_REPORTS := $(RF64_FLOW_WORK)/reports/asap7/vmu/$(RF64_SPARE_VARIANT)
RF64_SPARE_FLOW     = $(RF64_FLOW) FLOW_VARIANT=$(RF64_SPARE_VARIANT)
RF64_SPARE_PLAN    := $(RF64_FLOW_WORK)/spare_plan.tcl

# The data queues' register files are 28 um tall and stand 3.24 um above the
# core's south edge. A group's point kept 1 um from them finds no place in
# the rows under them, whose cells then lay 33.6 um from the nearest group
# (run rf64-01); at 0.5 um a group takes those rows.
RF64_SPARE_CLEARANCE := 0.5

$(RF64_SPARE_PLAN): $(RF64_RESULTS)/6_final.def scripts/spare_plan.py
	set -o pipefail; python3 scripts/spare_plan.py --def $< --lef-dir $(KIT_LEF_DIR) --clearance $(RF64_SPARE_CLEARANCE) \
	  --output $@ | tee $(RF64_FLOW_WORK)/spare_plan.log

$(RF64_SPARE_RESULTS)/5_route.odb: $(RF64_SPARE_PLAN) $(RF64_RESULTS)/6_final.odb eco/spares.tcl flow/eco_procs.tcl
	mkdir -p $(RF64_SPARE_RESULTS) $(RF64_SPARE_REPORTS)
	$(RF64_SPARE_FLOW) flow-run-script RUN_SCRIPT=$(abspath eco/spares.tcl) RUN_LOG_NAME_STEM=5_5_spares \
	  SPARE_INPUT=$(RF64_RESULTS)/6_final.odb SPARE_PLAN=$(abspath $<) SPARE_OUTPUT=$@ \
	  SPARE_CHANGES=$(RF64_SPARE_REPORTS)/5_5_spares_changes.txt
	cp $(RF64_RESULTS)/5_route.sdc $(RF64_SPARE_RESULTS)/5_route.sdc

$(RF64_SPARE_RESULTS)/6_final.def: $(RF64_SPARE_RESULTS)/5_route.odb
	$(RF64_SPARE_FLOW) flow-finish-stage

$(RF64_SPARE_RESULTS)/6_final.gds: $(RF64_SPARE_RESULTS)/6_final.def
	$(RF64_SPARE_FLOW) flow-gds-stage

.PHONY: rf64-final
rf64-final: rf64-base
	$(MAKE) --no-print-directory $(RF64_SPARE_RESULTS)/6_final.def $(RF64_SPARE_RESULTS)/6_final.gds

# Hand-off views and tables of the derivative, with its chain table and
# spare map
RF64_HANDOFF_DIR := build/handoff-rf64
RF64_HANDOFF = $(RF64_FLOW) HANDOFF_RESULTS=$(RF64_SPARE_RESULTS) \
  HANDOFF_LAYOUT="$(RF64_SPARE_RESULTS)/6_final.def $(RF64_SPARE_RESULTS)/6_final.gds" \
  HANDOFF_DIR=$(RF64_HANDOFF_DIR) HANDOFF_COMMITTED=views/rf64 HANDOFF_DOC=doc/layout/rf64 \
  ABSTRACT_WORK=build/abstract-rf64
RF64_SPARE_TITLE := Spare groups of the one-register-file derivative

.PHONY: rf64-handoff rf64-handoff-views rf64-signoff-inputs rf64-own-checks signoff-rf64

$(RF64_HANDOFF_DIR)/doc/chains.rst: $(RF64_CHAINS) scripts/chain_table.py checks/scan_chains.py
	python3 scripts/chain_table.py --chains $(RF64_CHAINS) --kit $(CELL_MODEL_DIR) \
	  --title "Chains of the one-register-file derivative" --output $@

rf64-handoff: rf64-final
	$(MAKE) --no-print-directory $(RF64_HANDOFF_DIR)/doc/chains.rst
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(RF64_SPARE_RESULTS)/6_final.def \
	  CHECK_FLOW_CONFIG=$(RF64_SETTINGS_FILE) SPARE_MAP=$(RF64_HANDOFF_DIR)/doc/spares.rst \
	  SPARE_TITLE="$(RF64_SPARE_TITLE)"
	$(RF64_HANDOFF) handoff

# Copy the views and the tables into their committed places
rf64-handoff-views: rf64-handoff
	$(RF64_HANDOFF) handoff-views
	cp $(RF64_HANDOFF_DIR)/doc/chains.rst $(RF64_HANDOFF_DIR)/doc/spares.rst doc/layout/rf64/

# Bump landings over the routed grid, as the derivative's power file
.PHONY: rf64-power
rf64-power: rf64-final
	$(MAKE) --no-print-directory signoff/vmu_rf64.power.toml

signoff/vmu_rf64.power.toml: $(RF64_SPARE_RESULTS)/6_final.def scripts/bump_sources.py scripts/check_bump_sources.py
	mkdir -p $(RF64_WORK)
	python3 scripts/bump_sources.py --def $< --output $(RF64_WORK)/power_sources.toml
	python3 scripts/check_bump_sources.py --def $< --sources $(RF64_WORK)/power_sources.toml
	{ echo "# Generated by scripts/bump_sources.py from the derivative's routed DEF (make rf64-power)"; \
	  grep -v '^#' $(RF64_WORK)/power_sources.toml; \
	  echo 'workload = "test=workload"'; \
	  echo 'from_ns = "power_window_start_ns"'; \
	  echo 'to_ns = "power_window_end_ns"'; } > $@

# Everything that the derivative's sign-off configuration reads
rf64-signoff-inputs: rf64-power rf64-handoff
	$(RF64_FLOW) flow-macro-libs
	$(MAKE) --no-print-directory flow-macro-libs

# The project's own checks on the derivative: bench, reset, scan, BIST,
# targets and mode buffers on the patched RTL and the routed netlist,
# the four-state bench on the routed netlist too, the spare report, the
# timing models, and the routed netlist's equivalence with the patched
# RTL
RF64_CHECKS = CHECK_NETLIST=$(RF64_SPARE_RESULTS)/6_final.v CHECK_DEF=$(RF64_SPARE_RESULTS)/6_final.def \
  CHECK_CHAINS=$(RF64_CHAINS) CHECK_FLOW_CONFIG=$(RF64_SETTINGS_FILE) CHECK_FLOORPLAN_ARGS=--routed \
  CHECK_RTL="$(RF64_RTL)" CHECK_WORK=build/checks-rf64 BENCH_DESIGN=rf64/design.json CHECK_SCAN_EXIT=1
rf64-own-checks:
	verdict=0; \
	$(MAKE) --no-print-directory check-bench check-reset check-scan check-bist-cells check-targets check-modes \
	  $(RF64_CHECKS) || verdict=1; \
	$(MAKE) --no-print-directory rf64-bist-rtl || verdict=1; \
	$(MAKE) --no-print-directory check-bench $(RF64_CHECKS) CHECK_RTL=$(RF64_SPARE_RESULTS)/6_final.v \
	  CHECK_WORK=build/checks-rf64-netlist || verdict=1; \
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(RF64_SPARE_RESULTS)/6_final.def \
	  CHECK_FLOW_CONFIG=$(RF64_SETTINGS_FILE) SPARE_MAP=build/checks-rf64/spares.rst \
	  SPARE_TITLE="$(RF64_SPARE_TITLE)" || verdict=1; \
	$(RF64_HANDOFF) check-abstract || verdict=1; \
	$(MAKE) --no-print-directory equiv-final FINAL_NETLIST=$(RF64_SPARE_RESULTS)/6_final.v SYNTH_DIR=$(RF64_SYNTH_DIR) \
	  RTL_SOURCES="$(RF64_RTL)" EQUIV_DIR=$(RF64_WORK)/equiv || verdict=1; \
	exit $$verdict

# Whole sign-off of the derivative, then the own checks on it
signoff-rf64: rf64-signoff-inputs
	signoff run $(RF64_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vmu_rf64; \
	  verdict=$$?; \
	  $(MAKE) --no-print-directory rf64-own-checks || verdict=1; \
	  exit $$verdict

# Early sign-off of the derivative's placed layout: constraints and taps
rf64-early: rf64-place
	$(RF64_FLOW) $(RF64_FLOW_WORK)/vmu_placed.def flow-macro-libs
	signoff run $(RF64_CONFIG) --early $(RF64_FLOW_WORK)/vmu_placed.def --out $(SIGNOFF_OUT)/early-rf64

# First placed timing: the placed database with wire parasitics estimated
# from the placement, ideal clocks, in each sign-off mode of the 800 MHz
# part; every setup endpoint under +30 ps at SS and every hold endpoint
# under it at SS and FF, by class
.PHONY: rf64-placed-timing rf64-congestion rf64-bist-rtl
rf64-placed-timing: rf64-place
	$(RF64_FLOW) grade-endpoints GRADE_CONSTRAINTS=constraints GRADE_VTS="RVT LVT" ENDPOINT_IDEAL_CLOCKS=1 \
	  ENDPOINT_ODB=$(RF64_RESULTS)/3_place.odb ENDPOINT_TIMER="$(PNR_EXE) -no_init -no_splash -exit" \
	  ENDPOINT_WORK=$(RF64_WORK)/placed_timing ENDPOINT_BOUND=30 ENDPOINT_PLAN=rf64 ENDPOINT_LIST_BELOW=0 \
	  ENDPOINT_TITLE="The one-register-file derivative's placed layout at 1.25 ns"

# Global-route overflow along the north edge, over the keep-out and
# elsewhere, at every fifth iteration and at the end
rf64-congestion: scripts/congestion_regions.py
	python3 scripts/congestion_regions.py --config $(RF64_SETTINGS_FILE) \
	  $(wildcard $(foreach step,5 10 15 20 25,$(RF64_REPORTS)/congestion-$(step).rpt) $(RF64_REPORTS)/congestion.rpt)

# BIST through the TAP with no stuck cell, then with one in a used cell and
# one in the upper half of a bank queue's macro, on the patched RTL as it
# stands, so that a fault planted in it stays
rf64-bist-rtl:
	test -d $(RF64_SRC) || $(MAKE) --no-print-directory rf64-source
	$(MAKE) --no-print-directory check-bist-cells CHECK_NETLIST="$(RF64_RTL)" CHECK_WORK=build/checks-rf64-rtl

# Power breakdown of the derivative's sign-off power report against the
# low-power part's power check (make rf64-lp-power)
LOWPOWER_POWER_SIGNOFF ?= $(SIGNOFF_OUT)/lp-07-power
RF64_POWER_SIGNOFF     ?= $(SIGNOFF_OUT)/vmu_rf64
.PHONY: rf64-lp-power rf64-power-table
rf64-lp-power: lp-signoff-inputs
	signoff run $(LOWPOWER_CONFIG) --only power --out $(LOWPOWER_POWER_SIGNOFF)

rf64-power-table:
	python3 scripts/power_table.py --signoff $(RF64_POWER_SIGNOFF) --netlist $(RF64_SPARE_RESULTS)/6_final.v \
	  --title "One-register-file derivative" --against $(LOWPOWER_POWER_SIGNOFF) \
	  --against-netlist $(LOWPOWER_SPARE_RESULTS)/6_final.v --against-title "Low-power part" \
	  --output $(RF64_WORK)/power.rst --csv $(RF64_WORK)/power.csv

# The placed netlist proved equal to the patched RTL
rf64-equiv-place: rf64-place
	$(RF64_FLOW) equiv-place

# Checks of every landing: lock, design and bench of the derivative, the
# proof of its RTL against the low-power part's with its bad case, the
# comparison of the register-file models, and its floorplan and placement
# with the floorplan check and its bad cases
rf64-ci: rf64-bench rf64-proof rf64-proof-bad rf64-model-lemma rf64-model-lemma-bad rf64-place rf64-floorplan-bad

# Ten worst setup paths, cell shares, clock latency and skew, and the
# routed picture with the macros, keep-out, pins by layer and spare groups
.PHONY: rf64-paths rf64-cells rf64-clocks rf64-picture rf64-placed-picture
rf64-paths:
	$(RF64_FLOW) flow-paths PATHS_NETLIST=$(RF64_SPARE_RESULTS)/6_final.v PATHS_SPEF=$(RF64_SPARE_RESULTS)/6_final.spef
rf64-cells:
	python3 scripts/check_cells.py --def $(RF64_SPARE_RESULTS)/6_final.def
rf64-clocks:
	$(RF64_FLOW) flow-clocks
rf64-picture:
	$(RF64_FLOW) flow-routed-picture ROUTED_PICTURE_DEF=$(RF64_SPARE_RESULTS)/6_final.def ROUTED_PICTURE_SPARES=1
rf64-placed-picture:
	$(RF64_FLOW) flow-picture


include rf64/floorplan.mk

include rf64/proof.mk
