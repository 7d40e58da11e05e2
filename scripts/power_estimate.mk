# Power estimate of a routed layout

ESTIMATE_NETLIST   ?= $(FINAL_NETLIST)
ESTIMATE_SPEF      ?= $(ESTIMATE_NETLIST:.v=.spef)
ESTIMATE_DESIGN    ?= design.json
ESTIMATE_WORK      ?= build/estimate
ESTIMATE_REFERENCE ?=
ESTIMATE_PLUSARGS  ?= +test=workload
ESTIMATE_DUT       ?= dut
ESTIMATE_SDC       ?= constraints/func.sdc
ESTIMATE_MACRO_POWER ?= signoff/vmu.limits.toml
ESTIMATE_LIBS      ?= $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_TT_*)
ESTIMATE_MACRO_LIBS ?= $(wildcard build/flow/macro_libs/*.lib)

# Fields of the design description: $(call estimate_field,PYTHON_EXPRESSION)
estimate_field = $(shell python3 -c 'import json; design = json.load(open("$(ESTIMATE_DESIGN)")); print($(1))' 2>/dev/null)
ESTIMATE_TOP         = $(call estimate_field,design["top"])
ESTIMATE_BENCH_TOP   = $(call estimate_field,design["bench"]["top"])
ESTIMATE_BENCH_FILES = $(call estimate_field," ".join(design["bench"]["files"]))
ESTIMATE_DUMP        = $(ESTIMATE_WORK)/workload.vcd

.PHONY: power-estimate
power-estimate: $(CELL_MODEL_LIST)
	$(call require_simulator)
	$(call require,$(ESTIMATE_NETLIST) $(ESTIMATE_SPEF) $(ESTIMATE_DESIGN) $(ESTIMATE_SDC) $(ESTIMATE_MACRO_POWER) $(ESTIMATE_REFERENCE))
	@test -n "$(ESTIMATE_TOP)" -a -n "$(ESTIMATE_BENCH_TOP)" -a -n "$(ESTIMATE_BENCH_FILES)" || \
	  { echo "$@: no top or bench in $(ESTIMATE_DESIGN)"; exit 1; }
	$(call require,$(ESTIMATE_BENCH_FILES) $(CHECK_MACROS))
	@test -n "$(strip $(ESTIMATE_LIBS))" -a -n "$(strip $(ESTIMATE_MACRO_LIBS))" || { echo "$@: no typical-corner Liberty"; exit 1; }
	@test -n "$(call sim_dump,x)" || { echo "$@: tools/tools.mk gives no sim_dump for the simulator's wave dump"; exit 1; }
	@mkdir -p $(ESTIMATE_WORK)

# Run the workload on the routed netlist with a wave dump
	@echo "power estimate: simulating $(ESTIMATE_PLUSARGS) on $(ESTIMATE_NETLIST)"
	@start=$$(date +%s); \
	$(call simulate,$(CHECK_SOURCES) $(CHECK_MACROS) $(ESTIMATE_NETLIST) $(ESTIMATE_BENCH_FILES),$(ESTIMATE_BENCH_TOP),$(call sim_dump,$(ESTIMATE_DUMP)) $(ESTIMATE_PLUSARGS)) \
	  > $(ESTIMATE_WORK)/simulation.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(ESTIMATE_WORK)/simulation.log; then \
	  tail -20 $(ESTIMATE_WORK)/simulation.log; \
	  echo "$@: the bench did not pass (exit $$status), log $(ESTIMATE_WORK)/simulation.log"; \
	  exit 1; \
	fi; \
	echo "power estimate: simulation passed in $$(( $$(date +%s) - start )) s," \
	  "dump of $$(( $$(stat -c %s $(ESTIMATE_DUMP)) >> 20 )) MB"

# Cut the dump to the bench's power window
	@python3 scripts/vcd_window.py --vcd $(ESTIMATE_DUMP) --log $(ESTIMATE_WORK)/simulation.log --out $(ESTIMATE_WORK)/window.vcd

# Estimate the power at the typical corner
	@echo "power estimate: timing and power of $(ESTIMATE_NETLIST) at the typical corner"
	@set -o pipefail; \
	ESTIMATE_LIBS="$(strip $(ESTIMATE_LIBS))" ESTIMATE_MACRO_LIBS="$(strip $(ESTIMATE_MACRO_LIBS))" ESTIMATE_NETLIST=$(ESTIMATE_NETLIST) ESTIMATE_SPEF=$(ESTIMATE_SPEF) \
	ESTIMATE_TOP=$(ESTIMATE_TOP) ESTIMATE_SDC=$(ESTIMATE_SDC) ESTIMATE_VCD=$(ESTIMATE_WORK)/window.vcd \
	ESTIMATE_SCOPE=$(ESTIMATE_BENCH_TOP)/$(ESTIMATE_DUT) ESTIMATE_MACRO_POWER=$(ESTIMATE_MACRO_POWER) \
	ESTIMATE_REFERENCE=$(ESTIMATE_REFERENCE) ESTIMATE_WORK=$(ESTIMATE_WORK) \
	sta -no_init -no_splash -exit scripts/power_estimate.tcl 2>&1 | tee $(ESTIMATE_WORK)/estimate.log
