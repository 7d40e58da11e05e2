# ECO on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
set ::eco_started [clock seconds]

# Read both corners' libraries, each file once, and the routed database
set read_files {}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {$lib ni $read_files} {
    read_liberty $lib
    lappend read_files $lib
  }
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time each sign-off mode at both corners, one scene a mode and corner.
# The scenes of a mode are made before its constraints are read, because
# the port budgets count from the registers' clock arrival in them.
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC_FILES) {
  set mode [file rootname [file tail $sdc]]
  set_mode $mode
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  read_sdc -mode $mode $sdc
}
eco_note "read [llength $::env(ECO_SDC_FILES)] modes"

# Extract the routed wires
define_process_corner -ext_model_index 0 X
eco_extract $::env(RESULTS_DIR)/5_4_eco_before.spef

# Time every scene before any change
set before [eco_timing]
eco_print_timing before $before
eco_note "timed every scene"
set failing [eco_failing $before]

# Keep the database as it is where nothing fails
if {![dict size $failing]} {
  puts "ECO: nothing fails in any mode or corner, so the database is unchanged"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  eco_write_timing $::env(ECO_TIMING) $before $before
  eco_write_changes $::env(ECO_CHANGES) {} {} none
  eco_note "done"
  exit
}
dict for {kind scenes} $failing {
  puts "ECO: $kind fails in [join $scenes {, }]"
}

# Note every cell and every net's pins, then take the fill out
remove_fillers
set cells_before [eco_cells]
set pins_before [eco_net_pins]

# Repair in every scene at once. With the four modes loaded side by side, a
# hold buffer that one mode asks for is timed against setup in all of them,
# and hold repair keeps the setup margin in every scene. This avoids fixing
# hold mode by mode, where each fix can take setup from another mode. Every
# scene is timed again after the new wires are extracted.
global_route -start_incremental

# Estimate every net first, so that nets made by the repair are timed on
# estimates, then put the extracted wires back on the routed nets
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

# Size and buffer, keeping the routed logic and pins as they are. Setup
# follows a slew repair, and hold follows any repair, because the buffers of
# each step can take slack from the next.
set limits [expr {[dict exists $failing slew] || [dict exists $failing capacitance]}]
if {$limits} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
if {$limits || [dict exists $failing setup]} {
  repair_timing -setup -setup_margin [expr {max($::env(ECO_SETUP_MARGIN), $::env(ECO_SETUP_TARGET))}] \
    -sequence "sizeup,vt_swap,buffer" \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
eco_note "repaired"

# Legalize the new, resized and moved cells alone. The others are locked
# meanwhile, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [eco_cell $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_note "legalized"

# Note the cells and nets after the repair
set cells_after [eco_cells]
set pins_after [eco_net_pins]
set touched [eco_touched_nets $cells_before $cells_after $pins_before $pins_after]
puts "ECO: [llength $touched] nets to route again"

# Take the wires off every net whose pins changed or moved, and route them
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]

# Repair antennas that the new wires break
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}
eco_note "routed, with $violations violations left"

# Extract again and time every scene after the changes
eco_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
set after [eco_timing]
eco_print_timing after $after
set still [eco_failing $after]
dict for {kind scenes} $still {
  puts "ECO: $kind still fails in [join $scenes {, }]"
}

# Write the database and the reports
orfs_write_db $::env(ECO_OUTPUT)
eco_write_timing $::env(ECO_TIMING) $before $after
eco_write_changes $::env(ECO_CHANGES) $cells_before $cells_after $violations
eco_note "done"
