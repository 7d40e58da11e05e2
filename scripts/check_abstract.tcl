# Port timing of the block or of its model

# Read the libraries and the design, with its parasitics if it has any
foreach library $::env(ABSTRACT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(ABSTRACT_NETLIST)
link_design $::env(ABSTRACT_TOP)
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
}
puts "Abstract timing: linked $::env(ABSTRACT_TOP) from $::env(ABSTRACT_NETLIST)"

# Read the mode with every port budget at zero, counted from one clock, and
# no uncertainty
source $::env(ABSTRACT_SDC)
set clock [get_clocks $::env(ABSTRACT_CLOCK)]
puts "Abstract timing: read $::env(ABSTRACT_SDC) for [get_name $clock]"

set output [open $::env(ABSTRACT_OUTPUT) w]
puts $output "kind,port,figure,value_ps,clock,endpoint"

# List the ports that reach a register file or that one reaches, since the
# register files have a typical view only
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ $::env(ABSTRACT_MACROS)"]
if {[llength $macros]} {
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
  foreach pin [concat [get_fanin -to $macro_inputs -startpoints_only -flat] \
                 [get_fanout -from $macro_outputs -endpoints_only -flat]] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      puts $output "macro,$name,,,,"
    }
  }
}
puts "Abstract timing: [llength $macros] register files in the design"

proc picoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Write the setup and hold figures of every input. With the budget at zero,
# the setup figure is the capture period less the port's setup slack, and
# the hold figure is the negated hold slack.
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach {figure property} {setup slack_max hold slack_min} {
    puts $output "slack,$name,$figure,[get_property $port $property],,"
  }
}

# Write the latest and the earliest clock-to-output of every output, from the
# launching clock edge. Paths from the asynchronous resets are left out.
foreach edge {rise fall} edge_time [$clock waveform] {
  foreach path_end [find_timing_paths -${edge}_from $clock -to [all_outputs] -path_delay min_max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set figure [expr {[$path_end min_max] eq "max" ? "late" : "early"}]
    set value [picoseconds [expr {[$path_end data_arrival_time] - $edge_time}]]
    puts $output "output,[get_full_name [$path_end pin]],$figure,$value,[get_name $clock],"
  }
}

# Describe the worst input path of each group in full, for its clock and
# its endpoint
set groups [open $::env(ABSTRACT_GROUPS)]
while {[gets $groups line] >= 0} {
  set group [lindex $line 0]
  set inputs [get_ports -quiet -filter "direction == input" [lrange $line 1 end]]
  if {[llength $inputs] == 0} {
    continue
  }
  foreach {figure delay} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths -from $inputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      puts $output "group,$group,$figure,,,"
      continue
    }
    set start [[$worst path] start_path]
    set edge [expr {[$start arrival] - [$worst source_clk_latency]}]
    set data [expr {[$worst data_arrival_time] - $edge}]
    if {$figure eq "setup"} {
      set value [expr {$data - [$worst target_clk_delay] + [$worst margin]}]
    } else {
      set value [expr {[$worst target_clk_delay] + [$worst margin] - $data}]
    }
    set endpoint [get_full_name [$worst pin]]
    puts $output "group,$group/[get_full_name [$start pin]],$figure,[picoseconds $value],[get_name [$worst target_clk]],$endpoint"
  }
}
close $groups

# Give the clock's period, to turn setup slack into a figure
puts $output "clock,[get_name $clock],period,[get_property $clock period],,"
close $output
puts "Abstract timing: wrote $::env(ABSTRACT_OUTPUT)"
