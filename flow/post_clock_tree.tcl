# After the clock trees

# Time the design against the built trees. The port budgets count from the
# registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
puts "Clock tree: skew and latency before repair"
report_clock_skew
report_clock_latency

# Check that the register files hang on the register tree
source [file join [file dirname [info script]] macro_clocks.tcl]

# Reorder the scan chains by clock leaf, where the part's settings ask for it
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER) eq "1"} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# Repair setup and hold at both corners, then legalize. Hold is left to the
# ECO where HOLD_REPAIR is eco.
if {$::env(HOLD_REPAIR) eq "eco"} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
