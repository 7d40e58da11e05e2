# Synthesis and layout, all modes at once of the 900 MHz grade, at a 1,111 ps core clock
#
# The released constraint files stay as they are, since the 800 MHz
# hand-off views copy their text. This file repeats its released
# counterpart with the grade's period and sources the released pieces.

set constraints [file dirname [info script]]

set core_period 1111
source $constraints/../clocks.sdc

# Find the scan clock mux, behind its own module in synthesis and flat in the layout
set ring_clock_mux [get_cells -quiet {u_ring_clock_mux/u_mux u_ring_clock_mux.u_mux}]
set ring_clock_pin [get_pins -of_objects $ring_clock_mux -filter "direction==output"]

# Split the ring domain's clock at the mux into the clock of each mode, ring_clk in the functional and BIST modes and clk in the scan modes
create_generated_clock -name ring_domain_func -source [get_ports ring_clk] -master_clock ring_clk -combinational $ring_clock_pin
create_generated_clock -name ring_domain_scan -source [get_ports clk] -master_clock clk -combinational -add $ring_clock_pin
# Keep the two ring domain clocks apart, because every mode holds the mux select, so only one of them reaches the ring domain
set_clock_groups -physically_exclusive -group ring_domain_func -group ring_domain_scan
set_clock_uncertainty -setup 35 [get_clocks {ring_domain_func ring_domain_scan}]
set_clock_uncertainty -hold 10 [get_clocks {ring_domain_func ring_domain_scan}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {ring_domain_func ring_domain_scan}]
}

# Drop the clock-gating checks of the mux select, because the select is static in every mode and a switch only enters or leaves scan mode
set_disable_inferred_clock_gating $ring_clock_mux

# Leave the test modes free, so that synthesis and layout time every mode's paths at once
set scan_mode free
set bist_mode free
set scan_enable free
source $constraints/../modes.sdc

source $constraints/../derates.sdc

# Time the ring ports against the ring domain's clock in scan mode, as in capture, whose budget is the tighter one
set ring_domain_clock ring_domain_scan
set north_budget 650
set south_budget 450
set scan_budget 450
source $constraints/../ports.sdc

# Time the ring ports against the functional ring clock too, with the budget that the functional and BIST modes give them
set ring_function_outside [at_mean_arrival ring_domain_func]
set ring_function_budget [expr {0.4 * [get_property [get_clocks ring_domain_func] period]}]
set_input_delay {*}$ring_function_outside -max $ring_function_budget -add_delay $ring_inputs
set_input_delay {*}$ring_function_outside -min 0 -add_delay $ring_inputs
set_output_delay {*}$ring_function_outside -max $ring_function_budget -add_delay $ring_outputs
set_output_delay {*}$ring_function_outside -min 0 -add_delay $ring_outputs

# Leave the scan enable out of the functional ring clock, because the functional and BIST modes hold scan_en low
set_false_path -from [get_ports scan_en] -to [get_clocks ring_domain_func]

source $constraints/../resets.sdc
source $constraints/../crossings.sdc

# Bound core to ring paths to one core period, as the crossings do for ring_clk in the functional and BIST modes
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_domain_func]
# Drop hold on core to ring paths, as the crossings do for ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_domain_func]
# Bound ring to core paths to one core period, as the crossings do for ring_clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_domain_func] -to [get_clocks clk]
# Drop hold on ring to core paths, as the crossings do for ring_clk
set_false_path -hold -from [get_clocks ring_domain_func] -to [get_clocks clk]

# Bound TAP to ring paths in scan mode to one core period, as the crossings do for clk, which clocks the ring domain there
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks ring_domain_scan]
# Drop hold on TAP to ring paths in scan mode, as the crossings do for clk
set_false_path -hold -from [get_clocks tck] -to [get_clocks ring_domain_scan]
# Bound ring to TAP paths in scan mode to one core period, as the crossings do for clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_domain_scan] -to [get_clocks tck]
# Drop hold on ring to TAP paths in scan mode, as the crossings do for clk
set_false_path -hold -from [get_clocks ring_domain_scan] -to [get_clocks tck]
