# Placed design checks

set failures 0
proc fail {message} {
  puts "Placed check: FAIL $message"
  incr ::failures
}

# Load the placed design and the flow's constraints as written
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Count every query in the constraints that finds nothing
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::placed_check_$command
  proc ::$command {args} [format {
    set found [::placed_check_%1$s {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      puts "Placed check: %1$s $args matches nothing"
      incr ::unmatched
    }
    return $found
  } $command]
}
puts "Placed check: reading $::env(PLACED_SDC)"
read_sdc $::env(PLACED_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::placed_check_$command ::$command
}
if {$unmatched > 0} {
  fail "$unmatched constraint queries match nothing"
}

# Check that every endpoint is timed and every register clocked. The
# command returns 0 when it warns.
puts "Placed check: constraints"
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  fail "constraints leave endpoints or registers untimed"
}

# Check the placement, macros included
puts "Placed check: placement"
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {![string match "*FIRM*" [$inst getPlacementStatus]] && ![string match "*LOCKED*" [$inst getPlacementStatus]]} {
    fail "macro [$inst getName] is not fixed"
  }
}

# Check that each supply pin is on its net and each net is one grid
puts "Placed check: supplies"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins are on no net"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "supply $net_name is not one grid: $message"
  }
}

if {$failures > 0} {
  puts "Placed check: $failures failures"
  exit 1
}
puts "Placed check: pass"

# Hand the placement on as DEF and netlist
write_def $::env(PLACED_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NETLIST)
