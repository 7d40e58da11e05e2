# Low-power layout of the 800 MHz part (the metal revision's function), as
# release 1.6

LOWPOWER_WORK     := build/lp
LOWPOWER_SRC      := $(LOWPOWER_WORK)/src
LOWPOWER_PATCHES  := $(METAL_PATCHES) lowpower/clock_gates.patch
LOWPOWER_RTL      := $(addprefix $(LOWPOWER_SRC)/,$(RTL_SOURCES))
LOWPOWER_SYNTH_DIR ?= $(LOWPOWER_WORK)/synth
LOWPOWER_CONFIG   := signoff/vmu_lp.toml
LOWPOWER_SETTINGS_FILE := lowpower/config.mk
LOWPOWER_DESIGN   := lowpower/design.json

# Late derate of synthesis beyond the constraints' own
LOWPOWER_LATE_DERATE ?= 1.10

.PHONY: lp-source lp-synth lp-bench

# Copy the frozen sources and apply the released ECO's patch, the metal
# revision's and the low-power part's clock gates. Files whose content is
# unchanged keep their dates.
lp-source:
	mkdir -p $(LOWPOWER_SRC)
	new=$$(mktemp -d $(LOWPOWER_WORK)/src.XXXXXX) && \
	cp -r $(ECO_COPIED) $$new/ && \
	for patch in $(LOWPOWER_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $$new < $$patch || exit 1; \
	done && \
	rsync -rc --delete $$new/ $(LOWPOWER_SRC)/ && \
	rm -rf $$new

# Synthesize the patched RTL as the released RTL was
lp-synth: lp-source
	$(MAKE) --no-print-directory $(LOWPOWER_SYNTH_DIR)/vmu.v SYNTH_DIR=$(LOWPOWER_SYNTH_DIR) RTL_SOURCES="$(LOWPOWER_RTL)" \
	  SYNTH_LATE_DERATE=$(LOWPOWER_LATE_DERATE)

# Lock, design description and bench of the patched RTL, for every landing
lp-bench: lp-source
	signoff run $(LOWPOWER_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lp-bench
# The low-power part's layout runs the released flow scripts in a work folder
# of its own, with its own settings, chain file, placed DEF and netlist
# and power sources
LOWPOWER_FLOW_WORK ?= $(abspath build/flowlp)
LOWPOWER_RESULTS   := $(LOWPOWER_FLOW_WORK)/results/asap7/vmu/base
LOWPOWER_REPORTS   := $(LOWPOWER_FLOW_WORK)/reports/asap7/vmu/base
LOWPOWER_CHAINS    := $(LOWPOWER_FLOW_WORK)/vmu_scan_chains.csv
LOWPOWER_FLOW       = $(MAKE) --no-print-directory FLOW_WORK=$(LOWPOWER_FLOW_WORK) \
  FLOW_CONFIG=$(LOWPOWER_SETTINGS_FILE) FLOW_EXTRA_SETTINGS=flow/config.mk FLOW_NETLIST=$(LOWPOWER_SYNTH_DIR)/vmu.v \
  PLACED_NETLIST=$(LOWPOWER_FLOW_WORK)/3_place.v FINAL_NETLIST=$(LOWPOWER_RESULTS)/6_final.v \
  PLACED_PICTURE=doc/images/vmu_lp_placed.png ROUTED_PICTURE=doc/images/vmu_lp_routed.png \
  POWER_CONFIG=signoff/vmu.power.toml PATHS_REPORT=$(LOWPOWER_FLOW_WORK)/critical_paths.txt \
  SYNTH_DIR=$(LOWPOWER_SYNTH_DIR) RTL_SOURCES="$(LOWPOWER_RTL)" EQUIV_DIR=$(LOWPOWER_WORK)/equiv

.PHONY: lp-place lp-early lp-equiv-place lp-grt lp-route
lp-place: lp-synth
	$(LOWPOWER_FLOW) flow-place flow-check

lp-grt: lp-synth
	$(LOWPOWER_FLOW) flow-grt

lp-route: lp-synth
	$(LOWPOWER_FLOW) flow-route

# Clock trees, routing, the ECO on the routed layout, and the finishing
# stages, as for the 800 MHz part
.PHONY: lp-base
lp-base: lp-synth
	$(LOWPOWER_FLOW) flow-final

# Spare cells in the routed layout's filler with the spare base's scripts,
# in a flow variant of the low-power part's own work folder. Spares put in at
# placement would be stitched into the chains, and repair could buffer
# their tie nets.
LOWPOWER_SPARE_VARIANT := spares
LOWPOWER_SPARE_RESULTS := $(LOWPOWER_FLOW_WORK)/results/asap7/vmu/$(LOWPOWER_SPARE_VARIANT)
LOWPOWER_SPARE_REPORTS := $(LOWPOWER_FLOW_WORK)/reports/asap7/vmu/$(LOWPOWER_SPARE_VARIANT)
LOWPOWER_SPARE_FLOW     = $(LOWPOWER_FLOW) FLOW_VARIANT=$(LOWPOWER_SPARE_VARIANT)
LOWPOWER_SPARE_PLAN    := $(LOWPOWER_FLOW_WORK)/spare_plan.tcl

$(LOWPOWER_SPARE_PLAN): $(LOWPOWER_RESULTS)/6_final.def scripts/spare_plan.py
	set -o pipefail; python3 scripts/spare_plan.py --def $< --lef-dir $(KIT_LEF_DIR) --output $@ | tee $(LOWPOWER_FLOW_WORK)/spare_plan.log

$(LOWPOWER_SPARE_RESULTS)/5_route.odb: $(LOWPOWER_SPARE_PLAN) $(LOWPOWER_RESULTS)/6_final.odb eco/spares.tcl flow/eco_procs.tcl
	mkdir -p $(LOWPOWER_SPARE_RESULTS) $(LOWPOWER_SPARE_REPORTS)
	$(LOWPOWER_SPARE_FLOW) flow-run-script RUN_SCRIPT=$(abspath eco/spares.tcl) RUN_LOG_NAME_STEM=5_5_spares \
	  SPARE_INPUT=$(LOWPOWER_RESULTS)/6_final.odb SPARE_PLAN=$(abspath $<) SPARE_OUTPUT=$@ \
	  SPARE_CHANGES=$(LOWPOWER_SPARE_REPORTS)/5_5_spares_changes.txt
	cp $(LOWPOWER_RESULTS)/5_route.sdc $(LOWPOWER_SPARE_RESULTS)/5_route.sdc

$(LOWPOWER_SPARE_RESULTS)/6_final.def: $(LOWPOWER_SPARE_RESULTS)/5_route.odb
	$(LOWPOWER_SPARE_FLOW) flow-finish-stage

$(LOWPOWER_SPARE_RESULTS)/6_final.gds: $(LOWPOWER_SPARE_RESULTS)/6_final.def
	$(LOWPOWER_SPARE_FLOW) flow-gds-stage

.PHONY: lp-final
lp-final: lp-base
	$(MAKE) --no-print-directory $(LOWPOWER_SPARE_RESULTS)/6_final.def $(LOWPOWER_SPARE_RESULTS)/6_final.gds

# Hand-off views and tables of the low-power part, with its chain table and
# spare map
LOWPOWER_HANDOFF_DIR := build/handoff-lp
LOWPOWER_HANDOFF = $(LOWPOWER_FLOW) HANDOFF_RESULTS=$(LOWPOWER_SPARE_RESULTS) \
  HANDOFF_LAYOUT="$(LOWPOWER_SPARE_RESULTS)/6_final.def $(LOWPOWER_SPARE_RESULTS)/6_final.gds" \
  HANDOFF_DIR=$(LOWPOWER_HANDOFF_DIR) HANDOFF_COMMITTED=views/lp HANDOFF_DOC=doc/layout/lp \
  ABSTRACT_WORK=build/abstract-lp
LOWPOWER_SPARE_TITLE := Spare groups of the low-power part

.PHONY: lp-handoff lp-handoff-views lp-signoff-inputs lp-own-checks signoff-lp

$(LOWPOWER_HANDOFF_DIR)/doc/chains.rst: $(LOWPOWER_CHAINS) scripts/chain_table.py checks/scan_chains.py
	python3 scripts/chain_table.py --chains $(LOWPOWER_CHAINS) --kit $(CELL_MODEL_DIR) \
	  --title "Chains of the low-power part" --output $@

lp-handoff: lp-final
	$(MAKE) --no-print-directory $(LOWPOWER_HANDOFF_DIR)/doc/chains.rst
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(LOWPOWER_SPARE_RESULTS)/6_final.def \
	  CHECK_FLOW_CONFIG=$(LOWPOWER_SETTINGS_FILE) SPARE_MAP=$(LOWPOWER_HANDOFF_DIR)/doc/spares.rst \
	  SPARE_TITLE="$(LOWPOWER_SPARE_TITLE)"
	$(LOWPOWER_HANDOFF) handoff

# Copy the views and the tables into their committed places
lp-handoff-views: lp-handoff
	$(LOWPOWER_HANDOFF) handoff-views
	cp $(LOWPOWER_HANDOFF_DIR)/doc/chains.rst $(LOWPOWER_HANDOFF_DIR)/doc/spares.rst doc/layout/lp/

# Everything that the low-power part's sign-off configuration reads
lp-signoff-inputs: lp-final lp-handoff
	$(LOWPOWER_FLOW) flow-macro-libs
	$(MAKE) --no-print-directory flow-macro-libs

# The project's own checks on the low-power part: bench, reset, scan, BIST,
# targets and mode buffers on the patched RTL and the routed netlist,
# the four-state bench on the routed netlist too, the spare report, the
# timing models, and the routed netlist's equivalence with the patched
# RTL
LOWPOWER_CHECKS = CHECK_NETLIST=$(LOWPOWER_SPARE_RESULTS)/6_final.v CHECK_DEF=$(LOWPOWER_SPARE_RESULTS)/6_final.def \
  CHECK_CHAINS=$(LOWPOWER_CHAINS) CHECK_FLOW_CONFIG=$(LOWPOWER_SETTINGS_FILE) CHECK_FLOORPLAN_ARGS=--routed \
  CHECK_RTL="$(LOWPOWER_RTL)" CHECK_WORK=build/checks-lp BENCH_DESIGN=lowpower/design.json
lp-own-checks:
	verdict=0; \
	$(MAKE) --no-print-directory own-checks $(LOWPOWER_CHECKS) || verdict=1; \
	$(MAKE) --no-print-directory check-bench $(LOWPOWER_CHECKS) CHECK_RTL=$(LOWPOWER_SPARE_RESULTS)/6_final.v \
	  CHECK_WORK=build/checks-lp-netlist || verdict=1; \
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(LOWPOWER_SPARE_RESULTS)/6_final.def \
	  CHECK_FLOW_CONFIG=$(LOWPOWER_SETTINGS_FILE) SPARE_MAP=build/checks-lp/spares.rst \
	  SPARE_TITLE="$(LOWPOWER_SPARE_TITLE)" || verdict=1; \
	$(LOWPOWER_HANDOFF) check-abstract || verdict=1; \
	$(MAKE) --no-print-directory equiv-final FINAL_NETLIST=$(LOWPOWER_SPARE_RESULTS)/6_final.v SYNTH_DIR=$(LOWPOWER_SYNTH_DIR) \
	  RTL_SOURCES="$(LOWPOWER_RTL)" EQUIV_DIR=$(LOWPOWER_WORK)/equiv || verdict=1; \
	exit $$verdict

# Whole sign-off of the low-power part, then the own checks on it
signoff-lp: lp-signoff-inputs
	signoff run $(LOWPOWER_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vmu_lp; \
	  verdict=$$?; \
	  $(MAKE) --no-print-directory lp-own-checks || verdict=1; \
	  exit $$verdict

# Early sign-off of the low-power part's placed layout: constraints and taps
lp-early: lp-place
	$(LOWPOWER_FLOW) $(LOWPOWER_FLOW_WORK)/vmu_placed.def flow-macro-libs
	signoff run $(LOWPOWER_CONFIG) --early $(LOWPOWER_FLOW_WORK)/vmu_placed.def --out $(SIGNOFF_OUT)/early-lp

# The placed netlist proved equal to the patched RTL
lp-equiv-place: lp-place
	$(LOWPOWER_FLOW) equiv-place

# Checks of every landing: lock, design and bench of the low-power part, the
# proof of its patched RTL against the revision's, and its floorplan and
# placement with the floorplan check
lp-ci: lp-bench lp-gate-proof lp-place lp-power-test-vcd-bad

# Ten worst setup paths, cell shares, clock latency and skew, and the
# routed picture with the macros, keep-out, pins by layer and spare groups
.PHONY: lp-paths lp-cells lp-clocks lp-picture lp-placed-picture
lp-paths:
	$(LOWPOWER_FLOW) flow-paths PATHS_NETLIST=$(LOWPOWER_SPARE_RESULTS)/6_final.v PATHS_SPEF=$(LOWPOWER_SPARE_RESULTS)/6_final.spef
lp-cells:
	python3 scripts/check_cells.py --def $(LOWPOWER_SPARE_RESULTS)/6_final.def
lp-clocks:
	$(LOWPOWER_FLOW) flow-clocks
lp-picture:
	$(LOWPOWER_FLOW) flow-routed-picture ROUTED_PICTURE_DEF=$(LOWPOWER_SPARE_RESULTS)/6_final.def ROUTED_PICTURE_SPARES=1
lp-placed-picture:
	$(LOWPOWER_FLOW) flow-picture


# Power breakdown of a layout from its sign-off power report, against the
# metal revision's: make lp-power-table POWER_SIGNOFF=DIR POWER_NETLIST=FILE
METAL_POWER_SIGNOFF ?= $(SIGNOFF_OUT)/metal-power
POWER_SIGNOFF       ?= $(SIGNOFF_OUT)/vmu_lp
POWER_NETLIST       ?= $(LOWPOWER_SPARE_RESULTS)/6_final.v
POWER_TITLE         ?= Low-power part
.PHONY: metal-power lp-baseline-table lp-power-table
metal-power: metal-signoff-inputs
	signoff run $(METAL_CONFIG) --only power --out $(METAL_POWER_SIGNOFF)

lp-baseline-table:
	python3 scripts/power_table.py --signoff $(METAL_POWER_SIGNOFF) --netlist $(METAL_RESULTS)/6_final.v \
	  --title "Metal revision" --output $(LOWPOWER_WORK)/baseline.rst --csv $(LOWPOWER_WORK)/baseline.csv

lp-power-table:
	python3 scripts/power_table.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --title "$(POWER_TITLE)" \
	  --against $(METAL_POWER_SIGNOFF) --against-netlist $(METAL_RESULTS)/6_final.v --against-title "Metal revision" \
	  --output $(LOWPOWER_WORK)/power.rst --csv $(LOWPOWER_WORK)/power.csv

# BIST through the TAP, with and without a stuck cell, on the patched RTL as
# it stands, so that a fault planted in it stays
.PHONY: lp-bist-rtl
lp-bist-rtl:
	test -d $(LOWPOWER_SRC) || $(MAKE) --no-print-directory lp-source
	$(MAKE) --no-print-directory check-bist CHECK_NETLIST="$(LOWPOWER_RTL)" CHECK_WORK=build/checks-lp-rtl

# The project's own power estimate at the typical corner, from the workload
# simulated on the routed netlist, beside sign-off's figure
.PHONY: metal-power-estimate lp-power-estimate
metal-power-estimate:
	$(MAKE) --no-print-directory power-estimate ESTIMATE_NETLIST=$(METAL_RESULTS)/6_final.v ESTIMATE_DESIGN=eco/metal_design.json \
	  ESTIMATE_WORK=build/estimate-metal ESTIMATE_REFERENCE=$(METAL_POWER_SIGNOFF)/report.json

lp-power-estimate:
	$(MAKE) --no-print-directory power-estimate ESTIMATE_NETLIST=$(LOWPOWER_SPARE_RESULTS)/6_final.v ESTIMATE_DESIGN=$(LOWPOWER_DESIGN) \
	  ESTIMATE_WORK=build/estimate-lp ESTIMATE_REFERENCE=$(POWER_SIGNOFF)/report.json

# A VCD of the block's ports over the first 2,048 cycles of the workload's
# power window, from the patched RTL, for the trials of placement that
# prices the power of a test (LAYOUT_POWER_TEST, run lp-08)
POWER_TEST_WORK := $(LOWPOWER_WORK)/power_test
POWER_TEST_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOWPOWER_DESIGN)"))["bench"]["files"]))')
.PHONY: lp-power-test-vcd
lp-power-test-vcd: lp-synth $(CELL_MODEL_LIST)
	$(call require_simulator)
	mkdir -p $(POWER_TEST_WORK)
	$(call simulate,$(CHECK_SOURCES) $(CHECK_MACROS) $(LOWPOWER_RTL) $(POWER_TEST_BENCH),vmu_tb,$(call sim_dump,$(POWER_TEST_WORK)/workload.vcd) +test=workload) \
	  > $(POWER_TEST_WORK)/simulation.log 2>&1 || { tail -20 $(POWER_TEST_WORK)/simulation.log; exit 1; }
	grep -qx 'BENCH PASS' $(POWER_TEST_WORK)/simulation.log
	python3 scripts/vcd_ports.py --vcd $(POWER_TEST_WORK)/workload.vcd --log $(POWER_TEST_WORK)/simulation.log \
	  --scope vmu_tb.dut --netlist $(LOWPOWER_SYNTH_DIR)/vmu.v --top vmu --period-ns 1.25 --cycles 2048 \
	  --out $(POWER_TEST_WORK)/ports.vcd

# The port dump must hold every port of the netlist: a netlist with a port
# that the dump lacks must fail
VCD_PORTS_CASES := tests/cases/vcd_ports
VCD_PORTS = python3 scripts/vcd_ports.py --vcd $(VCD_PORTS_CASES)/dump.vcd --log $(VCD_PORTS_CASES)/simulation.log \
  --scope tb.dut --top top --period-ns 10 --cycles 2
.PHONY: lp-power-test-vcd-bad
lp-power-test-vcd-bad:
	mkdir -p $(POWER_TEST_WORK)
	$(VCD_PORTS) --netlist $(VCD_PORTS_CASES)/netlist.v --out $(POWER_TEST_WORK)/case.vcd
	! $(VCD_PORTS) --netlist $(VCD_PORTS_CASES)/netlist_extra_port.v --out $(POWER_TEST_WORK)/case_bad.vcd
	@echo "lp-power-test-vcd-bad: the port dump refused a netlist port that the dump lacks"

