# BIST of used and unused cells

# Register file given the stuck cells, its instance and the BIST register
# bits that each stuck cell must raise. The bank queues use words 0 to 31 and
# bits 0 to 45 of their 64 x 64 macros, so the used cell lies below both and
# the upper-half cell at or above both.
BIST_CELLS_MODEL     ?= rtl/macro_models/fakeregfile_64x64.sv
BIST_CELLS_MACRO     ?= g_bank[2].u_bank_rf.u_macro
BIST_CELLS_FAIL_BITS ?= 0010
BIST_CELLS_USED      ?= 3 5
BIST_CELLS_UPPER     ?= 32 46
BIST_CELLS_WORK       = $(CHECK_WORK)/bist_cells

# Make the model with one stuck cell and run BIST on it: $(call bist_cell,CASE,WORD BIT)
define bist_cell
echo "bist cells: case $(1), bit $(word 2,$(2)) of word $(word 1,$(2)) in $(BIST_CELLS_MACRO) stuck at 1"; \
python3 checks/stuck_model.py --model $(BIST_CELLS_MODEL) --out $(BIST_CELLS_WORK)/$(1)/$(notdir $(BIST_CELLS_MODEL)) \
  --address $(word 1,$(2)) --bit $(word 2,$(2)) && \
$(RUN_CHECK) $(CHECK_LOGS)/bist_cells_$(1).log "bist: PASS" -- \
  $(call simulate,$(CHECK_SOURCES) $(BIST_CELLS_WORK)/$(1)/$(notdir $(BIST_CELLS_MODEL)) \
  $(filter-out $(BIST_CELLS_MODEL),$(CHECK_MACROS)) $(CHECK_NETLIST) checks/bist_tb.sv,bist_tb,'+stuck_macro=$(BIST_CELLS_MACRO)' \
  +expect_fail=$(BIST_CELLS_FAIL_BITS) $(BIST_PLUSARGS)) || failed="$$failed $(1)"
endef

.PHONY: check-bist-cells

# Run BIST with no stuck cell, then with the used cell and the upper-half
# cell stuck in turn. Every case runs, so that the summary names each one
# that failed.
check-bist-cells: $(CELL_MODEL_LIST)
	$(call require_simulator)
	$(call require,$(CHECK_NETLIST) $(CHECK_MACROS) $(BIST_CELLS_MODEL))
	@failed=""; \
	echo "bist cells: case clean, no stuck cell"; \
	$(RUN_CHECK) $(CHECK_LOGS)/bist_cells_clean.log "bist: PASS" -- \
	  $(call simulate,$(CHECK_SOURCES) $(CHECK_MACROS) $(CHECK_NETLIST) checks/bist_tb.sv,bist_tb,$(BIST_PLUSARGS)) \
	  || failed="$$failed clean"; \
	$(call bist_cell,used,$(BIST_CELLS_USED)); \
	$(call bist_cell,upper,$(BIST_CELLS_UPPER)); \
	if [ -n "$$failed" ]; then \
	  set -- $$failed; \
	  echo "bist cells: FAIL, $$# of 3 cases failed ($$*)"; \
	  exit 1; \
	fi; \
	echo "bist cells: PASS, 3 of 3 cases, each stuck cell raising $(BIST_CELLS_FAIL_BITS) alone"
