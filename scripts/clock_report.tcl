# Clock tree measurements

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(CLOCK_REPORT_STAGE)
foreach name {CLOCK_REPORT_ODB CLOCK_REPORT_SDC} {
  if {![file exists $::env($name)]} {
    utl::error FLW 950 "Clock report: $name names a missing file $::env($name)"
  }
}
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 951 "Clock report: load exactly one corner, not $::env(CORNERS)"
}

# Load the layout and one mode's constraints against the built trees
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow clock_wires.tcl]
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_REPORT_SPEF)]} {
    utl::error FLW 952 "Clock report: missing parasitics $::env(CLOCK_REPORT_SPEF)"
  }
  read_spef $::env(CLOCK_REPORT_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Clock report: $stage, [file tail $::env(CLOCK_REPORT_ODB)], [file tail $::env(CLOCK_REPORT_SDC)], $corner corner, $parasitics parasitics"

# Count, least, mean and largest of a list
proc stats {values} {
  if {[llength $values] == 0} {
    return [list 0 0 0 0]
  }
  set sorted [lsort -real $values]
  set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Sort every cell whose output carries a clock into the trees of its clocks.
# Registers and macros are sinks, everything else is tree.
set tree [dict create]
foreach clock [all_clocks] {
  dict set tree [get_name $clock] {}
}
set registers [dict create]
foreach inst [all_registers -cells] {
  if {![string match "ICG*" [get_name [get_lib_cells -of_objects $inst]]]} {
    dict set registers [get_full_name $inst] 1
  }
}
foreach inst [get_cells *] {
  if {[dict exists $registers [get_full_name $inst]]} {
    continue
  }
  set carried {}
  foreach output [get_pins -of_objects $inst -filter "direction==output"] {
    foreach clock [get_property $output clocks] {
      lappend carried [get_name $clock]
    }
  }
  foreach name [lsort -unique $carried] {
    dict lappend tree $name $inst
  }
}

# Late latency of one clock's edge at a pin, from the arrival report, whose
# lines read "(clock ^) r early:late f early:late", or nothing where the
# clock does not arrive
proc sink_latency {pin clock edge} {
  set waveform [$clock waveform]
  set edge_times [dict create ^ [sta::time_sta_ui [lindex $waveform 0]] v [sta::time_sta_ui [lindex $waveform 1]]]
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  set latency ""
  foreach line [split $report "\n"] {
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$name ne [get_name $clock]} {
      continue
    }
    set late [expr {$edge eq "r" ? $rise_late : $fall_late}]
    if {[string is double -strict $late]} {
      set value [expr {$late - [dict get $edge_times $mark]}]
      if {$latency eq "" || $value > $latency} {
        set latency $value
      }
    }
  }
  return $latency
}

# Sum the power of the listed cells from the per-cell report
proc tree_power {cells corner} {
  if {[llength $cells] == 0} {
    return 0.0
  }
  with_output_to_variable report [list report_power -scene $corner -instances $cells -format json -digits 6]
  set totals [regexp -all -inline {"total": *([-0-9.eE+]+)} $report]
  if {[llength $totals] != 2 * [llength $cells]} {
    utl::error FLW 953 "Clock report: the power report lists [expr {[llength $totals] / 2}] of [llength $cells] tree cells"
  }
  set sum 0.0
  foreach {match value} $totals {
    set sum [expr {$sum + $value}]
  }
  return $sum
}

# Find the register files and their clock pins, which are measured apart
# from the registers
set macros [dict create]
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells [$inst getName]]
    dict set macros [get_full_name $cell] 1
    lappend macro_clock_pins {*}[get_pins -of_objects $cell -filter "is_clock==1"]
  }
}
puts "Clock report: [llength $macro_clock_pins] register-file clock pins"

puts [format "Clock report: %-18s %6s %8s %8s %8s %7s %7s %5s %5s %5s %5s %8s %8s" \
  clock sinks "min ps" "mean ps" "max ps" "skew ps" "slew ps" buf inv gate other "area um2" "power mW"]
foreach clock [all_clocks] {
  set name [get_name $clock]

  # Late arrival of the active edge at each register clock pin, counted
  # from the clock's edge at its source
  set arrivals {}
  set slews {}
  set macro_arrivals {}
  foreach {edge pins} [list r [all_registers -rise_clock $clock -clock_pins] f [all_registers -fall_clock $clock -clock_pins]] {
    foreach pin $pins {
      set inst [get_cells -of_objects $pin]
      if {[string match "ICG*" [get_name [get_lib_cells -of_objects $inst]]] || [dict exists $macros [get_full_name $inst]]} {
        continue
      }
      # Pass by registers that the mode's case analysis takes off this clock
      set arrival [sink_latency $pin $clock $edge]
      if {$arrival eq ""} {
        continue
      }
      lappend arrivals $arrival
      lappend slews [get_property $pin slew_max]
    }
  }
  foreach pin $macro_clock_pins {
    set arrival [sink_latency $pin $clock r]
    if {$arrival ne ""} {
      lappend macro_arrivals $arrival
    }
  }
  lassign [stats $arrivals] count low mean high
  set slew [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : 0}]

  # Count the tree by kind, with its area and power
  set counts [dict create buf 0 inv 0 gate 0 other 0]
  set area 0.0
  set cells [dict get $tree $name]
  foreach inst $cells {
    set cell [get_lib_cells -of_objects $inst]
    if {[get_property $cell is_buffer]} {
      dict incr counts buf
    } elseif {[get_property $cell is_inverter]} {
      dict incr counts inv
    } elseif {[string match "ICG*" [get_name $cell]]} {
      dict incr counts gate
    } else {
      dict incr counts other
    }
    set area [expr {$area + [get_property $cell area]}]
  }
  set power [expr {1e3 * [tree_power $cells $corner]}]

  puts [format "Clock report: %-18s %6d %8.1f %8.1f %8.1f %7.1f %7.1f %5d %5d %5d %5d %8.2f %8.3f" \
    $name $count $low $mean $high [expr {$high - $low}] $slew \
    [dict get $counts buf] [dict get $counts inv] [dict get $counts gate] [dict get $counts other] $area $power]
  if {[llength $macro_arrivals] > 0} {
    lassign [stats $macro_arrivals] macro_count macro_low macro_mean macro_high
    puts [format "Clock report: %-18s %6d %8.1f %8.1f %8.1f %7.1f" \
      "$name macros" $macro_count $macro_low $macro_mean $macro_high [expr {$macro_high - $macro_low}]]
  }
}

# Show the timer's own clock group for comparison
puts "Clock report: power by group at the $corner corner"
report_power -scene $corner
