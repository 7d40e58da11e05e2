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

