# Clock domain crossings

if {$scan_mode ne 1} {
  # Bound core to ring paths to one core period, as they only enter the ring's synchronizers and the words that these qualify
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # Drop hold on core to ring paths, because the two clocks have no fixed phase
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

  # Bound ring to core paths to one core period, so the configuration words settle before the core's synchronizer releases them
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # Drop hold on ring to core paths, because the two clocks have no fixed phase
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# Bound core to TAP paths to one core period, so the BIST results settle before the TAP's synchronizer releases them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Drop hold on core to TAP paths, because the two clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Bound TAP to core paths to one core period, so the BIST controls settle before the core's synchronizer releases them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Drop hold on TAP to core paths, because the two clocks have no fixed phase
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
