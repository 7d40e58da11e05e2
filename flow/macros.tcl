# Macro placement from the data flow

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
lassign [die_size] width height
set channel $::env(MACRO_PIN_CHANNEL)
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Centre in x of the pins of the listed bus bits
proc pins_centre {name low high} {
  set block [ord::get_db_block]
  set sum 0.0
  for {set bit $low} {$bit <= $high} {incr bit} {
    set box [[lindex [[$block findBTerm "${name}\[$bit\]"] getBPins] 0] getBBox]
    set sum [expr {$sum + [um [$box xCenter]]}]
  }
  return [expr {$sum / ($high - $low + 1)}]
}

# Index of a macro within its generate loop
proc loop_index {inst loop} {
  regexp "${loop}\\\\?\\\[(\[0-9\]+)\\\\?\\\]" [$inst getName] -> index
  return $index
}

# Orientation that turns the pins to the middle of the die. The register
# files have all pins on their west edge, so R0 faces west and MY east.
proc facing_middle {centre} {
  lassign [die_size] width height
  return [expr {$centre < $width / 2.0 ? "MY" : "R0"}]
}

# Find the bank queues and data queues by their generate loop, whatever
# their master, and number them within it
set groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set loop ""
  foreach candidate {g_bank g_ldq g_sdq} {
    if {[string match "${candidate}*" [$inst getName]]} {
      set loop $candidate
    }
  }
  if {$loop eq ""} {
    utl::error FLW 911 "Macros: [$inst getName] lies in none of the loops g_bank, g_ldq and g_sdq"
  }
  dict lappend groups $loop [list [loop_index $inst $loop] $inst]
}

# Bank queues under the pins of their request port, facing the issue logic
# in the middle of the north side
set bank_top [expr {$height - 12.0}]
set bank_row {}
foreach entry [lsort -integer -index 0 [dict get $groups g_bank]] {
  lassign $entry k inst
  set centre [pins_centre mreq_addr [expr {37 * $k}] [expr {37 * $k + 36}]]
  lappend bank_row [list $inst $centre [expr {$bank_top - [um [[$inst getMaster] getHeight]]}] [facing_middle $centre]]
}

# Store data queues above the store data pins, facing the middle
set south_gap 6.0
set store_row {}
foreach entry [lsort -integer -index 0 [dict get $groups g_sdq]] {
  lassign $entry e inst
  set centre [pins_centre st_data [expr {64 * $e}] [expr {64 * $e + 63}]]
  lappend store_row [list $inst $centre $south_gap [facing_middle $centre]]
}

# Load data queues above their part of the drain pins, facing the middle
set load_row {}
foreach entry [lsort -integer -index 0 [dict get $groups g_ldq]] {
  lassign $entry m inst
  set centre [pins_centre vrf_data [expr {64 * $m}] [expr {64 * $m + 63}]]
  lappend load_row [list $inst $centre $south_gap [facing_middle $centre]]
}

# Spread a row of macros apart so that each pin side keeps its channel,
# within the stretch from low to high
proc place_row {row low high} {
  upvar channel channel halo halo
  set placed {}
  set right $low
  set previous ""
  foreach entry [lsort -real -index 1 $row] {
    lassign $entry inst centre y orient
    set macro_width [um [[$inst getMaster] getWidth]]
    if {$previous eq ""} {
      set gap [expr {$orient eq "R0" ? $channel : 0}]
    } else {
      set gap [expr {($previous eq "MY" || $orient eq "R0") ? $channel : $halo}]
    }
    set x [expr {max($centre - $macro_width / 2.0, $right + $gap)}]
    set right [expr {$x + $macro_width}]
    set previous $orient
    lappend placed [list $inst $x $y $orient $gap]
  }
  set edge [expr {$right + ($previous eq "MY" ? $channel : 0)}]
  set overrun [expr {$edge - $high}]
  set snapped_right ""
  foreach entry $placed {
    lassign $entry inst x y orient gap
    if {$overrun > 0} {
      set x [expr {$x - $overrun}]
    }
    set x [snap $x 0.432]

    # Rounding to the grid must not narrow the channel or halo before the
    # macro: step it east by a grid step where it would
    if {$snapped_right ne "" && $x < $snapped_right + $gap - 1e-6} {
      set x [expr {$x + 0.432}]
    }
    set snapped_right [expr {$x + [um [[$inst getMaster] getWidth]]}]
    set y [snap_down $y 2.16]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Macros: %-32s %-17s at %7.3f %7.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
  }
}

lassign [keepout_box 1] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set west_banks {}
set east_banks {}
foreach entry $bank_row {
  if {[lindex $entry 3] eq "MY"} {
    lappend west_banks $entry
  } else {
    lappend east_banks $entry
  }
}
set margin $::env(FLOORPLAN_CORE_MARGIN)
place_row $west_banks $margin $keepout_x1
place_row $east_banks [expr {$keepout_x2 + $halo}] [expr {$width - $margin}]
place_row $store_row $margin [expr {$width / 2.0}]
place_row $load_row [expr {$width / 2.0}] [expr {$width - $margin}]
