# Adhafera-VMU functional ECO: bank-busy time 1 to 31, on release 1.1's layout
include = ["signoff/vmu.limits.toml", "signoff/vmu.power.toml", "signoff/vmu_eco_frozen.toml"]
design = "eco/design.json"

# The timing audits of the four modes take most of an hour at this size
patience = 3

[files]
synth = "build/eco/synth/vmu.v"
def = "build/flow/results/asap7/vmu/eco/6_final.def"
gds = "build/flow/results/asap7/vmu/eco/6_final.gds"

# Hand-off views, the integration notes' tables and the frozen-layout
# table, committed by make eco-handoff-views
[[rebuilt]]
committed = "views/eco/vmu.lef"
built = "build/handoff-eco/views/vmu.lef"

[[rebuilt]]
committed = "views/eco/vmu_*.lib"
built = "build/handoff-eco/views/vmu_*.lib"

[[rebuilt]]
committed = "views/eco/vmu_*.sdc"
built = "build/handoff-eco/views/vmu_*.sdc"

[[rebuilt]]
committed = "doc/layout/eco/*.rst"
built = "build/handoff-eco/doc/*.rst"

[[rebuilt]]
committed = "signoff/vmu_eco_frozen.toml"
built = "build/eco/vmu_eco_frozen.toml"

# Size of the change. The functional round adds 402 cells (11 registers,
# 199 copied cone gates, 184 isolation buffers and 8 timer-zero terms) and
# routes 678 nets again, and the timing round was expected to add a few
# buffers and route under a hundred nets. The global router also takes
# parts of neighbouring wires off and the detailed router puts them back,
# which the count of rerouted nets includes.
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "nets_rerouted"
max = 1500

# Register files, with models written for their LEF pins
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]
lib = { typical = "build/flow/macro_libs/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]
lib = { typical = "build/flow/macro_libs/fakeregfile_64x64.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 24 chains stitched after placement, and the RTL ties scan_out low"

# Lockup latches and unused address bits
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk tree to the ring-domain tree"

[[allow]]
what = "unread_input"
names = ["disp_base[0]", "disp_base[1]", "disp_base[2]"]
reason = "element addresses are 64-bit words, so the byte offset of the base is ignored"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode each domain takes its reset port in place of the synchronizer, and the tester holds the port steady"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.u_first_stage", "u_core_reset_sync.u_second_stage", "u_ring_reset_sync.u_first_stage", "u_ring_reset_sync.u_second_stage"]
modes = ["func", "bist"]
reason = "released through the two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "assertion passes through the synchronizer's asynchronous set to the domain's synchronous resets and ready gates at once, and release comes only from the second stage"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's flops are cleared directly by trst_n, so the TAP is in Test-Logic-Reset without tck, and tck is held while trst_n is released"

# Handshakes between the core, ring and TAP domains
[[crossing]]
scheme = "synchroniser"
from = ["u_config.fetch_request", "u_config.status_request", "u_mbist.acknowledge", "u_ring.commit_pending", "u_ring.fetch_acknowledge", "u_ring.status_acknowledge", "u_tap.bist_request"]
reason = "request and acknowledge levels of the configuration fetch, the status copy, the ring commit and the BIST request and acknowledge"

[[crossing]]
scheme = "qualified"
from = ["g_bank[*].u_bank_rf.bist_fail", "g_ldq[*].u_ldq_rf.bist_fail", "g_sdq[*].u_sdq_rf.bist_fail"]
to = ["u_tap.data_shift"]
reason = "the fail flags hold still from the engine's acknowledge on, and the TAP captures them only once that acknowledge is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_corrected", "u_config.status_uncorrectable"]
to = ["u_ring.status"]
reason = "the error counts are held from the status request until the ring's acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.fetch_hash_mask", "u_ring.fetch_credits", "u_ring.fetch_busy_time"]
to = ["u_config.config_hash_mask", "u_config.config_credits", "u_config.config_busy_time"]
reason = "the ring holds the fetched words from the request until the core has taken its acknowledge"

# ECO hazards the bench must catch
[[fault]]
name = "timer_four_bits"
build = "make eco-source && patch -p1 -d build/eco/src < tests/faults/eco_timer_four_bits.patch"
fails = "bench:run/test=busy"

# Bench windows that follow the clock periods, at 1.25 ns
[[fault]]
name = "ready_one_edge_early"
patch = "tests/faults/ready_one_edge_early.patch"
build = "make eco-source"
fails = "bench:run/test=resets"

[[fault]]
name = "bist_done_early"
patch = "tests/faults/bist_done_early.patch"
build = "make eco-source"
fails = "bench:run/test=tap"
