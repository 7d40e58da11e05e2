# Project checks beyond the sign-off command

CHECK_WORK       ?= build/checks
CHECK_LOGS       ?= $(CHECK_WORK)/logs
CHECK_NETLIST    ?= build/flow/3_place.v
CHECK_DEF        ?= build/flow/vmu_placed.def
CHECK_CHAINS     ?= build/flow/vmu_scan_chains.csv
CHECK_FLOW_CONFIG ?= flow/config.mk
CHECK_RTL        ?= $(sort $(wildcard rtl/*.sv))
CHECK_MACROS     ?= $(sort $(wildcard rtl/macro_models/*.sv))
CHECK_TIMEOUT    ?= 600
CHECK_FLOORPLAN_ARGS ?=
# 1 adds the scan exit to check-scan: ports closed from scan mode until the core reset
CHECK_SCAN_EXIT  ?= 0
export CHECK_TIMEOUT

CELL_MODEL_DIR   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF_DIR      ?= $(FLOW_HOME)/platforms/asap7/lef
CELL_MODEL_LIST  := $(CHECK_WORK)/cells/cells.f

# Layout and scan targets
SLVT_SHARE_PCT   ?= 25
HOLD_AREA_PCT    ?= 8
SCAN_CHAIN_COUNT ?= 24
SCAN_CHAIN_SPREAD_LIMIT ?= 8

# Register file given a stuck cell, and the BIST register bits it must raise
STUCK_MODEL      ?= rtl/macro_models/fakeregfile_32x46.sv
STUCK_MACRO      ?= g_bank[5].u_bank_rf.u_macro
STUCK_FAIL_BITS  ?= 0080
BIST_PLUSARGS    ?=

CHECK_SOURCES = $(call sim_file_list,$(CELL_MODEL_LIST)) $(call sim_include,checks)
RUN_CHECK = checks/run_check.sh

# Fail early on a missing tool, file or model
define require
	@for item in $(1); do test -e "$$item" || { echo "$@: missing $$item"; exit 1; }; done
endef

define require_simulator
	@test -n "$(SIM_EXE)" && command -v $(SIM_EXE) >/dev/null || { echo "$@: no simulator (SIM_EXE '$(SIM_EXE)')"; exit 1; }
	@test -f $(SIM_OPTIONS) || { echo "$@: missing the simulator's options"; exit 1; }
endef

.PHONY: own-checks own-checks-bad check-scan check-bist check-reset check-targets check-modes check-bench

own-checks: check-bench check-reset check-scan check-bist check-targets check-modes

# Cell models for every threshold
$(CELL_MODEL_LIST): checks/cell_models.py $(wildcard $(CELL_MODEL_DIR)/*.v)
	python3 checks/cell_models.py --kit $(CELL_MODEL_DIR) --out $(CHECK_WORK)/cells

# Shift a pattern through every chain in scan mode
check-scan: $(CELL_MODEL_LIST)
	$(call require_simulator)
	$(call require,$(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_MACROS))
	python3 checks/scan_chains.py --chains $(CHECK_CHAINS) --kit $(CELL_MODEL_DIR) --out $(CHECK_WORK)/scan/chains.svh
	$(RUN_CHECK) $(CHECK_LOGS)/scan.log "scan: PASS" -- \
	  $(call simulate,$(CHECK_SOURCES) $(call sim_include,$(CHECK_WORK)/scan) $(CHECK_MACROS) $(CHECK_NETLIST) checks/scan_shift_tb.sv,scan_shift_tb,$(if $(filter 1,$(CHECK_SCAN_EXIT)),+scan_exit))

# Run the memory BIST through the TAP, then again with one stuck cell
check-bist: $(CELL_MODEL_LIST)
	$(call require_simulator)
	$(call require,$(CHECK_NETLIST) $(CHECK_MACROS))
	$(RUN_CHECK) $(CHECK_LOGS)/bist.log "bist: PASS" -- \
	  $(call simulate,$(CHECK_SOURCES) $(CHECK_MACROS) $(CHECK_NETLIST) checks/bist_tb.sv,bist_tb,$(BIST_PLUSARGS))
	python3 checks/stuck_model.py --model $(STUCK_MODEL) --out $(CHECK_WORK)/bist/$(notdir $(STUCK_MODEL))
	$(RUN_CHECK) $(CHECK_LOGS)/bist_stuck.log "bist: PASS" -- \
	  $(call simulate,$(CHECK_SOURCES) $(CHECK_WORK)/bist/$(notdir $(STUCK_MODEL)) $(filter-out $(STUCK_MODEL),$(CHECK_MACROS)) \
	  $(CHECK_NETLIST) checks/bist_tb.sv,bist_tb,'+stuck_macro=$(STUCK_MACRO)' +expect_fail=$(STUCK_FAIL_BITS) $(BIST_PLUSARGS))

include checks/bist_cells.mk

# Reset every domain from an unknown start, on the RTL and on the netlist
check-reset: $(CELL_MODEL_LIST)
	$(call require_simulator)
	$(call require,$(CHECK_NETLIST) $(CHECK_MACROS) $(CHECK_RTL))
	$(RUN_CHECK) $(CHECK_LOGS)/reset_rtl.log "reset: PASS" -- \
	  $(call simulate,$(CHECK_SOURCES) $(CHECK_MACROS) $(CHECK_RTL) checks/reset_x_tb.sv,reset_x_tb)
	$(RUN_CHECK) $(CHECK_LOGS)/reset_netlist.log "reset: PASS" -- \
	  $(call simulate,$(CHECK_SOURCES) $(CHECK_MACROS) $(CHECK_NETLIST) checks/reset_x_tb.sv,reset_x_tb)

comma := ,

# Run every bench run on the RTL in the four-state simulator, with the kit's
# cell models where the RTL instantiates cells
BENCH_DESIGN  ?= design.json
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_TOP     := $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["bench"]["top"])')
BENCH_WORK    ?= $(CHECK_WORK)/bench
# Runs in place of the design description's, their plusargs joined by commas
BENCH_RUNS    ?=
BENCH_PENDING ?=
BENCH_PENDING_NAME ?=
check-bench: $(CELL_MODEL_LIST)
	$(call require_simulator)
	$(call require,$(CHECK_MACROS) $(CHECK_RTL) $(BENCH_FILES))
	python3 checks/bench_four_state.py --design $(BENCH_DESIGN) --work $(BENCH_WORK) --jobs $(TOOL_THREADS) \
	  --command "$(call simulate,$(CHECK_SOURCES) $(CHECK_MACROS) $(CHECK_RTL) $(BENCH_FILES),$(BENCH_TOP))" \
	  $(foreach run,$(BENCH_RUNS),--plusargs "$(subst $(comma), ,$(run))") \
	  $(if $(BENCH_PENDING),--pending $(BENCH_PENDING) --name $(BENCH_PENDING_NAME))

# Drive each test mode buffer from its own tck flop, so that a decode never glitches it
check-modes:
	$(call require,$(CHECK_NETLIST))
	python3 checks/check_mode_buffers.py --netlist $(CHECK_NETLIST)

# Hold the layout to the floorplan, threshold, hold-buffer and scan targets
check-targets:
	$(call require,$(CHECK_DEF) $(CHECK_CHAINS) $(CHECK_FLOW_CONFIG) $(KIT_LEF_DIR))
	@python3 scripts/check_floorplan.py --def $(CHECK_DEF) --config $(CHECK_FLOW_CONFIG) --chains $(CHECK_CHAINS) $(CHECK_FLOORPLAN_ARGS); \
	floorplan=$$?; \
	python3 checks/check_targets.py --def $(CHECK_DEF) --lef-dir $(KIT_LEF_DIR) --config $(CHECK_FLOW_CONFIG) \
	  --slvt-share $(SLVT_SHARE_PCT) --hold-share $(HOLD_AREA_PCT) \
	  --chains $(SCAN_CHAIN_COUNT) --chain-spread $(SCAN_CHAIN_SPREAD_LIMIT); \
	targets=$$?; \
	test $$floorplan -eq 0 -a $$targets -eq 0

# Each check must fail on its bad input
BAD_WORK := $(CHECK_WORK)/bad
BAD_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_LOGS=$(BAD_WORK)/logs

own-checks-bad: $(CELL_MODEL_LIST) spare-report-bad
	@mkdir -p $(BAD_WORK)
	@echo "bad input: layouts that break the floorplan, one of them with a wire in the keep-out"
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def --config $(CHECK_FLOW_CONFIG) \
	  --chains tests/cases/floorplan_bad/chains.csv
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/routed.def --config $(CHECK_FLOW_CONFIG) \
	  --chains tests/cases/floorplan_bad/chains.csv --routed > $(BAD_WORK)/floorplan_routed.log
	grep -q "FAIL  no M1 to M7 shape in the keep-out or halo (2," $(BAD_WORK)/floorplan_routed.log
	@echo "bad input: a 2:1 die under the 3:2 derivative's settings"
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_3to2_bad/two_to_one.def --config derivative/config.mk \
	  --chains tests/cases/floorplan_3to2_bad/chains.csv > $(BAD_WORK)/floorplan_two_to_one.log
	grep -q "FAIL  die 197.640 x 98.820 um is 3:2 with the long edges north and south" $(BAD_WORK)/floorplan_two_to_one.log
	@echo "bad input: two north pins three tracks apart on M5 under the derivative's settings"
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_3to2_bad/three_tracks.def --config derivative/config.mk \
	  --chains tests/cases/floorplan_3to2_bad/chains.csv > $(BAD_WORK)/floorplan_three_tracks.log
	grep -q "FAIL  every pin 4 tracks or more from the next on its layer (1 closer, first: mreq_valid\[0\] and mreq_write\[0\] on M5 0.144 um apart, 3.0 tracks)" \
	  $(BAD_WORK)/floorplan_three_tracks.log
	grep -q "pass  every pin on its edge's layers (north M5 M7 M3;" $(BAD_WORK)/floorplan_three_tracks.log
	@echo "bad input: north pins on M3 under the 800 MHz part's settings"
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_3to2_bad/three_tracks.def --config flow/config.mk \
	  --chains tests/cases/floorplan_3to2_bad/chains.csv > $(BAD_WORK)/floorplan_m3_released.log
	grep -q "FAIL  every pin on its edge's layers (north M5 M7; south M5 M7; west M4 M6) (2 off: mreq_credit\[0\] on M3, mrsp_valid\[0\] on M3)" \
	  $(BAD_WORK)/floorplan_m3_released.log
	@echo "bad input: settings whose include cannot be followed"
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_3to2_bad/three_tracks.def --config tests/cases/floorplan_3to2_bad/unfollowed_include.mk \
	  --chains tests/cases/floorplan_3to2_bad/chains.csv > $(BAD_WORK)/floorplan_unfollowed_include.log
	grep -q "FAIL  the check could not run: ValueError(\"cannot follow the include" $(BAD_WORK)/floorplan_unfollowed_include.log
	@echo "bad input: a die one row taller than 2:1 under the one-register-file derivative's settings"
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_rf64_bad/tall_die.def --config rf64/config.mk \
	  --chains tests/cases/floorplan_rf64_bad/chains.csv > $(BAD_WORK)/floorplan_rf64_tall_die.log
	grep -qF "FAIL  die 209.520 x 105.030 um is 2:1 with the long edges north and south" $(BAD_WORK)/floorplan_rf64_tall_die.log
	grep -qF "pass  every macro is fakeregfile_64x64 (14)" $(BAD_WORK)/floorplan_rf64_tall_die.log
	@echo "bad input: a 32 x 46 register file in a bank queue under the one-register-file derivative's settings"
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_rf64_bad/bank_32x46.def --config rf64/config.mk \
	  --chains tests/cases/floorplan_rf64_bad/chains.csv > $(BAD_WORK)/floorplan_rf64_bank_32x46.log
	grep -qF "FAIL  every macro is fakeregfile_64x64 (1 off: g_bank[3].u_bank_rf.u_macro is fakeregfile_32x46)" \
	  $(BAD_WORK)/floorplan_rf64_bank_32x46.log
	@echo "bad input: spare flop on a design clock and on no chain, beside one with a tied clock"
	! python3 scripts/check_floorplan.py --def tests/cases/check_scan/used_spare_off_chain/placed.def \
	  --config $(CHECK_FLOW_CONFIG) --chains tests/cases/check_scan/used_spare_off_chain/chains.csv > $(BAD_WORK)/floorplan_spare_flop.log
	grep -q "FAIL  every scan flop is on a chain (4 flops, 1 spare with a tied clock exempt, 1 missing: spare_g00_flop0)" \
	  $(BAD_WORK)/floorplan_spare_flop.log
	@echo "bad input: bumps phased on the die centre"
	! python3 scripts/check_bump_sources.py --def tests/cases/bump_bad/die.def --sources tests/cases/bump_bad/sources.toml
	@echo "bad input: scan mode buffer fed from the instruction decode"
	! python3 checks/check_mode_buffers.py --netlist tests/cases/check_modes/decoded_mode.v
	@echo "bad input: scan flop cut off its scan enable"
	python3 tests/cases/check_scan/cut_scan_enable.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --out $(BAD_WORK)/scan_enable_cut.v
	! $(BAD_MAKE) check-scan CHECK_NETLIST=$(BAD_WORK)/scan_enable_cut.v
	grep -q "^scan: chain 7 .*FAILED" $(BAD_WORK)/logs/scan.log
	@echo "bad input: scan chains file missing"
	! $(BAD_MAKE) check-scan CHECK_CHAINS=$(BAD_WORK)/no_such_chains.csv
	@echo "bad input: stuck register-file cell where a clean run is expected"
	python3 checks/stuck_model.py --model $(STUCK_MODEL) --out $(BAD_WORK)/$(notdir $(STUCK_MODEL))
	! $(RUN_CHECK) $(BAD_WORK)/logs/bist.log "bist: PASS" -- \
	  $(call simulate,$(CHECK_SOURCES) $(BAD_WORK)/$(notdir $(STUCK_MODEL)) $(filter-out $(STUCK_MODEL),$(CHECK_MACROS)) \
	  $(CHECK_NETLIST) checks/bist_tb.sv,bist_tb,'+stuck_macro=$(STUCK_MACRO)')
	grep -q "^bist: register .*, expected 0000000000000001" $(BAD_WORK)/logs/bist.log
	@echo "bad input: TAP modes reset only on a tck edge"
	patch --quiet -o - rtl/vmu_tap.sv tests/cases/check_reset/tap_modes_sync_reset.patch > $(BAD_WORK)/vmu_tap.sv
	! $(BAD_MAKE) check-reset CHECK_RTL="$(filter-out rtl/vmu_tap.sv,$(CHECK_RTL)) $(BAD_WORK)/vmu_tap.sv"
	grep -q "^reset: .*unknown at" $(BAD_WORK)/logs/reset_rtl.log
	@echo "bad input: ring node without its post-reset guard, in the four-state bench"
	patch --quiet -o - rtl/vmu_ring.sv tests/faults/ring_guard_removed.patch > $(BAD_WORK)/vmu_ring.sv
	set -o pipefail; ! $(BAD_MAKE) check-bench BENCH_WORK=$(BAD_WORK)/bench BENCH_RUNS=+test=resets \
	  CHECK_RTL="$(filter-out rtl/vmu_ring.sv,$(CHECK_RTL)) $(BAD_WORK)/vmu_ring.sv" | tee $(BAD_WORK)/bench.log
	grep -q "^bench: FAIL, 1 of 1 runs failed (test=resets)" $(BAD_WORK)/bench.log
	@echo "bad input: a listed miss on a bench run that passes"
	set -o pipefail; ! $(BAD_MAKE) check-bench BENCH_WORK=$(BAD_WORK)/bench_listed BENCH_RUNS=+test=ecc \
	  BENCH_PENDING=tests/cases/check_bench/pending_passing_run BENCH_PENDING_NAME=vmu | tee $(BAD_WORK)/bench_listed.log
	grep -q "^bench: FAIL, test=ecc is listed in tests/cases/check_bench/pending_passing_run but passes" $(BAD_WORK)/bench_listed.log
	@echo "bad input: SLVT share, hold buffers and scan settings over their targets"
	! $(RUN_CHECK) $(BAD_WORK)/logs/targets.log "targets: PASS" -- \
	  python3 checks/check_targets.py --def tests/cases/check_targets/slvt_and_hold.def --lef-dir $(KIT_LEF_DIR) \
	  --config tests/cases/check_targets/scan_settings.mk --slvt-share $(SLVT_SHARE_PCT) --hold-share $(HOLD_AREA_PCT) \
	  --chains $(SCAN_CHAIN_COUNT) --chain-spread $(SCAN_CHAIN_SPREAD_LIMIT)
	grep -q "^targets: FAIL, 4 failures" $(BAD_WORK)/logs/targets.log
	@echo "own-checks-bad: every check failed on its bad input"

# The scan exit must fail on a netlist from before the ports were closed
# after scan mode (CHECK_NETLIST, CHECK_CHAINS), and only on its ports: the
# shift itself passes and the failure is a port open after BYPASS
.PHONY: check-scan-exit-bad

check-scan-exit-bad: $(CELL_MODEL_LIST)
	$(call require,$(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_MACROS))
	@mkdir -p $(BAD_WORK)
	@echo "bad input: scan exit on $(CHECK_NETLIST), ports open after scan mode"
	! $(BAD_MAKE) check-scan CHECK_SCAN_EXIT=1
	! grep -q "^scan: chain .*FAILED" $(BAD_WORK)/logs/scan.log
	grep -q "^scan: exit, BYPASS loaded" $(BAD_WORK)/logs/scan.log
	grep -Eq "^scan: exit FAILED, (disp_ready|st_ready|mreq_valid|vrf_valid|mrsp_credit) high or unknown after BYPASS" \
	  $(BAD_WORK)/logs/scan.log
	@echo "check-scan-exit-bad: the scan exit failed on the open ports"

# Spare groups of a routed layout: whole, tied off, placed clear of the
# keep-out and channels, and near every cell. A revision that uses spares
# lists them in SPARE_EXPECT_USED, and without a list none may be used.
SPARE_DEF         ?= build/flow/results/asap7/vmu/spare/6_final.def
SPARE_EXPECT_USED ?=
SPARE_MAP         ?= build/handoff-spare/doc/spares.rst
SPARE_TITLE       ?= Spare groups of the spare base
# The hold-buffer channels between the load-queue register files are closed
# to the groups, and their middle lies 17.3 um from the nearest group (run
# spare-02). Every other cell lies within 12.1 um.
SPARE_MAX_DISTANCE ?= 18

.PHONY: spare-report spare-report-bad

spare-report:
	$(call require,$(SPARE_DEF) $(CHECK_FLOW_CONFIG) $(KIT_LEF_DIR) $(SPARE_EXPECT_USED))
	python3 scripts/spare_report.py --def $(SPARE_DEF) --config $(CHECK_FLOW_CONFIG) --lef-dir $(KIT_LEF_DIR) \
	  --max-distance $(SPARE_MAX_DISTANCE) $(if $(SPARE_EXPECT_USED),--expect-used $(SPARE_EXPECT_USED)) \
	  --map $(SPARE_MAP) --title "$(SPARE_TITLE)"

# The cases hold two groups, so that the clean one passes and each bad one fails on its fault
SPARE_BAD_WORK := $(BAD_WORK)/spare
SPARE_CASE = python3 scripts/spare_report.py --config $(CHECK_FLOW_CONFIG) --lef-dir $(KIT_LEF_DIR) --groups 2 --def tests/cases/spare_bad

spare-report-bad:
	@mkdir -p $(SPARE_BAD_WORK)
	@echo "clean input: two whole groups, tied off and clear of the keep-out"
	$(SPARE_CASE)/clean.def --map $(SPARE_BAD_WORK)/clean.rst > $(SPARE_BAD_WORK)/clean.log
	grep -q "^   \* - 01$$" $(SPARE_BAD_WORK)/clean.rst
	@echo "bad input: spare group missing a cell"
	! $(SPARE_CASE)/missing_cell.def > $(SPARE_BAD_WORK)/missing_cell.log
	grep -q "^spare: FAIL group 00 has no nand2_l (NAND2x1_ASAP7_75t_L)" $(SPARE_BAD_WORK)/missing_cell.log
	@echo "bad input: unused spare input on another group's tie net"
	! $(SPARE_CASE)/foreign_tie.def > $(SPARE_BAD_WORK)/foreign_tie.log
	grep -q "^spare: FAIL spare_g01_nand2_r/B is on spare_g00_low, a tie net of group 00" $(SPARE_BAD_WORK)/foreign_tie.log
	@echo "bad input: unused spare input floating"
	! $(SPARE_CASE)/floating_input.def > $(SPARE_BAD_WORK)/floating_input.log
	grep -q "^spare: FAIL spare_g00_aoi21_r/A2 is floating" $(SPARE_BAD_WORK)/floating_input.log
	@echo "bad input: spare in the keep-out"
	! $(SPARE_CASE)/keepout.def > $(SPARE_BAD_WORK)/keepout.log
	grep -q "^spare: FAIL spare_g01_inv_l at .* lies in the keep-out or its halo" $(SPARE_BAD_WORK)/keepout.log
	@echo "bad input: spare in a register file's pin-side channel"
	! $(SPARE_CASE)/channel.def > $(SPARE_BAD_WORK)/channel.log
	grep -q "^spare: FAIL spare_g00_inv_l at .* lies in the east pin-side channel of g_bank\[0\]" $(SPARE_BAD_WORK)/channel.log
	@echo "bad input: used spare other than the listed one"
	! $(SPARE_CASE)/used_unlisted.def --expect-used tests/cases/spare_bad/used_unlisted.txt > $(SPARE_BAD_WORK)/used_unlisted.log
	grep -q "^spare: FAIL spare_g01_inv_r is used but not listed" $(SPARE_BAD_WORK)/used_unlisted.log
	grep -q "^spare: FAIL spare_g01_buf_r is listed in .* but not used" $(SPARE_BAD_WORK)/used_unlisted.log
	@echo "bad input: standard cell far from every group"
	! $(SPARE_CASE)/far_cell.def > $(SPARE_BAD_WORK)/far_cell.log
	grep -q "^spare: FAIL 1 of 3 standard cells lie over 13 um from a group centre, the farthest u_far" $(SPARE_BAD_WORK)/far_cell.log
	@echo "bad input: component line the reader skips"
	! $(SPARE_CASE)/unparsed.def > $(SPARE_BAD_WORK)/unparsed.log
	grep -q "^spare: FAIL COMPONENTS declares 32 entries but 31 were read" $(SPARE_BAD_WORK)/unparsed.log
	@echo "spare-report-bad: the spare report failed on every bad input"
