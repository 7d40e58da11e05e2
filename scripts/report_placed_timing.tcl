# Placed timing in one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report setup and hold with placement parasitics and ideal clocks
puts "Placed timing: [file tail $::env(TIMING_SDC)] at $::env(CORNER)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if {[llength $path] > 0} {
    puts [format "Placed timing: %-10s worst setup slack %8.1f ps" $name [get_property [lindex $path 0] slack]]
  }
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 1
