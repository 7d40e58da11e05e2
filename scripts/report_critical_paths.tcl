# Critical paths of the routed block

# Read the slow corner, the routed parasitics and one mode's constraints against the built trees
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design vmu
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Name the unit of a leaf instance by its first two hierarchy levels
proc unit_of {name} {
  set parts [split $name .]
  if {[string match u_* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  if {[string match g_* [lindex $parts 0]]} {
    return [regsub {\[[0-9]+\]} [lindex $parts 0] {[*]}]
  }
  return [lindex $parts 0]
}

proc endpoint_name {path} {
  return [get_full_name [get_property $path endpoint]]
}

proc startpoint_name {path} {
  return [get_full_name [get_property $path startpoint]]
}

# Print the worst paths as a table of start, end, unit and slack
proc path_table {title paths {limit 10}} {
  puts "Critical paths: $title"
  puts [format "  %-4s %-58s %-58s %-28s %9s" "#" "start" "end" "unit" "slack ps"]
  set ranked {}
  foreach path $paths {
    lappend ranked [list [get_property $path slack] $path]
  }
  set rank 0
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$limit - 1}]] {
    set path [lindex $entry 1]
    incr rank
    set end [endpoint_name $path]
    puts [format "  %-4d %-58s %-58s %-28s %9.1f" $rank [startpoint_name $path] $end \
      [unit_of [regsub {/[^/]*$} $end {}]] [get_property $path slack]]
  }
  if {$rank == 0} {
    puts "  no path"
    exit 1
  }
}

# List the ten worst setup endpoints
path_table "ten worst setup endpoints, [file tail $::env(TIMING_SDC)]" \
  [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]

# Report the issue unit, the pick loop into its credit counters and busy
# timers, and the credit returns into the counters
set issue [get_cells -hierarchical u_request_path.u_issue.*]
path_table "issue unit to issue unit" \
  [find_timing_paths -from $issue -to $issue -path_delay max -group_path_count 3 -sort_by_slack]
set loop_registers [get_cells -hierarchical {u_request_path.u_issue.credit* u_request_path.u_issue.timer*}]
path_table "issue pick loop, into the credit counters and busy timers" \
  [find_timing_paths -from $issue -to $loop_registers -path_delay max -group_path_count 3 -sort_by_slack]
report_checks -from $issue -to $loop_registers -path_delay max -digits 1 -fields {fanout cap slew}
path_table "credit returns, request ports into the credit counters" \
  [find_timing_paths -from [all_inputs] -to $loop_registers -path_delay max -group_path_count 3 -sort_by_slack]

# Report the head-latency path from the crossbar to the load data queue's write
set crossbar [get_cells -hierarchical u_response_path.u_resp_xbar.*]
set ldq_write [get_pins -of_objects [get_cells g_ldq*.u_ldq_rf.u_macro] -filter "direction == input"]
path_table "head latency, crossbar to load data queue write" \
  [find_timing_paths -from $crossbar -to $ldq_write -path_delay max -group_path_count 3 -sort_by_slack]
report_checks -from $crossbar -to $ldq_write -path_delay max -digits 1 -fields {fanout cap slew}
