# Monitor keep-out

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
lassign [keepout_box 1] x1 y1 x2 y2
puts [format "Keep-out: monitor at %s, with halo %.3f %.3f %.3f %.3f um" [keepout_box] $x1 $y1 $x2 $y2]

# Block placement over the site and its halo
create_blockage -region [list $x1 $y1 $x2 $y2]

# Block routing on every signal layer
set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# Cut the rows, so that no rail or tap enters the halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $y1] || [$box yMin] >= [dbu $y2]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row

  set left_count [expr {([dbu $x1] - $origin_x) / $spacing}]
  if {$left_count > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_count $spacing
  }
  set right_x [expr {$origin_x + (([dbu $x2] - $origin_x + $spacing - 1) / $spacing) * $spacing}]
  set right_count [expr {($row_end - $right_x) / $spacing}]
  if {$right_count > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_count $spacing
  }
}
