# Every setup or hold endpoint of one mode and corner under a slack bound,
# on a netlist and its parasitics, as a table of comma-separated values

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

# Read a routed netlist with its parasitics, or a placed database with
# wire parasitics estimated from where its cells stand
if {[info exists ::env(TIMING_ODB)] && $::env(TIMING_ODB) ne ""} {
  read_db $::env(TIMING_ODB)
  source $::env(TIMING_RC_SCRIPT)
  estimate_parasitics -placement
} else {
  read_verilog $::env(TIMING_NETLIST)
  link_design vmu
  read_spef $::env(TIMING_SPEF)
}
# Propagated clocks on a netlist with its trees; ideal ones on a placed
# netlist without them, when ENDPOINT_IDEAL_CLOCKS is 1
set ::clock_tree_built [expr {[info exists ::env(ENDPOINT_IDEAL_CLOCKS)] && $::env(ENDPOINT_IDEAL_CLOCKS) ? 0 : 1}]
read_sdc $::env(TIMING_SDC)

set check $::env(ENDPOINT_CHECK)
set bound $::env(ENDPOINT_SLACK_BELOW)
set label $::env(ENDPOINT_LABEL)
if {$check eq "setup"} {
  set delay max
} elseif {$check eq "hold"} {
  set delay min
} else {
  puts stderr "report_endpoints: ENDPOINT_CHECK is '$check', not setup or hold"
  exit 1
}

set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $bound -sort_by_slack]
set out [open $::env(ENDPOINT_OUTPUT) w]
puts $out "label,check,start,end,slack_ps"
set count 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%s,%s,%s,%s,%.1f" $label $check $start $end [get_property $path slack]]
  incr count
}
close $out

# The worst path from each watched group of inputs, and to each watched
# group of outputs, failing or not
foreach {variable direction option} {ENDPOINT_WATCH input -from ENDPOINT_WATCH_OUT output -to} {
  if {![info exists ::env($variable)]} {
    continue
  }
  foreach pattern $::env($variable) {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {![llength $ports]} {
      puts "report_endpoints: FAIL no $direction port matches $pattern"
      exit 1
    }
    set worst [find_timing_paths -path_delay $delay $option $ports -group_path_count 1 -sort_by_slack]
    if {[llength $worst]} {
      set path [lindex $worst 0]
      if {$direction eq "input"} {
        set far [get_full_name [get_property $path endpoint]]
      } else {
        set far [get_full_name [get_property $path startpoint]]
      }
      puts [format "report_endpoints: %s %s watch %s %s %s: %.1f ps" $label $check \
        [expr {$direction eq "input" ? "from" : "to"}] $pattern $far [get_property $path slack]]
    } else {
      puts "report_endpoints: $label $check watch $pattern: no path"
    }
  }
}

# Say how many, so that an empty table is seen to be a result and not a failure
puts "report_endpoints: $label $check: $count endpoints under $bound ps"

# The worst endpoint, failing or not
set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
if {[llength $worst]} {
  set path [lindex $worst 0]
  puts [format "report_endpoints: %s %s worst %.1f ps at %s from %s" $label $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
