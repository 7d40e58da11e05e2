# Adhafera-VMU functional ECO: bank-busy time 1 to 31, on release 1.1's layout
include = ["signoff/vmu.limits.toml", "signoff/vmu.power.toml"]
design = "eco/design.json"

# The timing audits of the four modes take most of an hour at this size
patience = 3

[files]
synth = "build/eco/synth/vmu.v"
def = "build/flow/results/asap7/vmu/eco/6_final.def"
gds = "build/flow/results/asap7/vmu/eco/6_final.gds"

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

# ECO hazards the bench must catch
[[fault]]
name = "timer_four_bits"
build = "make eco-source && patch -p1 -d build/eco/src < tests/faults/eco_timer_four_bits.patch"
fails = "bench:run/test=busy"
