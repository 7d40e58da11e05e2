# Metal-only revision of the spare base: ID, IDCODE version and reset credits

METAL_WORK      := build/metal
METAL_SRC       := $(METAL_WORK)/src
METAL_PATCHES   := $(ECO_PATCHES) eco/metal_revision.patch
METAL_RTL       := $(addprefix $(METAL_SRC)/,$(RTL_SOURCES))
METAL_SYNTH_DIR := $(METAL_WORK)/synth
METAL_CONFIG    := signoff/vmu_metal.toml

.PHONY: metal-source metal-synth metal-bench

# Copy the frozen sources and apply the released ECO's patch, then the
# revision's. Files whose content is unchanged keep their dates.
metal-source:
	mkdir -p $(METAL_SRC)
	new=$$(mktemp -d $(METAL_WORK)/src.XXXXXX) && \
	cp -r $(ECO_COPIED) $$new/ && \
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $$new < $$patch || exit 1; \
	done && \
	rsync -rc --delete $$new/ $(METAL_SRC)/ && \
	rm -rf $$new

# Synthesize the revision's RTL as the frozen RTL was
metal-synth: metal-source
	$(MAKE) --no-print-directory $(METAL_SYNTH_DIR)/vmu.v SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_SOURCES="$(METAL_RTL)"

# Lock, design description and bench of the revision's RTL, for every landing
metal-bench: metal-source
	signoff run $(METAL_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/metal-bench

# Layout of the revision: the changed registers' cones, synthesized from
# the revision's RTL and mapped onto the spare base's spare cells, then
# connected and routed on the spare base's routed database in a flow variant
# of its own
METAL_VARIANT   := metal
METAL_RESULTS   := $(FLOW_WORK)/results/asap7/vmu/$(METAL_VARIANT)
METAL_REPORTS   := $(FLOW_WORK)/reports/asap7/vmu/$(METAL_VARIANT)
METAL_PATCH_DIR := $(METAL_WORK)/patch
METAL_FLOW_MAKE  = $(FLOW_MAKE) FLOW_VARIANT=$(METAL_VARIANT)
METAL_SPARE_CELLS := INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L

.PHONY: metal-patch metal-layout metal-final

# Cones of the changed registers, down to nets that the spare base has
$(METAL_PATCH_DIR)/cones.v: $(METAL_SYNTH_DIR)/vmu.v $(SPARE_RESULTS)/6_final.def eco/metal_registers.txt \
  scripts/metal_cones.py scripts/eco_netlist.py
	mkdir -p $(METAL_PATCH_DIR)
	python3 scripts/metal_cones.py --base $(SPARE_RESULTS)/6_final.v --new $(METAL_SYNTH_DIR)/vmu.v \
	  --liberty $(SLOW_KIT_LIBS) --registers eco/metal_registers.txt --verilog $@ --json $(METAL_PATCH_DIR)/cones.json \
	  --ports $(METAL_PATCH_DIR)/cone_ports.tcl

# Times at the cones' ports in the capture mode at SS, where the ring
# domain runs on clk at 1.25 ns, from the spare base's routed timing
$(METAL_PATCH_DIR)/cones.sdc: $(METAL_PATCH_DIR)/cones.v eco/metal_cones.sdc scripts/metal_cone_timing.tcl $(MACRO_LIBS)
	TIMING_LIBS="$(SLOW_KIT_LIBS) $(MACRO_LIBS)" TIMING_NETLIST=$(SPARE_RESULTS)/6_final.v \
	  TIMING_SPEF=$(SPARE_RESULTS)/6_final.spef TIMING_SDC=constraints/capture.sdc \
	  CONE_PORTS=$(METAL_PATCH_DIR)/cone_ports.tcl CONE_PERIOD=1250 CONE_SDC=$@ \
	  sta -no_init -no_splash -exit scripts/metal_cone_timing.tcl > $(METAL_PATCH_DIR)/cone_timing.log 2>&1 \
	  || { cat $(METAL_PATCH_DIR)/cone_timing.log; exit 1; }

# The cones in the spare cells' kinds alone
$(METAL_PATCH_DIR)/cones_mapped.v: $(METAL_PATCH_DIR)/cones.v eco/metal_cones.sdc scripts/liberty_cells.py
	$(call synth_cells,metal_cones,$<,$@,$(METAL_SPARE_CELLS),eco/metal_cones.sdc)

# Each mapped gate on a free spare near its loads
$(METAL_PATCH_DIR)/patch.tcl: $(METAL_PATCH_DIR)/cones_mapped.v $(METAL_PATCH_DIR)/cones.sdc scripts/metal_map.py
	python3 scripts/metal_map.py --def $(SPARE_RESULTS)/6_final.def --base $(SPARE_RESULTS)/6_final.v \
	  --liberty $(SLOW_KIT_LIBS) --cones $(METAL_PATCH_DIR)/cones.json --mapped $< --timing $(METAL_PATCH_DIR)/cones.sdc --patch $@ \
	  --used $(METAL_PATCH_DIR)/used.txt --report $(METAL_PATCH_DIR)/report.txt

metal-patch: metal-synth spare-final
	$(MAKE) --no-print-directory $(METAL_PATCH_DIR)/patch.tcl

# Pins moved and the touched nets routed again, no cell made, moved or removed
$(METAL_RESULTS)/5_route.odb: $(METAL_PATCH_DIR)/patch.tcl $(SPARE_RESULTS)/6_final.def eco/metal.tcl flow/eco_procs.tcl
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	$(METAL_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/metal.tcl) RUN_LOG_NAME_STEM=5_5_metal \
	  METAL_INPUT=$(SPARE_RESULTS)/6_final.odb METAL_PATCH=$(abspath $<) METAL_OUTPUT=$@ \
	  METAL_NETS=$(METAL_REPORTS)/5_5_metal_nets.txt METAL_CHANGES=$(METAL_REPORTS)/5_5_metal_changes.txt
	cp $(SPARE_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc

metal-layout: metal-patch
	$(MAKE) --no-print-directory $(METAL_RESULTS)/5_route.odb

# Final report, DEF, netlist and GDS of the revision
$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/5_route.odb
	$(METAL_FLOW_MAKE) do-finish

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	$(METAL_FLOW_MAKE) do-gds

metal-final: metal-patch
	$(MAKE) --no-print-directory $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds

# Hand-off views and tables of the revision, with its chain table and its
# spare map, which marks the spares that it uses
METAL_HANDOFF_DIR := build/handoff-metal
METAL_USED := $(METAL_PATCH_DIR)/used.txt
METAL_HANDOFF = $(MAKE) --no-print-directory HANDOFF_RESULTS=$(METAL_RESULTS) \
  HANDOFF_LAYOUT="$(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds" HANDOFF_DIR=$(METAL_HANDOFF_DIR) \
  HANDOFF_COMMITTED=views/metal HANDOFF_DOC=doc/layout/metal ABSTRACT_WORK=build/abstract-metal

.PHONY: metal-handoff metal-handoff-views metal-signoff-inputs metal-own-checks signoff-metal

$(METAL_HANDOFF_DIR)/doc/chains.rst: $(ECO_CHAINS) scripts/chain_table.py checks/scan_chains.py
	python3 scripts/chain_table.py --chains $(ECO_CHAINS) --kit $(CELL_MODEL_DIR) \
	  --title "Chains of the release 1.4 metal revision" --output $@

metal-handoff: metal-final
	$(MAKE) --no-print-directory $(METAL_HANDOFF_DIR)/doc/chains.rst
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(METAL_RESULTS)/6_final.def SPARE_EXPECT_USED=$(METAL_USED) \
	  SPARE_MAP=$(METAL_HANDOFF_DIR)/doc/spares.rst SPARE_TITLE="Spare groups of the release 1.4 metal revision"
	$(METAL_HANDOFF) handoff

# Copy the views and the tables into their committed places
metal-handoff-views: metal-handoff
	$(METAL_HANDOFF) handoff-views
	cp $(METAL_HANDOFF_DIR)/doc/chains.rst $(METAL_HANDOFF_DIR)/doc/spares.rst doc/layout/metal/

# Everything that the revision's sign-off configuration reads
metal-signoff-inputs: metal-final metal-handoff flow-macro-libs

# The project's own checks on the revision: bench, reset, scan, BIST,
# targets and mode buffers on the revision's RTL and netlist, the
# four-state bench on the routed netlist too, the spare report with the
# spares as mapped, the timing models, and the routed netlist's equivalence
# with the revision's RTL
METAL_CHECKS = CHECK_NETLIST=$(METAL_RESULTS)/6_final.v CHECK_DEF=$(METAL_RESULTS)/6_final.def CHECK_CHAINS=$(ECO_CHAINS) \
  CHECK_FLOORPLAN_ARGS=--routed CHECK_RTL="$(METAL_RTL)" CHECK_WORK=build/checks-metal BENCH_DESIGN=eco/metal_design.json
metal-own-checks:
	verdict=0; \
	$(MAKE) --no-print-directory own-checks $(METAL_CHECKS) || verdict=1; \
	$(MAKE) --no-print-directory check-bench $(METAL_CHECKS) CHECK_RTL=$(METAL_RESULTS)/6_final.v \
	  CHECK_WORK=build/checks-metal-netlist || verdict=1; \
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(METAL_RESULTS)/6_final.def SPARE_EXPECT_USED=$(METAL_USED) \
	  SPARE_MAP=build/checks-metal/spares.rst SPARE_TITLE="Spare groups of the release 1.4 metal revision" || verdict=1; \
	$(METAL_HANDOFF) check-abstract || verdict=1; \
	$(MAKE) --no-print-directory equiv-final FINAL_NETLIST=$(METAL_RESULTS)/6_final.v SYNTH_DIR=$(METAL_SYNTH_DIR) \
	  RTL_SOURCES="$(METAL_RTL)" EQUIV_DIR=$(METAL_WORK)/equiv || verdict=1; \
	exit $$verdict

# Whole sign-off of the revision, then the own checks on it
signoff-metal: metal-signoff-inputs
	signoff run $(METAL_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vmu_metal; \
	  verdict=$$?; \
	  $(MAKE) --no-print-directory metal-own-checks || verdict=1; \
	  exit $$verdict

# Layout picture of the revision with its spare groups
.PHONY: metal-picture
metal-picture:
	$(MAKE) --no-print-directory flow-routed-picture ROUTED_PICTURE=doc/images/vmu_metal_routed.png \
	  ROUTED_PICTURE_DEF=$(METAL_RESULTS)/6_final.def ROUTED_PICTURE_SPARES=1
