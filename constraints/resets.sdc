# Asynchronous resets

# Bound the core reset to one core period: it is asserted asynchronously and released through the synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Drop the core reset's hold check, which has no clock to refer to
set_false_path -hold -from [get_ports rst_n]

# Bound the ring reset to one period of the clock that runs the ring domain in this mode
set_max_delay [get_property [get_clocks $ring_domain_clock] period] -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop the ring reset's hold check, which has no clock to refer to
set_false_path -hold -from [get_ports ring_rst_n]

# Bound the TAP reset to half a TCK period, since TDO is launched on the falling edge
set_max_delay [expr {0.5 * [get_property [get_clocks tck] period]}] -ignore_clock_latency -from [get_ports trst_n]
# Drop the TAP reset's hold check, which has no clock to refer to
set_false_path -hold -from [get_ports trst_n]
