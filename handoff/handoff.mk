# Hand-off views

HANDOFF_DIR     := build/handoff
HANDOFF_MODES   := func shift capture bist
HANDOFF_CORNERS := slow fast
HANDOFF_CHECK   := python3 scripts/handoff_check.py
HANDOFF_CHECKED := $(HANDOFF_DIR)/checked
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_LAYOUT  ?= flow-final
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_FINAL   := $(HANDOFF_RESULTS)/6_final.def
HANDOFF_RUN      = $(FLOW_MAKE) run LOG_DIR=$(abspath $(HANDOFF_DIR)/logs) \
  HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef

HANDOFF_SDCS  := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/vmu_%.sdc)
HANDOFF_LIBS  := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/vmu_%.lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/vmu.gds $(HANDOFF_DIR)/vmu.lef $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/vmu.v $(HANDOFF_DIR)/vmu.spef $(HANDOFF_SDCS)
HANDOFF_STAMPS := $(HANDOFF_CHECKED)/lef $(HANDOFF_CORNERS:%=$(HANDOFF_CHECKED)/liberty_%) \
  $(HANDOFF_CHECKED)/design $(HANDOFF_CHECKED)/sdc

# Outline, pin and bump tables of the integration notes, and the folder of
# their committed copies
HANDOFF_TABLES   := $(addprefix $(HANDOFF_DIR)/doc/,outline.rst pins.rst bumps.rst)
HANDOFF_DOC      := doc/layout
KEEPOUT_HALO_UM  := $(shell sed -n 's/^export KEEPOUT_HALO *= *//p' flow/config.mk)

# Views that integration reads as text, each with a header line, and the
# folder that holds their committed copies
HANDOFF_TEXT      := vmu.lef $(HANDOFF_CORNERS:%=vmu_%.lib) $(HANDOFF_MODES:%=vmu_%.sdc)
HANDOFF_HEADED    := $(HANDOFF_TEXT:%=$(HANDOFF_DIR)/views/%)
HANDOFF_COMMITTED := views

.PHONY: handoff handoff-views handoff-repeat handoff-bad check-abstract check-abstract-bad integration-tables
.SECONDARY: $(HANDOFF_MODES:%=$(HANDOFF_DIR)/standalone/%.sdc) $(HANDOFF_DIR)/func_model.sdc $(HANDOFF_LIBS)

# Write and check every view, then check that all are present
handoff: $(HANDOFF_LAYOUT) $(HANDOFF_VIEWS) $(HANDOFF_STAMPS) $(HANDOFF_HEADED) $(HANDOFF_TABLES)
	$(HANDOFF_CHECK) views $(HANDOFF_VIEWS) $(HANDOFF_HEADED) $(HANDOFF_TABLES)

# Write the integration notes' tables from the routed DEF
$(HANDOFF_TABLES) &: $(HANDOFF_FINAL) scripts/integration_tables.py scripts/bump_sources.py scripts/handoff_check.py
	python3 scripts/integration_tables.py --def $(HANDOFF_FINAL) --halo $(KEEPOUT_HALO_UM) --output $(HANDOFF_DIR)/doc

integration-tables: $(HANDOFF_TABLES)

# Add the header, leaving out what would differ between two builds
$(HANDOFF_DIR)/views/%: $(HANDOFF_DIR)/% scripts/handoff_views.py
	python3 scripts/handoff_views.py header --input $< --output $@

# Copy the text views and the tables into their committed folders
handoff-views: handoff
	mkdir -p $(HANDOFF_COMMITTED) $(HANDOFF_DOC)
	cp $(HANDOFF_HEADED) $(HANDOFF_COMMITTED)/
	cp $(HANDOFF_TABLES) $(HANDOFF_DOC)/

# Write the text views again from the same layout, and compare
HANDOFF_REPEAT := build/handoff_repeat
handoff-repeat: $(HANDOFF_HEADED)
	rm -rf $(HANDOFF_REPEAT)
	$(MAKE) --no-print-directory HANDOFF_DIR=$(HANDOFF_REPEAT) $(HANDOFF_TEXT:%=$(HANDOFF_REPEAT)/views/%)
	python3 scripts/handoff_views.py compare --first $(HANDOFF_DIR)/views --second $(HANDOFF_REPEAT)/views $(HANDOFF_TEXT)

# Copy the merged GDS, the netlist and the parasitics
$(HANDOFF_DIR)/vmu.gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/vmu.v $(HANDOFF_DIR)/vmu.spef: $(HANDOFF_DIR)/vmu.%: $(HANDOFF_FINAL)
	mkdir -p $(dir $@)
	cp $(HANDOFF_RESULTS)/6_final.$* $@

# Check that the netlist and the parasitics describe one design
$(HANDOFF_CHECKED)/design: $(HANDOFF_DIR)/vmu.v $(HANDOFF_DIR)/vmu.spef scripts/handoff_check.py
	$(HANDOFF_CHECK) design --netlist $(HANDOFF_DIR)/vmu.v --spef $(HANDOFF_DIR)/vmu.spef
	mkdir -p $(dir $@)
	touch $@

# Write the abstract with the keep-out's obstruction, and check its pins
# and that obstruction
$(HANDOFF_DIR)/vmu.lef: $(HANDOFF_FINAL) scripts/handoff_abstract.tcl
	mkdir -p $(dir $@)
	$(HANDOFF_RUN) RUN_SCRIPT=$(abspath scripts/handoff_abstract.tcl) RUN_LOG_NAME_STEM=abstract \
	  HANDOFF_LEF=$(abspath $@)

$(HANDOFF_CHECKED)/lef: $(HANDOFF_DIR)/vmu.lef $(HANDOFF_DIR)/vmu.v scripts/handoff_check.py
	$(HANDOFF_CHECK) lef --lef $< --def $(HANDOFF_FINAL) --netlist $(HANDOFF_DIR)/vmu.v
	mkdir -p $(dir $@)
	touch $@

# Resolve each mode's port budgets on the routed layout into a file that
# stands alone
$(HANDOFF_DIR)/standalone/%.sdc: $(HANDOFF_CONSTRAINTS)/%.sdc $(filter-out constraints/flow.sdc,$(wildcard constraints/*.sdc)) \
    $(HANDOFF_FINAL) scripts/handoff_sdc.tcl
	mkdir -p $(dir $@) $(HANDOFF_DIR)
	$(HANDOFF_RUN) RUN_SCRIPT=$(abspath scripts/handoff_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$* \
	  HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(abspath $(HANDOFF_CONSTRAINTS)) \
	  HANDOFF_CONSTRAINTS_NAME=$(HANDOFF_CONSTRAINTS) HANDOFF_SDC=$(abspath $@)

$(HANDOFF_DIR)/vmu_%.sdc: $(HANDOFF_DIR)/standalone/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_CHECKED)/sdc: $(HANDOFF_SDCS) scripts/handoff_check.py
	$(HANDOFF_CHECK) sdc $(HANDOFF_SDCS)
	mkdir -p $(dir $@)
	touch $@

# Write each corner's model in a session of its own, from the functional
# mode without driving cells
$(HANDOFF_DIR)/func_model.sdc: $(HANDOFF_DIR)/standalone/func.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/vmu_%.lib: $(HANDOFF_DIR)/func_model.sdc $(HANDOFF_FINAL) scripts/handoff_liberty.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(abspath scripts/handoff_liberty.tcl) RUN_LOG_NAME_STEM=liberty_$* \
	  HANDOFF_CORNER=$* HANDOFF_MODEL_SDC=$(abspath $<) HANDOFF_LIBERTY=$(abspath $@)

$(HANDOFF_CHECKED)/liberty_%: $(HANDOFF_DIR)/vmu_%.lib $(HANDOFF_DIR)/vmu.v scripts/handoff_check.py \
    scripts/handoff_liberty_ports.tcl
	$(HANDOFF_CHECK) liberty --liberty $< --netlist $(HANDOFF_DIR)/vmu.v
	mkdir -p $(dir $@)
	touch $@

# Compare each corner's model with the flat timing of the routed block in the
# mode that the models were written in
# Time the block in the timer that wrote its models, so that the check
# measures the models' error and not a difference between two timers
STA_EXE        ?= $(PNR_EXE)
ABSTRACT_WORK  ?= build/abstract
ABSTRACT_SDC   ?= $(HANDOFF_DIR)/views/vmu_func.sdc
ABSTRACT_INPUTS = $(HANDOFF_DIR)/vmu.v $(HANDOFF_DIR)/vmu.spef $(ABSTRACT_SDC) \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/views/vmu_%.lib)
abstract_libraries = "$(1)=$$($(FLOW_MAKE) print-$(2)_LIB_FILES | sed -n 's/^$(2)_LIB_FILES: //p')"
ABSTRACT_CHECK = python3 scripts/check_abstract.py --netlist $(HANDOFF_DIR)/vmu.v --spef $(HANDOFF_DIR)/vmu.spef \
  --sdc $(ABSTRACT_SDC) --jobs $(TOOL_THREADS) --sta $(STA_EXE)

check-abstract: $(ABSTRACT_INPUTS) scripts/check_abstract.py scripts/check_abstract.tcl
	$(ABSTRACT_CHECK) --work $(ABSTRACT_WORK) \
	  $(foreach corner,$(HANDOFF_CORNERS),--model $(corner)=$(HANDOFF_DIR)/views/vmu_$(corner).lib) \
	  --libraries $(call abstract_libraries,slow,SLOW) --libraries $(call abstract_libraries,fast,FAST)

# The model check must fail on a slow model whose hold for disp_valid is
# 50 ps short
ABSTRACT_BAD := build/abstract_bad
check-abstract-bad: $(ABSTRACT_INPUTS) scripts/check_abstract.py scripts/check_abstract.tcl
	mkdir -p $(ABSTRACT_BAD)
	python3 tests/cases/check_abstract/damage_liberty.py --input $(HANDOFF_DIR)/views/vmu_slow.lib \
	  --output $(ABSTRACT_BAD)/vmu_slow.lib --pin disp_valid --timing hold_rising --shift -50
	set -o pipefail; ! $(ABSTRACT_CHECK) --work $(ABSTRACT_BAD) --model slow=$(ABSTRACT_BAD)/vmu_slow.lib \
	  --libraries $(call abstract_libraries,slow,SLOW) 2>&1 | tee $(ABSTRACT_BAD)/check.log
	grep -q "^Abstract check: slow: disp_valid hold against clk is" $(ABSTRACT_BAD)/check.log
	@echo "check-abstract-bad: the model check failed on the damaged model"

# The abstract check, the header writer, the comparison of two builds and
# the table writer must fail on their bad inputs
HANDOFF_BAD := build/handoff_bad
handoff-bad: $(HANDOFF_DIR)/vmu.lef $(HANDOFF_DIR)/vmu.v $(HANDOFF_HEADED) $(HANDOFF_FINAL)
	mkdir -p $(HANDOFF_BAD)/views
	@echo "bad input: abstract with one pin moved, one on M8 and no M3 obstruction"
	python3 tests/cases/handoff_lef/damage_lef.py --input $(HANDOFF_DIR)/vmu.lef --output $(HANDOFF_BAD)/vmu.lef
	set -o pipefail; ! $(HANDOFF_CHECK) lef --lef $(HANDOFF_BAD)/vmu.lef --def $(HANDOFF_FINAL) \
	  --netlist $(HANDOFF_DIR)/vmu.v | tee $(HANDOFF_BAD)/lef.log
	grep -q "FAIL 3 pin shapes differ from the DEF" $(HANDOFF_BAD)/lef.log
	grep -q "FAIL M3 leaves part of the keep-out" $(HANDOFF_BAD)/lef.log
	grep -q "FAIL 1 signal pins on M8 or M9" $(HANDOFF_BAD)/lef.log
	@echo "bad input: Liberty with a date in its header, which the header writer drops"
	{ echo '/* written 2026-12-20 10:33:12 */'; cat $(HANDOFF_DIR)/vmu_slow.lib; } > $(HANDOFF_BAD)/dated.lib
	python3 scripts/handoff_views.py header --input $(HANDOFF_BAD)/dated.lib --output $(HANDOFF_BAD)/views/undated.lib
	! grep -q 2026-12-20 $(HANDOFF_BAD)/views/undated.lib
	@echo "bad input: Liberty with a date after its first statement"
	{ cat $(HANDOFF_DIR)/vmu_slow.lib; echo '/* written 2026-12-20 10:33:12 */'; } > $(HANDOFF_BAD)/dated_body.lib
	! python3 scripts/handoff_views.py header --input $(HANDOFF_BAD)/dated_body.lib --output $(HANDOFF_BAD)/views/dated.lib
	@echo "bad input: a second build whose SDC differs"
	cp $(HANDOFF_HEADED) $(HANDOFF_BAD)/views/
	sed -i 's/-period 10000/-period 10001/' $(HANDOFF_BAD)/views/vmu_func.sdc
	! python3 scripts/handoff_views.py compare --first $(HANDOFF_DIR)/views --second $(HANDOFF_BAD)/views $(HANDOFF_TEXT)
	@echo "bad input: a layout with a pin in no interface"
	sed 's/^    - disp_valid + NET disp_valid /    - spare_valid + NET disp_valid /' $(HANDOFF_FINAL) > $(HANDOFF_BAD)/renamed.def
	set -o pipefail; ! python3 scripts/integration_tables.py --def $(HANDOFF_BAD)/renamed.def --halo $(KEEPOUT_HALO_UM) \
	  --output $(HANDOFF_BAD)/doc | tee $(HANDOFF_BAD)/tables.log
	grep -q "buses in no interface: spare_valid" $(HANDOFF_BAD)/tables.log
	@echo "handoff-bad: every hand-off check failed on its bad input"
