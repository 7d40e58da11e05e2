# Outline geometry shared by the hooks

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc die_size {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [um [$die dx]] [um [$die dy]]]
}

# Keep-out as {x1 y1 x2 y2} in microns, with the halo when asked
proc keepout_box {{halo 0}} {
  lassign [die_size] width height
  lassign $::env(KEEPOUT_SIZE) keepout_width keepout_height
  set x1 [expr {round($width / 3.0 * 1000) / 1000.0}]
  set y2 [expr {$height - $::env(KEEPOUT_NORTH_GAP)}]
  set grow [expr {$halo ? $::env(KEEPOUT_HALO) : 0}]
  return [list [expr {$x1 - $grow}] [expr {$y2 - $keepout_height - $grow}] \
    [expr {$x1 + $keepout_width + $grow}] [expr {$y2 + $grow}]]
}

proc is_macro {inst} {
  return [string equal [[$inst getMaster] getType] BLOCK]
}
