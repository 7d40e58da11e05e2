# Adhafera-VMU one-register-file derivative sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling for the synthesized netlist: twice the 48,000-cell estimate
cells = 96000

# Core clock, at speed in functional, capture and BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

# Core clock during scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Test access clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.035]

# West edge: register ring, 40% of its period
[[timing.port]]
name = "ring_*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

# West edge: TAP, 40% of its period
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

# West edge: scan ports in shift, 40% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# North edge: memory crossbar, farther off
[[timing.port]]
name = ["mreq_*", "mrsp_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
load_ff = 10

# Every other port in shift, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# South edge: dispatch, store data and register-file drain, adjacent
[[timing.port]]
name = "*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Static drop of 3% per rail at 1.25 times the workload's power. Static drop is
# linear in current, so at the workload's own power the limit is 3 / 1.25 = 2.4%.
[limits]
ir_drop_pct = 2.4

# Signals to M7; M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Register-file macro power, as the specification states it; every register
# file of the derivative is a 64 x 64
[power]
macro_mw.fakeregfile_64x64 = 2.5

# Unit-stride loads at a two-cycle bank-busy time sustain four elements per cycle
[[goal]]
figure = "bench_load_elems_per_cycle"
min = 4.0

# The oldest returned element reaches the register-file port within 7 cycles, in every run
[[goal]]
figure = "bench_max_head_latency_cycles"
max = 7

# Unit-stride loads from an unaligned start, with a programmed hash, also sustain four elements per cycle
[[goal]]
figure = "bench_unaligned_load_elems_per_cycle"
min = 4.0

# The store data queue takes 128 bits, two elements, per cycle
[[goal]]
figure = "bench_store_elems_per_cycle"
min = 2.0

# The derivative's 2:1 die, long edges north and south, that gives the
# low-power part's standard cells and fourteen 64 x 64 register files 54%
# utilization: about 21,900 um2 by the outline derivation, with room for the
# estimate
[[goal]]
figure = "die_area_um2"
max = 22300

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
