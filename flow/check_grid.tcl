# Supply check

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
