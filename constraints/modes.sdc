# Test mode selection

if {$scan_mode ne "free"} {
  # Hold the TAP's scan mode at its value in this mode, which also sets the ring clock mux and the reset bypass
  set_case_analysis $scan_mode [get_pins u_tap.u_scan_mode_buffer/Y]

  # Hold the TAP's BIST mode at its value in this mode
  set_case_analysis $bist_mode [get_pins u_tap.u_bist_mode_buffer/Y]

  # Hold the scan enable at its value in this mode, for the scan flops and the clock gates
  set_case_analysis $scan_enable [get_ports scan_en]
}
