# Outline derivation from the synthesized area

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] scan_rules.tcl]

set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Count the scan flop that replaces it after the floorplan
  set twin_name [scan_master_name [$master getName]]
  if {$twin_name ne "" && ![scan_excluded $inst]} {
    set twin [$db findMaster $twin_name]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}

# Solve the die of the settings' aspect ratio (2:1 unless DIE_ASPECT says
# otherwise) for the utilization over the core less the keep-out. With the
# die H high and aH wide, (aH - 2m)(H - 2m) is the core area.
set aspect [expr {[info exists ::env(DIE_ASPECT)] ? $::env(DIE_ASPECT) : 2.0}]
lassign $::env(KEEPOUT_SIZE) keepout_width keepout_height
set halo $::env(KEEPOUT_HALO)
set keepout_area [expr {($keepout_width + 2 * $halo) * ($keepout_height + 2 * $halo)}]
set placed_area [expr {($cell_area + $scan_growth) * $::env(FLOORPLAN_CELL_GROWTH) + $macro_area}]
set core_area [expr {$placed_area / $::env(FLOORPLAN_UTILIZATION) + $keepout_area}]
set margin $::env(FLOORPLAN_CORE_MARGIN)
set b [expr {2 * $margin * ($aspect + 1)}]
set height [expr {($b + sqrt($b * $b - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]

# Snap the height to rows, and compare with the fixed outline
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set row_height [um [$site getHeight]]
  }
}
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
set width [expr {$aspect * $height}]
lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
set fixed_core [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $keepout_area}]
puts [format "Outline: cells %.1f um2 (scan swap adds %.1f), macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "Outline: this netlist needs a die of %.3f x %.3f um for %.0f%%; the fixed die is %s" \
  $width $height [expr {100 * $::env(FLOORPLAN_UTILIZATION)}] $::env(DIE_AREA)]
puts [format "Outline: expected placed utilization %.1f%%" [expr {100 * $placed_area / $fixed_core}]]
