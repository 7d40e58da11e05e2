# Tools and their make rules

SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= /usr/local/bin/poppy
EQUIV_EXE ?= /usr/local/bin/eqcheck

TOOL_THREADS ?= 4
RANGE_ENTRIES ?=
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/flow.sdc
SYNTH_VTS ?=
SYNTH_SDC_HOME ?=
SYNTH_DONT_USE ?=
SYNTH_LATE_DERATE ?=
SYNTH_DIR ?= build/synth
EQUIV_DIR ?= build/equiv
PLACED_NETLIST ?= build/flow/3_place.v
FINAL_NETLIST ?= build/flow/results/asap7/vmu/base/6_final.v

# Simulation of a bench: $(call simulate,SOURCES,TOP,PLUSARGS)
SIM_OPTIONS ?= tools/sim_options.f
simulate = $(SIM_EXE) sim -f $(SIM_OPTIONS) $(1) --top $(2) $(3)
sim_file_list = -f $(1)
sim_include = -I $(1)
sim_dump = -vcd $(1)

# Placement that prices the power of a test of the ports, and a second draw
# of the placer, for trials of the low-power part's layout. Both are off
# unless set, and then export nothing, so the released layouts are unchanged.
# LAYOUT_POWER_TEST names a VCD of the ports (make lp-power-test-vcd), and
# tools/hooks/power_test.tcl gives it to global placement, repair and
# detailed placement; LAYOUT_AREA_PER_POWER also prices the registers'
# clock pins. LAYOUT_PLACE_SEED draws the global placement anew.
LAYOUT_POWER_TEST ?=
LAYOUT_POWER_SCOPE ?= vmu_tb/dut
LAYOUT_AREA_PER_POWER ?=
LAYOUT_PLACE_SEED ?=
ifneq ($(LAYOUT_POWER_TEST),)
export LAYOUT_POWER_TEST LAYOUT_POWER_SCOPE LAYOUT_AREA_PER_POWER
export PRE_GLOBAL_PLACE_TCL = $(abspath tools/hooks/power_test.tcl)
export PRE_RESIZE_TCL = $(abspath tools/hooks/power_test.tcl)
export PRE_DETAIL_PLACE_TCL = $(abspath tools/hooks/power_test.tcl)
endif
ifneq ($(LAYOUT_PLACE_SEED),)
export GLOBAL_PLACEMENT_ARGS = -random_seed $(LAYOUT_PLACE_SEED)
endif

# Synthesis
.PHONY: synth
synth: $(SYNTH_DIR)/vmu.v

$(SYNTH_DIR)/vmu.v: $(RTL_SOURCES) $(wildcard constraints/*.sdc) $(SYNTH_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_SDC_HOME=$(SYNTH_SDC_HOME) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
	SYNTH_THREADS=$(TOOL_THREADS) RANGE_ENTRIES=$(RANGE_ENTRIES) \
	$(SYNTH_EXE) tools/synth.tcl

# Equivalence of a netlist against the RTL
EQUIV_ARGS = --stages $(SYNTH_DIR)/stages --sources $(RTL_SOURCES) --threads $(TOOL_THREADS) \
	--synth-exe $(SYNTH_EXE) --equiv-exe $(EQUIV_EXE) \
	$(if $(RANGE_ENTRIES),--parameter RANGE_ENTRIES=$(RANGE_ENTRIES))

.PHONY: equiv-synth equiv-place equiv-final
equiv-synth: $(SYNTH_DIR)/vmu.v
	python3 tools/equiv/check.py --netlist $(SYNTH_DIR)/vmu.v --work $(EQUIV_DIR)/synth $(EQUIV_ARGS)

equiv-place: $(PLACED_NETLIST)
	python3 tools/equiv/check.py --netlist $(PLACED_NETLIST) --work $(EQUIV_DIR)/place $(EQUIV_ARGS)

# The routed netlist, with its tree, hold and ECO buffers and lockup latches
equiv-final: $(FINAL_NETLIST)
	python3 tools/equiv/check.py --netlist $(FINAL_NETLIST) --work $(EQUIV_DIR)/final $(EQUIV_ARGS)

# Map a small module onto the given cells alone, every other cell of the
# slow corner barred: $(call synth_cells,TOP,SOURCE,NETLIST,CELLS,SDC)
synth_cells = cells=$$(python3 scripts/liberty_cells.py --except $(4) -- $(SLOW_KIT_LIBS)) && \
  $(SYNTH_EXE) --top $(1) $(foreach lib,$(SLOW_KIT_LIBS),--lib $(lib)) $$(printf -- '--dont-use %s ' $$cells) \
  --sdc $(5) -o $(3) $(2) > $(3:.v=.log) 2>&1 || { cat $(3:.v=.log); exit 1; }

# The lockup latch rule of the equivalence job must pass a latch buffered
# to a scan input and fail one whose output also reaches a data input or a
# gate
LOCKUP_CASES := tests/cases/equiv_lockup
LOCKUP_CHECK  = python3 tools/equiv/check.py --lockups-only --stages - --work - --sources - --netlist
.PHONY: equiv-lockups-bad
equiv-lockups-bad:
	$(LOCKUP_CHECK) $(LOCKUP_CASES)/buffered_to_scan_input.v
	! $(LOCKUP_CHECK) $(LOCKUP_CASES)/buffered_to_data_input.v
	! $(LOCKUP_CHECK) $(LOCKUP_CASES)/beside_a_gate.v
	@echo "equiv-lockups-bad: the lockup latch rule failed on both bad inputs"
