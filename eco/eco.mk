# Functional ECO on the released layout: bank-busy time 1 to 31

ECO_WORK      := build/eco
ECO_SRC       := $(ECO_WORK)/src
ECO_PATCHES   := eco/busy_time.patch
ECO_COPIED    := rtl model tb doc
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))
ECO_SYNTH_DIR := $(ECO_WORK)/synth
ECO_CONFIG    := signoff/vmu_eco.toml

.PHONY: eco-source eco-synth

# Copy the frozen sources and apply the patches. Files whose content is
# unchanged keep their dates, so that what follows is not redone.
eco-source:
	rm -rf $(ECO_WORK)/src.new
	mkdir -p $(ECO_WORK)/src.new $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_WORK)/src.new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_WORK)/src.new < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO_WORK)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_WORK)/src.new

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
  flow/eco_functional.tcl flow/eco_procs.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco_functional.tcl) RUN_LOG_NAME_STEM=5_5_functional \
	  ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_OUTPUT=$@ ECO_PATCH=$(abspath $(ECO_PATCH_DIR)/patch.tcl) \
	  ECO_NETS=$(ECO_REPORTS)/5_5_functional_nets.txt ECO_CHANGES=$(ECO_REPORTS)/5_5_functional_changes.txt

# Timing round: the released ECO stage in the sign-off modes at both corners
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_5_functional.odb $(ECO_HOOKS) $(wildcard constraints/*.sdc) scripts/eco_table.py
	rm -f $(ECO_RESULTS)/5_6_eco.odb
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_6_eco \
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
