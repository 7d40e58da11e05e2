# Power estimate of a routed layout

package require json

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power estimate: $name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      error "power estimate: $name names $path, which cannot be read"
    }
  }
  return $::env($name)
}

proc progress {text} {
  puts "power estimate: $text, [expr {[clock seconds] - $::began}] s"
}

proc milliwatts {watts} {
  return [expr {$watts * 1e3}]
}

# Read the kit's typical-corner libraries. Its combinational libraries warn
# of timing groups on output pins hundreds of times, so those warnings are
# silenced.
set began [clock seconds]
suppress_msg 1212
foreach library [input ESTIMATE_LIBS] {
  read_liberty $library
}

# Read each macro's Liberty with its read data timed from the read enable.
# The timer carries activity only across combinational arcs and the
# registers that it models, so behind the read clock's edge arc the read
# data and its fanout get none, not even from the dump. An arc from the
# clock itself would put that fanout in the clock network instead.
foreach library [input ESTIMATE_MACRO_LIBS] {
  set file [open $library]
  set text [read $file]
  close $file
  set read_arc {related_pin\s*:\s*"\w+"\s*;\s*timing_type\s*:\s*rising_edge\s*;}
  set arcs [regsub -all $read_arc $text {related_pin : "ren_in" ; timing_type : combinational ;} text]
  if {$arcs == 0 || ![regexp {pin\s*\(\s*ren_in\s*\)} $text]} {
    error "power estimate: $library has no read enable or no read arc on the clock's edge"
  }
  set copy [file join [input ESTIMATE_WORK] [file tail $library]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}
progress "read [llength $env(ESTIMATE_LIBS)] kit and [llength $env(ESTIMATE_MACRO_LIBS)] macro libraries"

# Read the layout
read_verilog [input ESTIMATE_NETLIST]
link_design $env(ESTIMATE_TOP)
progress "linked $env(ESTIMATE_NETLIST)"

# Count the macros by master, and fail on a cell without Liberty
array set macro_count {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq ""} {
    error "power estimate: [get_full_name $cell] has no Liberty cell"
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr macro_count([get_property $cell ref_name])
  }
}

# Add each macro's power from the limits, by master
set limits [open [input ESTIMATE_MACRO_POWER]]
set section ""
array set macro_mw {}
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
    continue
  }
  if {$section eq "power" && [string match "macro_mw.*" [string trim $line]]} {
    if {![regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*$} $line -> master value]} {
      error "power estimate: cannot read '$line' in $env(ESTIMATE_MACRO_POWER)"
    }
    set macro_mw($master) $value
  }
}
close $limits
if {[array size macro_mw] == 0} {
  error "power estimate: $env(ESTIMATE_MACRO_POWER) gives no macro_mw in its power section"
}
set added_mw 0.0
foreach {master count} [array get macro_count] {
  if {![info exists macro_mw($master)]} {
    error "power estimate: no macro_mw for $master in $env(ESTIMATE_MACRO_POWER)"
  }
  puts "power estimate: $count $master at $macro_mw($master) mW each"
  set added_mw [expr {$added_mw + $count * $macro_mw($master)}]
}
puts [format "power estimate: %.3f mW added for the macros" $added_mw]

# Read the routed parasitics
read_spef [input ESTIMATE_SPEF]
progress "read $env(ESTIMATE_SPEF)"

# Constrain the functional mode with the built clock tree
set clock_tree_built 1
source [input ESTIMATE_SDC]

# Annotate the workload's activity
read_vcd -scope $env(ESTIMATE_SCOPE) [input ESTIMATE_VCD]
progress "read $env(ESTIMATE_VCD)"
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

# Fail when too few pins take their activity from the dump
set pins 0
set unannotated 0
foreach {origin count} $annotation {
  if {![string is integer -strict $count]} {
    error "power estimate: cannot read the annotation line '$origin $count'"
  }
  incr pins $count
  if {$origin eq "unannotated"} {
    set unannotated $count
  }
}
if {$pins == 0} {
  error "power estimate: the annotation report counts no pins"
}
set unannotated_pct [expr {100.0 * $unannotated / $pins}]
puts [format "power estimate: %d of %d pins unannotated (%.2f %%, at most 5)" $unannotated $pins $unannotated_pct]
if {$unannotated_pct > 5.0} {
  puts "power estimate: FAIL, too many pins have no activity from the dump"
  exit 1
}

# Report the power of the cells and the macros' Liberty
report_power
progress "reported the power"

# Take the groups' figures, which come as total, sequential, combinational,
# clock, macro and pad, each internal, switching, leakage and total
lassign [sta::design_power [sta::cmd_scene]] \
  internal switching leakage total \
  - - - sequential - - - combinational - - - clock - - - macro

# Sum up, by kind and by class
set estimate [dict create \
  power_mw [expr {[milliwatts $total] + $added_mw}] \
  internal_power_mw [milliwatts $internal] \
  switching_power_mw [milliwatts $switching] \
  leakage_power_mw [milliwatts $leakage] \
  clock_power_mw [milliwatts $clock] \
  sequential_power_mw [milliwatts $sequential] \
  combinational_power_mw [milliwatts $combinational] \
  macro_power_mw [expr {[milliwatts $macro] + $added_mw}]]
puts [format "estimate: total %.3f mW, internal %.3f, switching %.3f, leakage %.3f" \
  [dict get $estimate power_mw] [dict get $estimate internal_power_mw] \
  [dict get $estimate switching_power_mw] [dict get $estimate leakage_power_mw]]
puts [format "estimate by class: clock %.3f mW, registers %.3f, other cells %.3f, macros %.3f" \
  [dict get $estimate clock_power_mw] [dict get $estimate sequential_power_mw] \
  [dict get $estimate combinational_power_mw] [dict get $estimate macro_power_mw]]

# Set the estimate beside the reference's figures
if {[info exists env(ESTIMATE_REFERENCE)] && $env(ESTIMATE_REFERENCE) ne ""} {
  set file [open [input ESTIMATE_REFERENCE]]
  set figures [dict get [json::json2dict [read $file]] figures]
  close $file
  puts [format "%-24s %10s %10s %10s" figure estimate reference difference]
  dict for {name value} $estimate {
    if {![dict exists $figures $name]} {
      error "power estimate: $env(ESTIMATE_REFERENCE) has no figure $name"
    }
    set reference [dict get $figures $name]
    set difference [expr {$reference == 0 ? 0.0 : 100.0 * ($value - $reference) / $reference}]
    puts [format "%-24s %10.3f %10.3f %+9.1f%%" $name $value $reference $difference]
  }
}
progress "done"
