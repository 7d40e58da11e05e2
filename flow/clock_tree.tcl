# Before the clock trees

source [file join [file dirname [info script]] clock_wires.tcl]

# Buffer the inputs that placement left bare
source [file join [file dirname [info script]] port_buffers.tcl]

# Report where each clock enters and what it drives
set block [ord::get_db_block]
foreach port {clk ring_clk tck} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction==input"]
  puts [format "Clock tree: %-8s enters at %6.2f %6.2f um and drives %d pins" \
    $port [um [$box xCenter]] [um [$box yCenter]] [llength $loads]]
}

# Move each clock gate to the centre of the registers that it drives, so
# that its branch of the tree starts among them and not beside the enable
# logic where the placer left it
set moves {}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {round($x / $count - [$box getDX] / 2.0)}]
  set y [expr {round($y / $count - [$box getDY] / 2.0)}]
  lassign [$inst getLocation] old_x old_y
  lappend moves [um [expr {abs($x - $old_x) + abs($y - $old_y)}]]
  $inst setLocation $x $y
}
detailed_placement
puts [format "Clock tree: %d clock gates moved to their registers, by %.1f um on average and %.1f um at most" \
  [llength $moves] [expr {[::tcl::mathop::+ {*}$moves] / [llength $moves]}] [::tcl::mathfunc::max {*}$moves]]

# Build the trees from LVT buffers of drive 4 and up. They cut the
# insertion delay by a quarter against the RVT cells that the builder
# takes by default, and with it the derated skew that hold repair pays for.
set_cts_config -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Give the upper half of the levels, the trunk, double spacing
set_cts_config -apply_ndr half
