# Hold of the endpoints that the ECO made or changed

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design vmu
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Collect the listed pins
set pins {}
foreach line [split [read [open $::env(ECO_ENDPOINTS)]] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $line]]
  if {$pin eq ""} {
    puts "ECO hold: FAIL no pin $line"
    exit 1
  }
  lappend pins $pin
}

# Report the worst hold slack into them and the five worst paths
set paths [find_timing_paths -path_delay min -to $pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "ECO hold: FAIL no timed path into the [llength $pins] pins"
  exit 1
}
puts [format "ECO hold: %d pins, worst hold slack %.1f ps in %s" [llength $pins] \
  [get_property [lindex $paths 0] slack] [file tail $::env(TIMING_SDC)]]
foreach path $paths {
  puts [format "  %-70s %8.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
