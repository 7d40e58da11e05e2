# Placement and repair that price the power of a test of the ports
#
# Sourced before global placement, repair and detailed placement where
# LAYOUT_POWER_TEST names a VCD of the block's ports over the workload's
# power window (make lp-power-test writes it). laypnr's set_power_test
# lasts for one session only, so each stage sets it again. Without the
# variable the hook does nothing, so the released flow is unchanged.

if {[info exists ::env(LAYOUT_POWER_TEST)] && $::env(LAYOUT_POWER_TEST) ne ""} {
  if {![file readable $::env(LAYOUT_POWER_TEST)]} {
    error "power test: $::env(LAYOUT_POWER_TEST) cannot be read"
  }
  set_power_test -input_vcd $::env(LAYOUT_POWER_TEST) -scope $::env(LAYOUT_POWER_SCOPE)
  if {[info exists ::env(LAYOUT_AREA_PER_POWER)] && $::env(LAYOUT_AREA_PER_POWER) ne ""} {
    set_opt_config -area_per_power $::env(LAYOUT_AREA_PER_POWER)
  }
  puts "power test: $::env(LAYOUT_POWER_TEST), scope $::env(LAYOUT_POWER_SCOPE)"
}
