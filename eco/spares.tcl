# Spare cells in the released routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. flow eco_procs.tcl]
set ::eco_started [clock seconds]

read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(SPARE_PLAN)
eco_note "read the released layout and a plan of [llength $spare_cells] spare cells"

# Take out the fill where the spares go
foreach name $spare_fill {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares: no fill cell $name"
  }
  odb::dbInst_destroy $inst
}
set cells_before [eco_cells]
global_route -start_incremental
eco_note "took out [llength $spare_fill] fill cells"

# Place each spare where the plan puts it, firm so that
# no later legalization moves it
foreach cell $spare_cells {
  lassign $cell name master_name x y orient tie
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spares: cannot make $name"
  }
  $inst setOrient [string map {N R0 FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Tie each group's inputs through its own tie cells and leave the outputs open
set groups 0
foreach cell $spare_cells {
  lassign $cell name master_name x y orient tie
  if {[regexp {^(spare_g\d+)_tie(lo|hi)$} $name -> group level]} {
    set net [odb::dbNet_create $block ${group}_[expr {$level eq "lo" ? "low" : "high"}]]
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    incr groups
  }
}
set tied 0
foreach cell $spare_cells {
  lassign $cell name master_name x y orient tie
  if {$tie eq "-"} {
    continue
  }
  regexp {^(spare_g\d+)_} $name -> group
  set net [$block findNet ${group}_$tie]
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
      incr tied
    }
  }
}
global_connect
check_placement -verbose
eco_note "placed [llength $spare_cells] spares, $tied inputs tied to [expr {$groups / 2}] groups' tie cells"

# Route the tie nets and fill the rest of the opened rows
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_spares_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  error "spares: nets are left unrouted"
}
eco_note "routed, with $violations violations left"

orfs_write_db $::env(SPARE_OUTPUT)
eco_write_changes $::env(SPARE_CHANGES) $cells_before [eco_cells] $violations
eco_note "done"
