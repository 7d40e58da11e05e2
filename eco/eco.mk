# Functional ECO on the released layout: bank-busy time 1 to 31

ECO_WORK      := build/eco
ECO_SRC       := $(ECO_WORK)/src
ECO_PATCHES   := eco/busy_time.patch

# Fixes of the status copy in a core reset and of the scan exit, with their
# bench runs, for the parts laid out or changed after release 1.7
CORE_FIX_PATCHES := eco/reset_and_scan_exit.patch eco/reset_and_scan_exit_bench.patch
ECO_COPIED    := rtl model tb doc
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))
ECO_SYNTH_DIR := $(ECO_WORK)/synth
ECO_CONFIG    := signoff/vmu_eco.toml

.PHONY: eco-source eco-synth

# Copy the frozen sources and apply the patches. Files whose content is
# unchanged keep their dates, so that what follows is not redone.
eco-source:
	mkdir -p $(ECO_SRC)
	new=$$(mktemp -d $(ECO_WORK)/src.XXXXXX) && \
	cp -r $(ECO_COPIED) $$new/ && \
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $$new < $$patch || exit 1; \
	done && \
	rsync -rc --delete $$new/ $(ECO_SRC)/ && \
	rm -rf $$new

# Synthesize the patched RTL as the frozen RTL was
eco-synth: eco-source
	$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/vmu.v SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_SOURCES="$(ECO_RTL)"

# Layout of the ECO: a functional round on release 1.1's routed database,
# then the released flow's ECO stage, finish and GDS in a flow variant of
# its own
ECO_VARIANT   := eco
ECO_RESULTS   := $(FLOW_WORK)/results/asap7/vmu/$(ECO_VARIANT)
ECO_REPORTS   := $(FLOW_WORK)/reports/asap7/vmu/$(ECO_VARIANT)
ECO_PATCH_DIR := $(ECO_WORK)/patch
ECO_CHAINS    := $(ECO_PATCH_DIR)/vmu_scan_chains.csv
ECO_FLOW_MAKE  = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
ECO_LISTS     := eco/registers.txt eco/terms.txt eco/new_flops.txt

.PHONY: eco-patch eco-layout eco-final

# Copy the changed registers' cones from the patched netlist
$(ECO_PATCH_DIR)/patch.json: $(ECO_SYNTH_DIR)/vmu.v $(FLOW_RESULTS)/6_final.def $(ECO_LISTS) \
  scripts/eco_patch.py scripts/eco_netlist.py
	mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_patch.py --base $(FLOW_RESULTS)/6_final.v --new $(ECO_SYNTH_DIR)/vmu.v \
	  --liberty $(SLOW_KIT_LIBS) $(KIT_LIB_DIR)/fakeregfile_32x46.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib \
	  --def $(FLOW_RESULTS)/6_final.def --chains $(FLOW_WORK)/vmu_scan_chains.csv \
	  --registers eco/registers.txt --terms eco/terms.txt --new-flops eco/new_flops.txt \
	  --patch $@ --out-chains $(ECO_CHAINS) --report $(ECO_PATCH_DIR)/report.txt

eco-patch: eco-synth
	$(MAKE) --no-print-directory $(ECO_PATCH_DIR)/patch.json

# Functional round: fill out, incremental routing started, the patch made
# and placed with every other cell locked, the changed nets routed again
$(ECO_RESULTS)/5_5_functional.odb: $(ECO_PATCH_DIR)/patch.json $(FLOW_RESULTS)/6_final.odb \
  eco/functional.tcl flow/eco_procs.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/functional.tcl) RUN_LOG_NAME_STEM=5_5_functional \
	  ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_OUTPUT=$@ ECO_PATCH=$(abspath $(ECO_PATCH_DIR)/patch.tcl) \
	  ECO_NETS=$(ECO_REPORTS)/5_5_functional_nets.txt ECO_CHANGES=$(ECO_REPORTS)/5_5_functional_changes.txt

# Timing round: the released ECO stage in the sign-off modes at both
# corners. Its hold margin is set just under zero, which turns off the
# router's padding of endpoints that meet hold narrowly. The released layout
# was padded in its own ECO stage, and padding it again added 764 buffers
# to released endpoints that the change does not reach (run eco-02). The
# new paths are held to the released 10 ps margin in the run record.
ECO_ROUND_HOLD_MARGIN := -0.01
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_5_functional.odb $(ECO_HOOKS) $(wildcard constraints/*.sdc) scripts/eco_table.py
	rm -f $(ECO_RESULTS)/5_6_eco.odb
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_6_eco \
	  ECO_HOLD_MARGIN=$(ECO_ROUND_HOLD_MARGIN) \
	  ECO_INPUT=$< ECO_OUTPUT=$(ECO_RESULTS)/5_6_eco.odb ECO_SDC_FILES="$(abspath $(ECO_SDC))" \
	  ECO_TIMING=$(ECO_REPORTS)/5_6_eco_timing.csv ECO_CHANGES=$(ECO_REPORTS)/5_6_eco_changes.txt
	python3 scripts/eco_table.py --timing $(ECO_REPORTS)/5_6_eco_timing.csv \
	  --changes $(ECO_REPORTS)/5_6_eco_changes.txt --output $(ECO_REPORTS)/5_6_eco_table.rst
	cp $(ECO_RESULTS)/5_6_eco.odb $@
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

eco-layout: eco-patch
	$(MAKE) --no-print-directory $(ECO_RESULTS)/5_route.odb

# Final report, DEF, netlist and GDS of the ECO's layout
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW_MAKE) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW_MAKE) do-gds

eco-final: eco-patch
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

# Frozen-layout table of the ECO's sign-off, from both rounds' change lists
ECO_FROZEN := $(ECO_WORK)/vmu_eco_frozen.toml
$(ECO_FROZEN): $(ECO_RESULTS)/5_route.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --functional $(ECO_REPORTS)/5_5_functional_changes.txt \
	  --timing $(ECO_REPORTS)/5_6_eco_changes.txt --start build/flow/results/asap7/vmu/base/6_final.def --output $@

# Scan chain table of the integration notes
ECO_HANDOFF_DIR := build/handoff-eco
$(ECO_HANDOFF_DIR)/doc/chains.rst: $(ECO_CHAINS) scripts/chain_table.py checks/scan_chains.py
	python3 scripts/chain_table.py --chains $(ECO_CHAINS) --kit $(CELL_MODEL_DIR) \
	  --title "Chains of the release 1.2 layout" --output $@

# Hand-off views and tables of the ECO's layout, with the checks of the
# released layout's views
ECO_HANDOFF = $(MAKE) --no-print-directory HANDOFF_RESULTS=$(ECO_RESULTS) \
  HANDOFF_LAYOUT="$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds" HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  HANDOFF_COMMITTED=views/eco HANDOFF_DOC=doc/layout/eco ABSTRACT_WORK=build/abstract-eco

.PHONY: eco-frozen eco-handoff eco-handoff-views eco-signoff-inputs eco-own-checks eco-bench signoff-eco

eco-handoff: eco-final
	$(MAKE) --no-print-directory $(ECO_HANDOFF_DIR)/doc/chains.rst
	$(ECO_HANDOFF) handoff

# Copy the views, the tables and the frozen table into their committed places
eco-handoff-views: eco-handoff $(ECO_FROZEN)
	$(ECO_HANDOFF) handoff-views
	cp $(ECO_HANDOFF_DIR)/doc/chains.rst doc/layout/eco/
	cp $(ECO_FROZEN) signoff/vmu_eco_frozen.toml

eco-frozen: eco-final
	$(MAKE) --no-print-directory $(ECO_FROZEN)

# Everything that the ECO's sign-off configuration reads
eco-signoff-inputs: eco-final eco-handoff eco-frozen flow-macro-libs

# The project's own checks on the ECO's layout: bench, reset, scan, BIST,
# targets and mode buffers, the timing models, and the routed netlist's
# equivalence with the patched RTL
ECO_CHECKS = CHECK_NETLIST=$(ECO_RESULTS)/6_final.v CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_CHAINS=$(ECO_CHAINS) \
  CHECK_FLOORPLAN_ARGS=--routed CHECK_RTL="$(ECO_RTL)" CHECK_WORK=build/checks-eco BENCH_DESIGN=eco/design.json
eco-own-checks:
	verdict=0; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS) || verdict=1; \
	$(ECO_HANDOFF) check-abstract || verdict=1; \
	$(MAKE) --no-print-directory equiv-final FINAL_NETLIST=$(ECO_RESULTS)/6_final.v SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_SOURCES="$(ECO_RTL)" EQUIV_DIR=$(ECO_WORK)/equiv || verdict=1; \
	exit $$verdict

# Lock, design description and bench of the patched RTL, for every landing
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco-bench

# Whole sign-off of the ECO's layout, then the own checks on it
signoff-eco: eco-signoff-inputs
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vmu_eco; \
	  verdict=$$?; \
	  $(MAKE) --no-print-directory eco-own-checks || verdict=1; \
	  exit $$verdict

# Ten worst setup paths, the issue pick loop and the head-latency path of
# the ECO's layout, as make flow-paths reports them for the released one
.PHONY: eco-paths
eco-paths: flow-macro-libs scripts/report_critical_paths.tcl
	TIMING_LIBS="$(SLOW_KIT_LIBS) $(MACRO_LIBS)" TIMING_NETLIST=$(ECO_RESULTS)/6_final.v \
	  TIMING_SDC=$(PATHS_SDC) TIMING_SPEF=$(ECO_RESULTS)/6_final.spef \
	  sta -no_init -no_splash -exit scripts/report_critical_paths.tcl > $(ECO_WORK)/critical_paths.txt
	grep -A 40 'Critical paths: ten worst' $(ECO_WORK)/critical_paths.txt | head -14

# Hold at the fast corner of the data and scan inputs that the patch made
# or changed, in the functional and the shift mode
FAST_KIT_LIBS := $(subst _SS_,_FF_,$(SLOW_KIT_LIBS))
.PHONY: eco-hold
eco-hold: flow-macro-libs scripts/report_eco_hold.tcl
	for mode in func shift; do \
	  TIMING_LIBS="$(FAST_KIT_LIBS) $(MACRO_LIBS)" TIMING_NETLIST=$(ECO_RESULTS)/6_final.v \
	  TIMING_SDC=constraints/$$mode.sdc TIMING_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ECO_ENDPOINTS=$(ECO_PATCH_DIR)/patch_endpoints.txt \
	  sta -no_init -no_splash -exit scripts/report_eco_hold.tcl || exit 1; \
	done | tee $(ECO_WORK)/hold.txt

# Change list of both rounds, committed beside the run records
ECO_CHANGE_LIST ?= runs/eco-changes.txt
.PHONY: eco-changes
eco-changes: scripts/eco_change_list.py
	python3 scripts/eco_change_list.py --functional $(ECO_REPORTS)/5_5_functional_changes.txt \
	  --functional-nets $(ECO_REPORTS)/5_5_functional_nets.txt --timing $(ECO_REPORTS)/5_6_eco_changes.txt \
	  --netlist $(ECO_RESULTS)/6_final.v --output $(ECO_CHANGE_LIST)
