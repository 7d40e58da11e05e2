# 800 MHz part of release 1.8: the metal revision's function with the fixes
# of the status copy in a core reset and of the scan exit, laid out anew in
# the revision's place

FIX800_WORK     := build/fix800
FIX800_SRC      := $(FIX800_WORK)/src
FIX800_PATCHES  := $(METAL_PATCHES) $(CORE_FIX_PATCHES)
FIX800_RTL      := $(addprefix $(FIX800_SRC)/,$(RTL_SOURCES))
FIX800_SYNTH_DIR ?= $(FIX800_WORK)/synth
FIX800_CONFIG   := signoff/vmu_800.toml
FIX800_SETTINGS_FILE := fix800/config.mk
FIX800_DESIGN   := fix800/design.json

.PHONY: fix800-source fix800-synth fix800-bench

# Copy the frozen sources and apply the released ECO's patch, the metal
# revision's and the fixes. Files whose content is unchanged keep their
# dates.
fix800-source:
	mkdir -p $(FIX800_SRC)
	new=$$(mktemp -d $(FIX800_WORK)/src.XXXXXX) && \
	cp -r $(ECO_COPIED) $$new/ && \
	for patch in $(FIX800_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $$new < $$patch || exit 1; \
	done && \
	rsync -rc --delete $$new/ $(FIX800_SRC)/ && \
	rm -rf $$new

# Synthesize the patched RTL as the released RTL was
fix800-synth: fix800-source
	$(MAKE) --no-print-directory $(FIX800_SYNTH_DIR)/vmu.v SYNTH_DIR=$(FIX800_SYNTH_DIR) RTL_SOURCES="$(FIX800_RTL)"

# Lock, design description and bench of the patched RTL, for every landing
fix800-bench: fix800-source
	signoff run $(FIX800_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/fix800-bench

# The part's layout runs the released flow scripts in a work folder
# of its own, with its own settings, chain file, placed DEF and netlist
# and power sources
FIX800_FLOW_WORK ?= $(abspath build/flow800)
FIX800_RESULTS   := $(FIX800_FLOW_WORK)/results/asap7/vmu/base
FIX800_REPORTS   := $(FIX800_FLOW_WORK)/reports/asap7/vmu/base
FIX800_CHAINS    := $(FIX800_FLOW_WORK)/vmu_scan_chains.csv
FIX800_FLOW       = $(MAKE) --no-print-directory FLOW_WORK=$(FIX800_FLOW_WORK) \
  FLOW_CONFIG=$(FIX800_SETTINGS_FILE) FLOW_EXTRA_SETTINGS=flow/config.mk FLOW_NETLIST=$(FIX800_SYNTH_DIR)/vmu.v \
  PLACED_NETLIST=$(FIX800_FLOW_WORK)/3_place.v FINAL_NETLIST=$(FIX800_RESULTS)/6_final.v \
  PLACED_PICTURE=doc/images/vmu_800_placed.png ROUTED_PICTURE=doc/images/vmu_800_routed.png \
  POWER_CONFIG=signoff/vmu.power.toml PATHS_REPORT=$(FIX800_FLOW_WORK)/critical_paths.txt \
  SYNTH_DIR=$(FIX800_SYNTH_DIR) RTL_SOURCES="$(FIX800_RTL)" EQUIV_DIR=$(FIX800_WORK)/equiv

.PHONY: fix800-place fix800-early fix800-equiv-place fix800-grt fix800-route
fix800-place: fix800-synth
	$(FIX800_FLOW) flow-place flow-check

fix800-grt: fix800-synth
	$(FIX800_FLOW) flow-grt

fix800-route: fix800-synth
	$(FIX800_FLOW) flow-route

# Clock trees, routing, the ECO on the routed layout, and the finishing
# stages, as for the 800 MHz part
.PHONY: fix800-base
fix800-base: fix800-synth
	$(FIX800_FLOW) flow-final

# Spare cells in the routed layout's filler with the spare base's scripts,
# in a flow variant of the part's own work folder. Spares put in at
# placement would be stitched into the chains, and repair could buffer
# their tie nets.
FIX800_SPARE_VARIANT := spares
FIX800_SPARE_RESULTS := $(FIX800_FLOW_WORK)/results/asap7/vmu/$(FIX800_SPARE_VARIANT)
FIX800_SPARE_REPORTS := $(FIX800_FLOW_WORK)/reports/asap7/vmu/$(FIX800_SPARE_VARIANT)
FIX800_SPARE_FLOW     = $(FIX800_FLOW) FLOW_VARIANT=$(FIX800_SPARE_VARIANT)
FIX800_SPARE_PLAN    := $(FIX800_FLOW_WORK)/spare_plan.tcl

$(FIX800_SPARE_PLAN): $(FIX800_RESULTS)/6_final.def scripts/spare_plan.py
	set -o pipefail; python3 scripts/spare_plan.py --def $< --lef-dir $(KIT_LEF_DIR) --output $@ | tee $(FIX800_FLOW_WORK)/spare_plan.log

$(FIX800_SPARE_RESULTS)/5_route.odb: $(FIX800_SPARE_PLAN) $(FIX800_RESULTS)/6_final.odb eco/spares.tcl flow/eco_procs.tcl
	mkdir -p $(FIX800_SPARE_RESULTS) $(FIX800_SPARE_REPORTS)
	$(FIX800_SPARE_FLOW) flow-run-script RUN_SCRIPT=$(abspath eco/spares.tcl) RUN_LOG_NAME_STEM=5_5_spares \
	  SPARE_INPUT=$(FIX800_RESULTS)/6_final.odb SPARE_PLAN=$(abspath $<) SPARE_OUTPUT=$@ \
	  SPARE_CHANGES=$(FIX800_SPARE_REPORTS)/5_5_spares_changes.txt
	cp $(FIX800_RESULTS)/5_route.sdc $(FIX800_SPARE_RESULTS)/5_route.sdc

$(FIX800_SPARE_RESULTS)/6_final.def: $(FIX800_SPARE_RESULTS)/5_route.odb
	$(FIX800_SPARE_FLOW) flow-finish-stage

$(FIX800_SPARE_RESULTS)/6_final.gds: $(FIX800_SPARE_RESULTS)/6_final.def
	$(FIX800_SPARE_FLOW) flow-gds-stage

.PHONY: fix800-final
fix800-final: fix800-base
	$(MAKE) --no-print-directory $(FIX800_SPARE_RESULTS)/6_final.def $(FIX800_SPARE_RESULTS)/6_final.gds

# Hand-off views and tables of the part, with its chain table and
# spare map
FIX800_HANDOFF_DIR := build/handoff-800
FIX800_HANDOFF = $(FIX800_FLOW) HANDOFF_RESULTS=$(FIX800_SPARE_RESULTS) \
  HANDOFF_LAYOUT="$(FIX800_SPARE_RESULTS)/6_final.def $(FIX800_SPARE_RESULTS)/6_final.gds" \
  HANDOFF_DIR=$(FIX800_HANDOFF_DIR) HANDOFF_COMMITTED=views/800 HANDOFF_DOC=doc/layout/800 \
  ABSTRACT_WORK=build/abstract-800
FIX800_SPARE_TITLE := Spare groups of the 800 MHz part of release 1.8

.PHONY: fix800-handoff fix800-handoff-views fix800-signoff-inputs fix800-own-checks signoff-fix800

$(FIX800_HANDOFF_DIR)/doc/chains.rst: $(FIX800_CHAINS) scripts/chain_table.py checks/scan_chains.py
	python3 scripts/chain_table.py --chains $(FIX800_CHAINS) --kit $(CELL_MODEL_DIR) \
	  --title "Chains of the 800 MHz part of release 1.8" --output $@

fix800-handoff: fix800-final
	$(MAKE) --no-print-directory $(FIX800_HANDOFF_DIR)/doc/chains.rst
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(FIX800_SPARE_RESULTS)/6_final.def \
	  CHECK_FLOW_CONFIG=$(FIX800_SETTINGS_FILE) SPARE_MAP=$(FIX800_HANDOFF_DIR)/doc/spares.rst \
	  SPARE_TITLE="$(FIX800_SPARE_TITLE)"
	$(FIX800_HANDOFF) handoff

# Copy the views and the tables into their committed places
fix800-handoff-views: fix800-handoff
	$(FIX800_HANDOFF) handoff-views
	cp $(FIX800_HANDOFF_DIR)/doc/chains.rst $(FIX800_HANDOFF_DIR)/doc/spares.rst doc/layout/800/

# Everything that the part's sign-off configuration reads
fix800-signoff-inputs: fix800-final fix800-handoff
	$(FIX800_FLOW) flow-macro-libs
	$(MAKE) --no-print-directory flow-macro-libs

# The project's own checks on the part: bench, reset, scan with the exit
# from scan mode, BIST, targets and mode buffers on the patched RTL and the
# routed netlist, the four-state bench on the routed netlist too, the spare
# report, the timing models, and the routed netlist's equivalence with the
# patched RTL
FIX800_CHECKS = CHECK_NETLIST=$(FIX800_SPARE_RESULTS)/6_final.v CHECK_DEF=$(FIX800_SPARE_RESULTS)/6_final.def \
  CHECK_CHAINS=$(FIX800_CHAINS) CHECK_FLOW_CONFIG=$(FIX800_SETTINGS_FILE) CHECK_FLOORPLAN_ARGS=--routed \
  CHECK_RTL="$(FIX800_RTL)" CHECK_WORK=build/checks-800 BENCH_DESIGN=fix800/design.json CHECK_SCAN_EXIT=1
fix800-own-checks:
	verdict=0; \
	$(MAKE) --no-print-directory own-checks $(FIX800_CHECKS) || verdict=1; \
	$(MAKE) --no-print-directory check-bench $(FIX800_CHECKS) CHECK_RTL=$(FIX800_SPARE_RESULTS)/6_final.v \
	  CHECK_WORK=build/checks-800-netlist || verdict=1; \
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(FIX800_SPARE_RESULTS)/6_final.def \
	  CHECK_FLOW_CONFIG=$(FIX800_SETTINGS_FILE) SPARE_MAP=build/checks-800/spares.rst \
	  SPARE_TITLE="$(FIX800_SPARE_TITLE)" || verdict=1; \
	$(FIX800_HANDOFF) check-abstract || verdict=1; \
	$(MAKE) --no-print-directory equiv-final FINAL_NETLIST=$(FIX800_SPARE_RESULTS)/6_final.v SYNTH_DIR=$(FIX800_SYNTH_DIR) \
	  RTL_SOURCES="$(FIX800_RTL)" EQUIV_DIR=$(FIX800_WORK)/equiv || verdict=1; \
	exit $$verdict

# Whole sign-off of the part, then the own checks on it
signoff-fix800: fix800-signoff-inputs
	signoff run $(FIX800_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vmu_800; \
	  verdict=$$?; \
	  $(MAKE) --no-print-directory fix800-own-checks || verdict=1; \
	  exit $$verdict

# Early sign-off of the part's placed layout: constraints and taps
fix800-early: fix800-place
	$(FIX800_FLOW) $(FIX800_FLOW_WORK)/vmu_placed.def flow-macro-libs
	signoff run $(FIX800_CONFIG) --early $(FIX800_FLOW_WORK)/vmu_placed.def --out $(SIGNOFF_OUT)/early-800

# The placed netlist proved equal to the patched RTL
fix800-equiv-place: fix800-place
	$(FIX800_FLOW) equiv-place

# Checks of every landing: lock, design and bench of the part, and its
# floorplan and placement with the floorplan check
fix800-ci: fix800-bench fix800-place

# Ten worst setup paths, cell shares, clock latency and skew, and the
# routed picture with the macros, keep-out, pins by layer and spare groups
.PHONY: fix800-paths fix800-cells fix800-clocks fix800-picture fix800-placed-picture
fix800-paths:
	$(FIX800_FLOW) flow-paths PATHS_NETLIST=$(FIX800_SPARE_RESULTS)/6_final.v PATHS_SPEF=$(FIX800_SPARE_RESULTS)/6_final.spef
fix800-cells:
	python3 scripts/check_cells.py --def $(FIX800_SPARE_RESULTS)/6_final.def
fix800-clocks:
	$(FIX800_FLOW) flow-clocks
fix800-picture:
	$(FIX800_FLOW) flow-routed-picture ROUTED_PICTURE_DEF=$(FIX800_SPARE_RESULTS)/6_final.def ROUTED_PICTURE_SPARES=1
fix800-placed-picture:
	$(FIX800_FLOW) flow-picture

