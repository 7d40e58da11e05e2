# Adhafera-VMU 800 MHz part of release 1.8: the metal revision's function
# with the fixes of the status copy in a core reset and of the scan exit,
# laid out anew for the revision's place in the 2:1 chip floorplan
include = ["signoff/vmu.limits.toml", "signoff/vmu.power.toml"]
design = "fix800/design.json"

# The timing audits of the four modes take most of an hour at this size
patience = 3

[files]
synth = "build/fix800/synth/vmu.v"
def = "build/flow800/results/asap7/vmu/spares/6_final.def"
gds = "build/flow800/results/asap7/vmu/spares/6_final.gds"

# The part is a new layout, so placement, logic and wires are new; it drops
# into the revision's place, so its ports, pin shapes, their order along
# each edge and its outline stay as in the revision's layout
[frozen]
start = "build/flow/results/asap7/vmu/metal/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the part takes the metal revision's place in the 2:1 chip floorplan, so its ports, pin shapes, pin order and outline must stay as in the revision's layout"

# Hand-off views and the integration notes' tables, with the chain table
# and the spare map, committed by make fix800-handoff-views
[[rebuilt]]
committed = "views/800/vmu.lef"
built = "build/handoff-800/views/vmu.lef"

[[rebuilt]]
committed = "views/800/vmu_*.lib"
built = "build/handoff-800/views/vmu_*.lib"

[[rebuilt]]
committed = "views/800/vmu_*.sdc"
built = "build/handoff-800/views/vmu_*.sdc"

[[rebuilt]]
committed = "doc/layout/800/*.rst"
built = "build/handoff-800/doc/*.rst"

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

# Revision hazards the bench must catch, on the part's sources: each keeps
# one released value
[[fault]]
name = "metal_old_id"
build = "make fix800-source && patch -p1 -d build/fix800/src < tests/faults/metal_old_id.patch"
fails = "bench:run/test=ring"

[[fault]]
name = "metal_old_idcode"
build = "make fix800-source && patch -p1 -d build/fix800/src < tests/faults/metal_old_idcode.patch"
fails = "bench:run/test=tap"

[[fault]]
name = "metal_old_credit_field"
build = "make fix800-source && patch -p1 -d build/fix800/src < tests/faults/metal_old_credit_field.patch"
fails = "bench:run/test=ring"

# Each half of the status fix undone alone. The scan exit's gating and its
# hold off the chains show only in a netlist with chains, so the project's
# scan exit check covers them on the routed netlist.
[[fault]]
name = "fix_status_copy_held_in_reset"
build = "make fix800-source && patch -p1 -d build/fix800/src < tests/faults/fix_status_copy_held_in_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "fix_status_stale_after_ring_reset"
build = "make fix800-source && patch -p1 -d build/fix800/src < tests/faults/fix_status_stale_after_ring_reset.patch"
fails = "bench:run/test=resets"
