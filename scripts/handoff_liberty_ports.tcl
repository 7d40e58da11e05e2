# Liberty model ports

# Read the model, stopping on any error
if {[catch {read_liberty $::env(HANDOFF_LIBERTY)} message]} {
  puts "Liberty ports: FAIL $message"
  exit 1
}

# Find the block's cell
set cells [get_lib_cells -quiet */$::env(HANDOFF_CELL)]
if {[llength $cells] != 1} {
  puts "Liberty ports: FAIL found [llength $cells] cells named $::env(HANDOFF_CELL)"
  exit 1
}

# List every port bit with its direction, buses as their members
set channel [open $::env(HANDOFF_PORTS) w]
foreach port [get_lib_pins */$::env(HANDOFF_CELL)/*] {
  if {[$port is_bus] || [$port is_bundle]} {
    continue
  }
  puts $channel "[get_name $port] [get_property $port direction]"
}
close $channel
puts "Liberty ports: listed the ports of [get_name [lindex $cells 0]]"
