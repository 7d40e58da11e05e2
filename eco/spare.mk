# Spare cells in release 1.2's routed layout

SPARE_WORK     := build/spare
SPARE_VARIANT  := spare
SPARE_RESULTS  := $(FLOW_WORK)/results/asap7/vmu/$(SPARE_VARIANT)
SPARE_REPORTS  := $(FLOW_WORK)/reports/asap7/vmu/$(SPARE_VARIANT)
SPARE_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(SPARE_VARIANT)
SPARE_CONFIG   := signoff/vmu_spare.toml

.PHONY: spare-layout spare-final

# Place the groups on their grid in the released layout's free rows
$(SPARE_WORK)/plan.tcl: $(ECO_RESULTS)/6_final.def scripts/spare_plan.py
	mkdir -p $(SPARE_WORK)
	python3 scripts/spare_plan.py --def $< --lef-dir $(KIT_LEF_DIR) --output $@

# Take the fill out under them, place, tie and route them, and fill again
$(SPARE_RESULTS)/5_route.odb: $(SPARE_WORK)/plan.tcl $(ECO_RESULTS)/6_final.odb eco/spares.tcl flow/eco_procs.tcl
	mkdir -p $(SPARE_RESULTS) $(SPARE_REPORTS)
	$(SPARE_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/spares.tcl) RUN_LOG_NAME_STEM=5_5_spares \
	  SPARE_INPUT=$(ECO_RESULTS)/6_final.odb SPARE_PLAN=$(abspath $<) SPARE_OUTPUT=$@ \
	  SPARE_CHANGES=$(SPARE_REPORTS)/5_5_spares_changes.txt
	cp $(ECO_RESULTS)/5_route.sdc $(SPARE_RESULTS)/5_route.sdc

spare-layout: eco-final
	$(MAKE) --no-print-directory $(SPARE_RESULTS)/5_route.odb

# Final report, DEF, netlist and GDS of the spare base
$(SPARE_RESULTS)/6_final.def: $(SPARE_RESULTS)/5_route.odb
	$(SPARE_FLOW_MAKE) do-finish

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_final.def
	$(SPARE_FLOW_MAKE) do-gds

spare-final: eco-final
	$(MAKE) --no-print-directory $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.gds

# Hand-off views and tables of the spare base, with its chain table, which
# is release 1.2's, and its spare map
SPARE_HANDOFF_DIR := build/handoff-spare
SPARE_HANDOFF = $(MAKE) --no-print-directory HANDOFF_RESULTS=$(SPARE_RESULTS) \
  HANDOFF_LAYOUT="$(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.gds" HANDOFF_DIR=$(SPARE_HANDOFF_DIR) \
  HANDOFF_COMMITTED=views/spare HANDOFF_DOC=doc/layout/spare ABSTRACT_WORK=build/abstract-spare

.PHONY: spare-handoff spare-handoff-views spare-signoff-inputs spare-own-checks spare-bench signoff-spare

$(SPARE_HANDOFF_DIR)/doc/chains.rst: $(ECO_CHAINS) scripts/chain_table.py checks/scan_chains.py
	python3 scripts/chain_table.py --chains $(ECO_CHAINS) --kit $(CELL_MODEL_DIR) \
	  --title "Chains of the release 1.4 spare base" --output $@

spare-handoff: spare-final
	$(MAKE) --no-print-directory $(SPARE_HANDOFF_DIR)/doc/chains.rst
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(SPARE_RESULTS)/6_final.def \
	  SPARE_MAP=$(SPARE_HANDOFF_DIR)/doc/spares.rst SPARE_TITLE="Spare groups of the release 1.4 spare base"
	$(SPARE_HANDOFF) handoff

# Copy the views and the tables into their committed places
spare-handoff-views: spare-handoff
	$(SPARE_HANDOFF) handoff-views
	cp $(SPARE_HANDOFF_DIR)/doc/chains.rst $(SPARE_HANDOFF_DIR)/doc/spares.rst doc/layout/spare/

# Everything that the spare base's sign-off configuration reads
spare-signoff-inputs: spare-final spare-handoff flow-macro-libs

# The project's own checks on the spare base: bench, reset, scan, BIST,
# targets and mode buffers, the spare report, the timing models, and the
# routed netlist's equivalence with release 1.2's RTL
SPARE_CHECKS = CHECK_NETLIST=$(SPARE_RESULTS)/6_final.v CHECK_DEF=$(SPARE_RESULTS)/6_final.def CHECK_CHAINS=$(ECO_CHAINS) \
  CHECK_FLOORPLAN_ARGS=--routed CHECK_RTL="$(ECO_RTL)" CHECK_WORK=build/checks-spare BENCH_DESIGN=eco/design.json
spare-own-checks:
	verdict=0; \
	$(MAKE) --no-print-directory own-checks $(SPARE_CHECKS) || verdict=1; \
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(SPARE_RESULTS)/6_final.def \
	  SPARE_MAP=build/checks-spare/spares.rst || verdict=1; \
	$(SPARE_HANDOFF) check-abstract || verdict=1; \
	$(MAKE) --no-print-directory equiv-final FINAL_NETLIST=$(SPARE_RESULTS)/6_final.v SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_SOURCES="$(ECO_RTL)" EQUIV_DIR=$(SPARE_WORK)/equiv || verdict=1; \
	exit $$verdict

# Lock, design description and bench of the spare base, for every landing
spare-bench: eco-source
	signoff run $(SPARE_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/spare-bench

# Whole sign-off of the spare base, then the own checks on it
signoff-spare: spare-signoff-inputs
	signoff run $(SPARE_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vmu_spare; \
	  verdict=$$?; \
	  $(MAKE) --no-print-directory spare-own-checks || verdict=1; \
	  exit $$verdict
