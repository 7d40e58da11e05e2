# Block abstract

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the monitor keep-out with its halo, the block's only placement blockage
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
if {[llength $keepouts] != 1} {
  puts "Hand-off abstract: FAIL expected one placement blockage, found [llength $keepouts]"
  exit 1
}
set keepout [lindex $keepouts 0]
set box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]

# Restore the routing obstruction over it on M1 to M7. The flow's last step
# may delete routing obstructions, and without them the abstract leaves the
# site open to the chip's router.
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set found 0
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] eq $layer
        && [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $box} {
      set found 1
    }
  }
  if {$found} {
    puts "Hand-off abstract: $layer_name obstruction over the keep-out is present"
  } else {
    odb::dbObstruction_create $block $layer {*}$box
    puts "Hand-off abstract: $layer_name obstruction over the keep-out restored"
  }
}

# Write the abstract with the shapes grown until they merge
write_abstract_lef $::env(HANDOFF_LEF)
puts "Hand-off abstract: wrote $::env(HANDOFF_LEF)"
