# Adhafera-VMU 900 MHz speed grade: release 1.2's function in a layout of its own
include = ["signoff/vmu_900.limits.toml", "signoff/vmu_900.power.toml"]
design = "grade/design.json"

# The timing audits of the four modes take most of an hour at this size
patience = 3

[files]
synth = "build/grade900/synth/vmu.v"
def = "build/flow900/results/asap7/vmu/base/6_final.def"
gds = "build/flow900/results/asap7/vmu/base/6_final.gds"

# Hand-off views and the integration notes' tables of the grade, committed
# by make grade-handoff-views
[[rebuilt]]
committed = "views/900/vmu.lef"
built = "build/handoff-900/views/vmu.lef"

[[rebuilt]]
committed = "views/900/vmu_*.lib"
built = "build/handoff-900/views/vmu_*.lib"

[[rebuilt]]
committed = "views/900/vmu_*.sdc"
built = "build/handoff-900/views/vmu_*.sdc"

[[rebuilt]]
committed = "doc/layout/900/*.rst"
built = "build/handoff-900/doc/*.rst"

# Area budget of the grade: release 1.2's cell area (8,176.5 um2,
# signoff-eco-03) and about 220 um2, which keeps the routed utilization under
# the floorplan check's 58.5% in the fixed outline (design review, S1)
[[goal]]
figure = "cell_area_um2"
max = 8396.5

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
sdc = ["constraints/grade900/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade900/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade900/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade900/bist.sdc"]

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

# Hazards of release 1.2's function that the bench and checks must catch
# at the grade's period. The design hazards patch the frozen RTL, from
# which make eco-source builds the grade's sources.
[[fault]]
name = "timer_four_bits"
build = "make eco-source && patch -p1 -d build/eco/src < tests/faults/eco_timer_four_bits.patch"
fails = "bench:run/test=busy,period_ns=1.111"

[[fault]]
name = "range_ends_swapped"
patch = "tests/faults/range_ends_swapped.patch"
build = "make eco-source"
fails = "bench:run/test=hazards,period_ns=1.111"

[[fault]]
name = "store_enters_table_early"
patch = "tests/faults/store_enters_table_early.patch"
build = "make eco-source"
fails = "bench:run/test=hazards,period_ns=1.111"

[[fault]]
name = "write_buffer_in_arrival_order"
patch = "tests/faults/write_buffer_in_arrival_order.patch"
build = "make eco-source"
fails = "bench:run/test=head_latency,period_ns=1.111"

[[fault]]
name = "ring_guard_removed"
patch = "tests/faults/ring_guard_removed.patch"
build = "make eco-source"
fails = "bench:run/test=resets,period_ns=1.111"

[[fault]]
name = "ready_one_edge_early"
patch = "tests/faults/ready_one_edge_early.patch"
build = "make eco-source"
fails = "bench:run/test=resets,period_ns=1.111"

[[fault]]
name = "bist_done_early"
patch = "tests/faults/bist_done_early.patch"
build = "make eco-source"
fails = "bench:run/test=tap,period_ns=1.111"

[[fault]]
name = "mode_decoded_from_instruction"
patch = "tests/faults/mode_decoded_from_instruction.patch"
build = "make grade-synth"
command = "make check-modes CHECK_NETLIST=build/grade900/synth/vmu.v"
says = "modes: FAIL"
