# Input port buffers

source [file join [file dirname [info script]] outline.tcl]

# Buffer each input that the placement's port buffering passed by. That
# step leaves a port bare where it drives a kept cell, such as a clock
# gate's enable or a reset synchronizer. A port that drives one buffer or
# inverter alone is taken as buffered.
set count 0
foreach port [all_inputs -no_clocks] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1} {
    set cell [lindex [get_lib_cells -of_objects [get_cells -of_objects $loads]] 0]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      continue
    }
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -net [get_full_name $net] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [um [$box xCenter]] [um [$box yCenter]]] \
    -buffer_name port_buffer -net_name [get_full_name $port]_buffered
  puts "Port buffers: [get_full_name $port] drove [llength $loads] pins with no buffer"
  incr count
}
puts "Port buffers: $count inputs buffered"

# Keep the buffer of each input that feeds a kept cell through the
# repairs, whose buffer removal would otherwise hand that cell back to the
# bare port
set kept 0
foreach port [all_inputs -no_clocks] {
  foreach buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==input"]] {
    set output [get_pins -of_objects $buffer -filter "direction==output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      if {[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]] isDoNotTouch]} {
        set_dont_touch $buffer
        incr kept
        break
      }
    }
  }
}
puts "Port buffers: $kept input buffers kept, as they feed kept cells"
