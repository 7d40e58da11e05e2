# 900 MHz speed grade of release 1.2

GRADE_WORK        := build/grade900
GRADE_CONSTRAINTS := constraints/grade900
GRADE_MODES       := func shift capture bist
GRADE_SDCS        := $(GRADE_MODES:%=$(GRADE_CONSTRAINTS)/%.sdc)

# The kit's Liberty at each corner, in every threshold voltage that the grade uses
GRADE_VTS         := RVT LVT SLVT
GRADE_KIT_LIBS     = $(foreach vt,$(GRADE_VTS),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)))

# Every setup endpoint under a bound (0 ps unless given) at SS and every
# hold endpoint under it at SS and FF, in each mode of the grade's
# constraints, on a routed netlist and its parasitics; then the endpoints
# by class
ENDPOINT_NETLIST ?= $(ECO_RESULTS)/6_final.v
ENDPOINT_SPEF    ?= $(ECO_RESULTS)/6_final.spef
ENDPOINT_WORK    ?= $(GRADE_WORK)/first_timing
ENDPOINT_TITLE   ?= Release 1.2's routed layout at 1.111 ns
ENDPOINT_BOUND   ?= 0
ENDPOINT_WATCH   ?= st_mask* st_valid vrf_ready mreq_credit* disp_* st_* vrf_* mreq_* mrsp_*
ENDPOINT_WATCH_OUT ?= disp_* st_* vrf_* mreq_*
ENDPOINT_IDEAL_CLOCKS ?= 0
ENDPOINT_ODB     ?=
ENDPOINT_TIMER   ?= sta -no_init -no_splash -exit
ENDPOINT_PLAN    ?= grade
ENDPOINT_LIST_BELOW ?=
ENDPOINT_SCENES  := $(foreach mode,$(GRADE_MODES),$(mode):setup:SS $(mode):hold:SS $(mode):hold:FF)

.PHONY: grade-endpoints
grade-endpoints: flow-macro-libs scripts/report_endpoints.tcl scripts/endpoint_classes.py
	mkdir -p $(ENDPOINT_WORK)
	rm -f $(ENDPOINT_WORK)/*.csv
	printf '%s\n' $(ENDPOINT_SCENES) | xargs -P $(TOOL_THREADS) -I{} sh -c '\
	  scene={}; mode=$${scene%%:*}; rest=$${scene#*:}; check=$${rest%%:*}; corner=$${rest#*:}; \
	  if [ $$corner = SS ]; then libs="$(call GRADE_KIT_LIBS,SS)"; else libs="$(call GRADE_KIT_LIBS,FF)"; fi; \
	  TIMING_LIBS="$$libs $(MACRO_LIBS)" TIMING_NETLIST=$(ENDPOINT_NETLIST) TIMING_SPEF=$(ENDPOINT_SPEF) \
	  TIMING_SDC=$(GRADE_CONSTRAINTS)/$$mode.sdc TIMING_ODB=$(ENDPOINT_ODB) TIMING_RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl ENDPOINT_CHECK=$$check ENDPOINT_SLACK_BELOW=$(ENDPOINT_BOUND) ENDPOINT_WATCH="$(ENDPOINT_WATCH)" \
	  ENDPOINT_WATCH_OUT="$(ENDPOINT_WATCH_OUT)" \
	  ENDPOINT_IDEAL_CLOCKS=$(ENDPOINT_IDEAL_CLOCKS) ENDPOINT_LABEL=$$mode/$$corner ENDPOINT_OUTPUT=$(ENDPOINT_WORK)/$$mode-$$check-$$corner.csv \
	  $(ENDPOINT_TIMER) scripts/report_endpoints.tcl > $(ENDPOINT_WORK)/$$mode-$$check-$$corner.log 2>&1 \
	  || { echo "grade-endpoints: $$scene failed, see $(ENDPOINT_WORK)/$$mode-$$check-$$corner.log"; exit 255; }'
	cat $(ENDPOINT_WORK)/*.log | grep '^report_endpoints:' | tee $(ENDPOINT_WORK)/summary.txt
	python3 scripts/endpoint_classes.py --plan $(ENDPOINT_PLAN) --title "$(ENDPOINT_TITLE)" --bound $(ENDPOINT_BOUND) --output $(ENDPOINT_WORK)/classes.rst \
	  $(if $(ENDPOINT_LIST_BELOW),--list-below $(ENDPOINT_LIST_BELOW)) \
	  $(foreach scene,$(ENDPOINT_SCENES),$(ENDPOINT_WORK)/$(subst :,-,$(scene)).csv)
	cat $(ENDPOINT_WORK)/classes.rst

# Sources: release 1.2's, as make eco-source builds them. Synthesis at the
# grade's period with the same script, in RVT, LVT and SLVT.
GRADE_SYNTH_DIR := $(GRADE_WORK)/synth
GRADE_SYNTH_VTS := RVT LVT SLVT
# Synthesis bars the full adder as the grade's layout settings do (see there)
GRADE_SYNTH_DONT_USE := FAx1_ASAP7*
GRADE_SYNTH      = $(MAKE) --no-print-directory SYNTH_DIR=$(GRADE_SYNTH_DIR) RTL_SOURCES="$(ECO_RTL)" \
  SYNTH_SDC=$(GRADE_CONSTRAINTS)/flow.sdc SYNTH_VTS="$(GRADE_SYNTH_VTS)" SYNTH_SDC_HOME=constraints \
  SYNTH_DONT_USE="$(GRADE_SYNTH_DONT_USE)"

.PHONY: grade-source grade-synth
grade-source: eco-source

grade-synth: grade-source
	$(GRADE_SYNTH) $(GRADE_SYNTH_DIR)/vmu.v

# The grade's layout runs the released flow in a work folder of its own, so
# that its chain file, placed DEF and netlist and power sources stand apart
# from release 1.1's, which the release's checks and the ECO read
GRADE_FLOW_WORK := $(abspath build/flow900)
GRADE_RESULTS   := $(GRADE_FLOW_WORK)/results/asap7/vmu/base
GRADE_REPORTS   := $(GRADE_FLOW_WORK)/reports/asap7/vmu/base
GRADE_CHAINS    := $(GRADE_FLOW_WORK)/vmu_scan_chains.csv
GRADE_FLOW       = $(MAKE) --no-print-directory FLOW_WORK=$(GRADE_FLOW_WORK) FLOW_CONFIG=grade/config.mk \
  FLOW_EXTRA_SETTINGS="$(wildcard grade/*.tcl)" FLOW_NETLIST=$(GRADE_SYNTH_DIR)/vmu.v \
  FLOW_SDC=$(GRADE_CONSTRAINTS)/flow.sdc ECO_SDC="$(GRADE_SDCS)" \
  PLACED_NETLIST=$(GRADE_FLOW_WORK)/3_place.v FINAL_NETLIST=$(GRADE_RESULTS)/6_final.v \
  PLACED_PICTURE=doc/images/vmu_900_placed.png ROUTED_PICTURE=doc/images/vmu_900_routed.png \
  POWER_CONFIG=signoff/vmu_900.power.toml POWER_WORKLOAD=test=workload,period_ns=1.111 PATHS_SDC=$(GRADE_CONSTRAINTS)/func.sdc \
  PATHS_REPORT=$(GRADE_FLOW_WORK)/critical_paths.txt CLOCK_REPORT_SDC=$(GRADE_CONSTRAINTS)/func.sdc \
  SLOW_KIT_LIBS="$(call GRADE_KIT_LIBS,SS)" \
  SYNTH_DIR=$(GRADE_SYNTH_DIR) RTL_SOURCES="$(ECO_RTL)" EQUIV_DIR=$(GRADE_WORK)/equiv

.PHONY: grade-place grade-early grade-equiv-place grade-final grade-ci
grade-place: grade-synth
	$(GRADE_FLOW) flow-place flow-check

# Early sign-off of the grade's placed layout: constraints and taps
GRADE_CONFIG := signoff/vmu_900.toml
grade-early: grade-place
	$(GRADE_FLOW) $(GRADE_FLOW_WORK)/vmu_placed.def flow-macro-libs
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW_WORK)/vmu_placed.def --out $(SIGNOFF_OUT)/early-900

# The placed netlist proved equal to the patched RTL
grade-equiv-place: grade-place
	$(GRADE_FLOW) equiv-place

grade-final: grade-synth
	$(GRADE_FLOW) flow-final

# Checks of every landing: lock, design and bench of the grade, its flow
# through placement with the early sign-off, and the placed netlist's proof
grade-ci: grade-bench grade-early grade-equiv-place

.PHONY: grade-bench
grade-bench: grade-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/grade-bench

# Placed timing of the grade in the functional mode, ideal clocks
.PHONY: grade-flow-timing
grade-flow-timing:
	$(GRADE_FLOW) flow-timing TIMING_SDC=$(GRADE_CONSTRAINTS)/func.sdc

# Final report, DEF, netlist and GDS, and what the sign-off reads from them
.PHONY: grade-signoff-inputs grade-handoff grade-handoff-views grade-own-checks signoff-900 grade-paths grade-cells grade-clocks grade-picture
grade-signoff-inputs: grade-final
	$(GRADE_FLOW) flow-signoff-inputs

# Hand-off views and tables of the grade, from its own constraint folder,
# with the checks of the released layout's views
GRADE_HANDOFF_DIR := build/handoff-900
GRADE_HANDOFF = $(GRADE_FLOW) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_CONSTRAINTS=$(GRADE_CONSTRAINTS) \
  HANDOFF_COMMITTED=views/900 HANDOFF_DOC=doc/layout/900 ABSTRACT_WORK=build/abstract-900 \
  ABSTRACT_SDC=$(GRADE_HANDOFF_DIR)/views/vmu_func.sdc

grade-handoff: grade-final
	$(MAKE) --no-print-directory $(GRADE_HANDOFF_DIR)/doc/chains.rst
	$(GRADE_HANDOFF) handoff

$(GRADE_HANDOFF_DIR)/doc/chains.rst: $(GRADE_CHAINS) scripts/chain_table.py checks/scan_chains.py
	python3 scripts/chain_table.py --chains $(GRADE_CHAINS) --kit $(CELL_MODEL_DIR) \
	  --title "Chains of the 900 MHz grade's layout" --output $@

grade-handoff-views: grade-handoff
	$(GRADE_HANDOFF) handoff-views
	cp $(GRADE_HANDOFF_DIR)/doc/chains.rst doc/layout/900/

# The project's own checks on the grade's layout: bench at the grade's
# period, reset, scan, BIST, targets and mode buffers, the timing models,
# and the routed netlist's equivalence with the patched RTL
GRADE_CHECKS = CHECK_NETLIST=$(GRADE_RESULTS)/6_final.v CHECK_DEF=$(GRADE_RESULTS)/6_final.def CHECK_CHAINS=$(GRADE_CHAINS) \
  CHECK_FLOORPLAN_ARGS=--routed CHECK_RTL="$(ECO_RTL)" CHECK_WORK=build/checks-900 BENCH_DESIGN=grade/design.json
grade-own-checks:
	verdict=0; \
	$(MAKE) --no-print-directory own-checks $(GRADE_CHECKS) || verdict=1; \
	$(GRADE_HANDOFF) check-abstract || verdict=1; \
	$(GRADE_FLOW) equiv-final || verdict=1; \
	exit $$verdict

# Whole sign-off of the grade's layout, then the own checks on it
signoff-900: grade-signoff-inputs grade-handoff
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vmu_900; \
	  verdict=$$?; \
	  $(MAKE) --no-print-directory grade-own-checks || verdict=1; \
	  exit $$verdict

# Ten worst setup paths, the pick loop and the head-latency path; cell
# shares; clock latency and skew; the routed picture
grade-paths:
	$(GRADE_FLOW) flow-paths
grade-cells:
	$(GRADE_FLOW) flow-cells
grade-clocks:
	$(GRADE_FLOW) flow-clocks
grade-picture:
	$(GRADE_FLOW) flow-routed-picture

# The grade's four-state bench must fail on the patched RTL with the
# readies raised one edge early, at 1.111 ns
GRADE_BAD := build/checks-900/bad
GRADE_BAD_FAULT := tests/faults/ready_one_edge_early.patch
GRADE_BAD_FILE = $(ECO_SRC)/$(shell sed -n 's|^+++ b/||p' $(GRADE_BAD_FAULT))
.PHONY: grade-checks-bad
grade-checks-bad: grade-source
	mkdir -p $(GRADE_BAD)
	patch --quiet -o - $(GRADE_BAD_FILE) $(GRADE_BAD_FAULT) > $(GRADE_BAD)/$(notdir $(GRADE_BAD_FILE))
	set -o pipefail; ! $(MAKE) --no-print-directory check-bench $(GRADE_CHECKS) BENCH_WORK=$(GRADE_BAD)/bench \
	  BENCH_RUNS=+test=resets,+period_ns=1.111 \
	  CHECK_RTL="$(filter-out $(GRADE_BAD_FILE),$(ECO_RTL)) $(GRADE_BAD)/$(notdir $(GRADE_BAD_FILE))" | tee $(GRADE_BAD)/bench.log
	grep -q "^bench: FAIL, 1 of 1 runs failed (test=resets,period_ns=1.111)" $(GRADE_BAD)/bench.log
	@echo "grade-checks-bad: every grade check failed on its bad input"
