# Register-file clocks

source [file join [file dirname [info script]] outline.tcl]

# Check that each register file is clocked with the registers, within the
# tree's skew limit of their mean late arrival at the slow corner. A macro
# tree of its own clocks the macros apart from the registers that they
# exchange data with, which costs hold buffers at every macro input.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_macro $inst]} {
    lappend macros [$inst getName]
  }
}
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] ni $macros && ![string match "ICG*" [get_property $cell ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Macro clocks: %d registers of clk, mean late arrival %.1f ps" [llength $arrivals] $mean]

set faults 0
foreach pin [get_pins -of_objects [get_cells $macros] -filter "is_clock==1"] {
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  puts [format "Macro clocks: %-40s %+6.1f ps from the registers' mean" [get_full_name $pin] $offset]
  if {abs($offset) > $::env(MACRO_CLOCK_SKEW)} {
    incr faults
  }
}
if {$faults > 0} {
  utl::error FLW 920 "$faults register-file clock pins are clocked apart from the registers"
}
