# Block timing model of one corner

set corner $::env(HANDOFF_CORNER)
set libraries [string toupper $corner]_LIB_FILES

# Load only this corner. With both loaded, the fast model takes the slow
# corner's clock-to-output delays and hides hold misses at the top.
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the functional mode without driving cells, which the model would
# otherwise count into every arc
set ::clock_tree_built 1
puts "Hand-off model: reading $::env(HANDOFF_MODEL_SDC)"
read_sdc $::env(HANDOFF_MODEL_SDC)
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name vmu_$corner -cell_name vmu $::env(HANDOFF_LIBERTY)
puts "Hand-off model: wrote $::env(HANDOFF_LIBERTY)"

# Find the ports with a path through a register file, leaving out the
# clock sources that reach the register files' clock pins
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
set estimates [dict create]
foreach pin [concat [get_fanin -to [get_pins -of_objects $macros -filter "direction == input"] -startpoints_only -flat] \
               [get_fanout -from [get_pins -of_objects $macros -filter "direction == output"] -endpoints_only -flat]] {
  set name [get_full_name $pin]
  if {[string first / $name] < 0 && $name ni $clock_sources} {
    dict set estimates $name 1
  }
}

# Mark their pins in the model as estimates, since the register files have
# typical-only views
set handle [open $::env(HANDOFF_LIBERTY)]
set lines [split [read -nonewline $handle] \n]
close $handle
set marked {}
set count 0
foreach line $lines {
  lappend marked $line
  if {[regexp {^library \(} $line]} {
    lappend marked "  /* Pins marked estimate have a path through a register file, whose timing view is typical only. */"
  } elseif {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent port] && [dict exists $estimates $port]} {
    lappend marked "$indent  /* estimate: a path of this pin passes through a register file */"
    incr count
  }
}
if {$count != [dict size $estimates]} {
  error "Hand-off model: marked $count pins, but [dict size $estimates] ports reach a register file"
}
set handle [open $::env(HANDOFF_LIBERTY) w]
puts $handle [join $marked \n]
close $handle
puts "Hand-off model: marked $count pins as estimates"
