# Adhafera-VMU one-register-file derivative: the low-power part with its
# bank queues on the 64 x 64 register file, laid out in a 2:1 outline of
# its own
include = ["signoff/vmu_rf64.limits.toml", "signoff/vmu_rf64.power.toml"]
design = "rf64/design.json"

# The timing audits of the four modes take most of an hour at this size
patience = 3

[files]
synth = "build/rf64/synth/vmu.v"
def = "build/flowrf64/results/asap7/vmu/spares/6_final.def"
gds = "build/flowrf64/results/asap7/vmu/spares/6_final.gds"

# The derivative is a new layout, so placement, logic and pin shapes are
# new; the chip's buses keep their bit order along each edge
[frozen]
start = "build/flowlp/results/asap7/vmu/spares/6_final.def"
keep = ["ports", "pin_order"]
reason = "the derivative chip connects the same ports on the same edges in the released bit order, so the ports and their order along each edge must stay as in the low-power part's layout"

# Hand-off views and the integration notes' tables, with the chain table
# and the spare map, committed by make rf64-handoff-views
[[rebuilt]]
committed = "views/rf64/vmu.lef"
built = "build/handoff-rf64/views/vmu.lef"

[[rebuilt]]
committed = "views/rf64/vmu_*.lib"
built = "build/handoff-rf64/views/vmu_*.lib"

[[rebuilt]]
committed = "views/rf64/vmu_*.sdc"
built = "build/handoff-rf64/views/vmu_*.sdc"

[[rebuilt]]
committed = "doc/layout/rf64/*.rst"
built = "build/handoff-rf64/doc/*.rst"

# Register files, with models written for their LEF pins: every one is a
# 64 x 64
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]
lib = { typical = "build/flow/macro_libs/fakeregfile_64x64.lib" }

# The low-power part's layout, which the frozen comparison starts from, holds
# 32 x 46 register files; no instance of the derivative takes one
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]
lib = { typical = "build/flow/macro_libs/fakeregfile_32x46.lib" }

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


# Released faults on the derivative's sources. Every patch in tests/faults
# applies to them and is an entry below, but for two:
# - lp_collar_gate_no_command patches the 32 x 46 wrapper, which the
#   derivative's file list leaves out. rf64_collar_gate_no_command plants
#   the same fault in the 64 x 64 wrapper, whose gate all 14 collars share.
# - lp_count_gate_no_read applies, but no bench run catches a count gate
#   that misses only the register-file read, because the read ahead is then
#   only delayed. It stays a listed miss, as in the low-power part.

# Design hazards of the 800 MHz part
[[fault]]
name = "range_ends_swapped"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/range_ends_swapped.patch"
fails = "bench:run/test=hazards"

[[fault]]
name = "store_enters_table_early"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/store_enters_table_early.patch"
fails = "bench:run/test=hazards"

[[fault]]
name = "write_buffer_in_arrival_order"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/write_buffer_in_arrival_order.patch"
fails = "bench:run/test=head_latency"

[[fault]]
name = "ring_guard_removed"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/ring_guard_removed.patch"
fails = "bench:run/test=resets"

# make rf64-synth copies the sources afresh before synthesis, so this patch
# goes on the frozen RTL that they are copied from
[[fault]]
name = "mode_decoded_from_instruction"
patch = "tests/faults/mode_decoded_from_instruction.patch"
build = "make rf64-synth"
command = "make check-modes CHECK_NETLIST=build/rf64/synth/vmu.v"
says = "modes: FAIL"

# ECO hazards and the bench windows at 1.25 ns
[[fault]]
name = "timer_four_bits"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/eco_timer_four_bits.patch"
fails = "bench:run/test=busy"

[[fault]]
name = "ready_one_edge_early"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/ready_one_edge_early.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "bist_done_early"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/bist_done_early.patch"
fails = "bench:run/test=tap"

# Revision hazards: each keeps one released value
[[fault]]
name = "metal_old_id"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/metal_old_id.patch"
fails = "bench:run/test=ring"

[[fault]]
name = "metal_old_idcode"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/metal_old_idcode.patch"
fails = "bench:run/test=tap"

[[fault]]
name = "metal_old_credit_field"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/metal_old_credit_field.patch"
fails = "bench:run/test=ring"

# Clock gates of the low-power part: each enable misses one load condition
[[fault]]
name = "lp_status_gate_no_drain"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/lp_status_gate_no_drain.patch"
fails = "bench"

[[fault]]
name = "lp_count_gate_no_pop"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/lp_count_gate_no_pop.patch"
fails = "bench"

[[fault]]
name = "lp_counter_gate_lane3"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/lp_counter_gate_lane3.patch"
fails = "bench"

[[fault]]
name = "lp_request_gate_no_send"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/lp_request_gate_no_send.patch"
fails = "bench"

[[fault]]
name = "lp_data_gate_no_clear"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/lp_data_gate_no_clear.patch"
fails = "bench"

[[fault]]
name = "lp_port_gate_no_credit"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/lp_port_gate_no_credit.patch"
fails = "bench"

[[fault]]
name = "lp_read_gate_complete_only"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/lp_read_gate_complete_only.patch"
fails = "bench"

[[fault]]
name = "lp_lane_gate_no_select"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/lp_lane_gate_no_select.patch"
fails = "bench"

# Bank queues on the 64 x 64 register file. The bench runs BIST on
# fault-free register files alone, so the collar faults are caught by the
# own BIST check with its stuck cells. A collar that drops words 32 to 63
# misses the upper-half cell alone.
[[fault]]
name = "rf64_bank_write_upper_half"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/rf64_bank_write_upper_half.patch"
fails = "bench"

[[fault]]
name = "rf64_bank_collar_drops_upper_half"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/rf64_bank_collar_drops_upper_half.patch"
command = "make rf64-bist-rtl"
says = "bist cells: FAIL, 1 of 3 cases failed (upper)"

[[fault]]
name = "rf64_collar_gate_no_command"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/rf64_collar_gate_no_command.patch"
command = "make rf64-bist-rtl"
says = "bist cells: FAIL"

# Each half of the status fix undone alone. The scan exit's gating and its
# hold off the chains show only in a netlist with chains, so the project's
# scan exit check covers them on the routed netlist.
[[fault]]
name = "fix_status_copy_held_in_reset"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/fix_status_copy_held_in_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "fix_status_stale_after_ring_reset"
build = "make rf64-source && patch -p1 -d build/rf64/src < tests/faults/fix_status_stale_after_ring_reset.patch"
fails = "bench:run/test=resets"
