# Hand-off views

HANDOFF_DIR     := build/handoff
HANDOFF_MODES   := func shift capture bist
HANDOFF_CORNERS := slow fast
HANDOFF_CHECK   := python3 scripts/handoff_check.py
HANDOFF_CHECKED := $(HANDOFF_DIR)/checked
HANDOFF_FINAL   := $(FLOW_RESULTS)/6_final.def
HANDOFF_RUN      = $(FLOW_MAKE) run LOG_DIR=$(abspath $(HANDOFF_DIR)/logs) \
  HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(FLOW_RESULTS)/6_final.spef

HANDOFF_SDCS  := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/vmu_%.sdc)
HANDOFF_LIBS  := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/vmu_%.lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/vmu.gds $(HANDOFF_DIR)/vmu.lef $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/vmu.v $(HANDOFF_DIR)/vmu.spef $(HANDOFF_SDCS)
HANDOFF_STAMPS := $(HANDOFF_CHECKED)/lef $(HANDOFF_CORNERS:%=$(HANDOFF_CHECKED)/liberty_%) \
  $(HANDOFF_CHECKED)/design $(HANDOFF_CHECKED)/sdc

.PHONY: handoff
.SECONDARY: $(HANDOFF_MODES:%=$(HANDOFF_DIR)/standalone/%.sdc) $(HANDOFF_DIR)/func_model.sdc $(HANDOFF_LIBS)

# Write and check every view, then check that all are present
handoff: flow-final $(HANDOFF_VIEWS) $(HANDOFF_STAMPS)
	$(HANDOFF_CHECK) views $(HANDOFF_VIEWS)

# Copy the merged GDS, the netlist and the parasitics
$(HANDOFF_DIR)/vmu.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/vmu.v $(HANDOFF_DIR)/vmu.spef: $(HANDOFF_DIR)/vmu.%: $(HANDOFF_FINAL)
	mkdir -p $(dir $@)
	cp $(FLOW_RESULTS)/6_final.$* $@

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
$(HANDOFF_DIR)/standalone/%.sdc: constraints/%.sdc $(filter-out constraints/flow.sdc,$(wildcard constraints/*.sdc)) \
    $(HANDOFF_FINAL) scripts/handoff_sdc.tcl
	mkdir -p $(dir $@) $(HANDOFF_DIR)
	$(HANDOFF_RUN) RUN_SCRIPT=$(abspath scripts/handoff_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$* \
	  HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(abspath constraints) HANDOFF_SDC=$(abspath $@)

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
