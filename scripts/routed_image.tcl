# Routed layout picture from a DEF

# Stop without the GUI, because the display controls below are not usable
# in batch mode and the picture would show all the routing
if {![gui::enabled]} {
  error "routed picture: run openroad with -gui (QT_QPA_PLATFORM=offscreen works)"
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $micron}]
set die_height [expr {[$die dy] / $micron}]

# Hide the routing, the grid and the fill
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" visible false
  }
}
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# Save the placement with a margin for the pin bars, and for a second row
# of bars with the pins' layers when LAYOUT_PIN_LAYERS is 1
set pin_layers [expr {[info exists ::env(LAYOUT_PIN_LAYERS)] && $::env(LAYOUT_PIN_LAYERS)}]
set margin [expr {$pin_layers ? 9.6 : 3.6}]
set area [list -$margin -$margin [expr {$die_width + $margin}] [expr {$die_height + $margin}]]
set layout [file rootname $::env(LAYOUT_IMAGE)]_layout.png
save_image -area $area -width $::env(LAYOUT_WIDTH) $layout

# Read the size back, because save_image rounds it
set file [open $layout rb]
binary scan [read $file 24] @16II image_width image_height
close $file
set scale [expr {$image_width / ($die_width + 2 * $margin)}]
proc pixel_x {x} {
  return [format %.1f [expr {($x + $::margin) * $::scale}]]
}
proc pixel_y {y} {
  return [format %.1f [expr {($::die_height + $::margin - $y) * $::scale}]]
}
proc pixel_box {x1 y1 x2 y2} {
  return "[pixel_x $x1],[pixel_y $y2] [pixel_x $x2],[pixel_y $y1]"
}

# Fill the macros by master
set macro_colours {fakeregfile_32x46 "#ff3030" fakeregfile_64x64 "#b01c1c"}
set marks {}
set macro_counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_colours $master]} {
    dict set macro_colours $master "#ff8080"
  }
  set colour [dict get $macro_colours $master]
  set box [$inst getBBox]
  lappend marks "fill $colour" "stroke #000000" "stroke-width 1" \
    "rectangle [pixel_box {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $micron}}]]"
  dict incr macro_counts $master
}
dict for {master count} $macro_counts {
  puts "Routed picture: $count $master macros"
}
lappend marks "stroke none"

# Mark each spare group at the middle of its cells, apart where a revision
# uses one of them: an output on a net other than the group's tie nets
set spare_colours {unused "#ffffff" used "#ff00ff"}
set spare_counts {unused 0 used 0}
if {[info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES)} {
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    lappend spare_x($group) [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    lappend spare_y($group) [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match ${group}_* [$net getName]]} {
        set spare_used($group) 1
      }
    }
  }
  foreach group [lsort [array names spare_x]] {
    set x [expr {[tcl::mathop::+ {*}$spare_x($group)] / [llength $spare_x($group)]}]
    set y [expr {[tcl::mathop::+ {*}$spare_y($group)] / [llength $spare_y($group)]}]
    set state [expr {[info exists spare_used($group)] ? "used" : "unused"}]
    set px [pixel_x $x]
    set py [pixel_y $y]
    lappend marks "fill [dict get $spare_colours $state]" "stroke #000000" "stroke-width 1" \
      "rectangle [expr {$px - 4}],[expr {$py - 4}] [expr {$px + 4}],[expr {$py + 4}]"
    dict incr spare_counts $state
  }
  puts "Routed picture: spare groups, [dict get $spare_counts unused] unused and [dict get $spare_counts used] used"
  lappend marks "stroke none"
}

# Pin groups by interface, as {name colour patterns}
set groups {
  {"ring"            "#ff9020" {ring_*}}
  {"TAP"             "#c080ff" {tck trst_n tms tdi tdo}}
  {"scan"            "#3a8cff" {scan_*}}
  {"memory crossbar" "#30e030" {mreq_* mrsp_*}}
  {"store data"      "#ffe030" {st_*}}
  {"dispatch"        "#ff50c8" {disp_* clk rst_n}}
  {"drain"           "#20e0e0" {vrf_*}}
}

# Collect the pin centres of each group by edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  if {$x < 0.5} {
    set edge west
    set offset $y
  } elseif {$y > $die_height - 0.5} {
    set edge north
    set offset $x
  } elseif {$y < 0.5} {
    set edge south
    set offset $x
  } else {
    set edge east
    set offset $y
  }
  foreach group $groups {
    lassign $group label colour patterns
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend offsets($label,$edge) $offset
        break
      }
    }
  }
}

# Split sorted pin offsets into runs at gaps wider than four pin pitches,
# such as the one at the keep-out, and pad each run by half a pitch
proc pin_runs {offsets} {
  set count [llength $offsets]
  if {$count < 2} {
    set offset [lindex $offsets 0]
    return [list [list [expr {$offset - 0.5}] [expr {$offset + 0.5}] $count]]
  }
  set steps {}
  foreach low [lrange $offsets 0 end-1] high [lrange $offsets 1 end] {
    lappend steps [expr {$high - $low}]
  }
  set pitch [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  set runs {}
  set first [lindex $offsets 0]
  set last $first
  set run_count 1
  foreach step $steps high [lrange $offsets 1 end] {
    if {$step > 4 * $pitch && $step > 2.0} {
      lappend runs [list [expr {$first - $pitch / 2}] [expr {$last + $pitch / 2}] $run_count]
      set first $high
      set run_count 0
    }
    set last $high
    incr run_count
  }
  lappend runs [list [expr {$first - $pitch / 2}] [expr {$last + $pitch / 2}] $run_count]
  return $runs
}

# Draw a bar beside the edge over each run of pins
set bar_gap 0.4
set bar_width 2.8
foreach edge {west north south east} {
  set edge_groups($edge) {}
}
foreach group $groups {
  lassign $group label colour patterns
  foreach edge {west north south east} {
    if {![info exists offsets($label,$edge)]} {
      continue
    }
    foreach run [pin_runs [lsort -real $offsets($label,$edge)]] {
      lassign $run low high count
      switch $edge {
        west  { set box [list [expr {-$bar_gap - $bar_width}] $low [expr {-$bar_gap}] $high] }
        east  { set box [list [expr {$die_width + $bar_gap}] $low [expr {$die_width + $bar_gap + $bar_width}] $high] }
        north { set box [list $low [expr {$die_height + $bar_gap}] $high [expr {$die_height + $bar_gap + $bar_width}]] }
        south { set box [list $low [expr {-$bar_gap - $bar_width}] $high [expr {-$bar_gap}]] }
      }
      lappend marks "fill $colour" "rectangle [pixel_box {*}$box]"
      puts [format "Routed picture: %-15s %4d pins on the %-5s edge, %6.1f to %6.1f um" $label $count $edge $low $high]
    }
    lappend edge_groups($edge) $label $colour
  }
}

# Draw thinner bars outside the first over each run of pins on one layer,
# a row for each layer of the edge, in a grey of its own
set layer_colours {M3 "#ffffff" M4 "#b8b8b8" M5 "#909090" M6 "#e0e0e0" M7 "#606060"}
set layer_labels {}
if {$pin_layers} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$x < 0.5} {
      lappend layer_offsets(west,$layer) $y
    } elseif {$y > $die_height - 0.5} {
      lappend layer_offsets(north,$layer) $x
    } elseif {$y < 0.5} {
      lappend layer_offsets(south,$layer) $x
    } else {
      lappend layer_offsets(east,$layer) $y
    }
  }
  set layer_width 1.6
  foreach key [lsort [array names layer_offsets]] {
    lassign [split $key ,] edge layer
    set colour [dict get $layer_colours $layer]
    set row [lsearch [lsort [array names layer_offsets $edge,*]] $key]
    set outer [expr {$bar_gap + $bar_width + 0.4 + $row * ($layer_width + 0.2)}]
    foreach run [pin_runs [lsort -real $layer_offsets($key)]] {
      lassign $run low high count
      switch $edge {
        west  { set box [list [expr {-$outer - $layer_width}] $low [expr {-$outer}] $high] }
        east  { set box [list [expr {$die_width + $outer}] $low [expr {$die_width + $outer + $layer_width}] $high] }
        north { set box [list $low [expr {$die_height + $outer}] $high [expr {$die_height + $outer + $layer_width}]] }
        south { set box [list $low [expr {-$outer - $layer_width}] $high [expr {-$outer}]] }
      }
      lappend marks "fill $colour" "stroke #000000" "stroke-width 1" "rectangle [pixel_box {*}$box]" "stroke none"
      puts [format "Routed picture: %-5s %4d pins on the %-5s edge, %6.1f to %6.1f um" $layer $count $edge $low $high]
    }
    if {$layer ni $layer_labels} {
      lappend layer_labels $layer
    }
  }
}

# Outline the keep-out, which is a placement blockage and may also have
# routing obstructions over the same box. Macro halos are left out.
set keepouts {}
foreach object [concat [$block getBlockages] [$block getObstructions]] {
  if {[$object getInstance] ne "NULL"} {
    continue
  }
  set box [$object getBBox]
  lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $micron}}]
}
set keepout_colour "#ffffff"
lappend marks "font DejaVu-Sans-Bold" "font-size 20" "text-anchor middle"
foreach keepout [lsort -unique $keepouts] {
  lassign $keepout x1 y1 x2 y2
  puts [format "Routed picture: keep-out %.2f %.2f %.2f %.2f um" $x1 $y1 $x2 $y2]
  lappend marks "fill none" "stroke $keepout_colour" "stroke-width 3" "rectangle [pixel_box $x1 $y1 $x2 $y2]" \
    "stroke none" "fill $keepout_colour" \
    "text [pixel_x [expr {($x1 + $x2) / 2}]],[expr {[pixel_y [expr {($y1 + $y2) / 2}]] + 7}] 'keep-out'"
}
puts "Routed picture: [llength [$block getBlockages]] blockages and [llength [$block getObstructions]] obstructions"
lappend marks "text-anchor start"

# Lay out the legend below the layout in units of one heading and its
# entries, and start a new row where a unit does not fit. Text widths are
# estimated at 0.56 of the font size a character of DejaVu Sans.
set font_size 17
proc text_width {text} {
  return [expr {0.56 * $::font_size * [string length $text]}]
}
proc unit_width {heading entries} {
  set width [expr {$heading eq {} ? 0 : [text_width $heading] + 10}]
  foreach entry $entries {
    set width [expr {$width + 48 + [text_width [lindex $entry 0]]}]
  }
  return $width
}

set units {}
set entries {}
dict for {master count} $macro_counts {
  lappend entries [list "$master ($count)" [dict get $macro_colours $master] fill]
}
lappend entries [list "monitor keep-out" $keepout_colour outline]
lappend units [list {} $entries]
if {[dict get $spare_counts unused] + [dict get $spare_counts used] > 0} {
  set entries [list [list "unused ([dict get $spare_counts unused])" [dict get $spare_colours unused] fill]]
  if {[dict get $spare_counts used] > 0} {
    lappend entries [list "used by the revision ([dict get $spare_counts used])" [dict get $spare_colours used] fill]
  }
  lappend units [list "Spare groups:" $entries]
}
if {$layer_labels ne {}} {
  set entries {}
  foreach layer [lsort $layer_labels] {
    lappend entries [list $layer [dict get $layer_colours $layer] fill]
  }
  lappend units [list "Pin layers (outer bars):" $entries]
}
foreach edge {north west south east} {
  set entries {}
  foreach {label colour} $edge_groups($edge) {
    lappend entries [list $label $colour fill]
  }
  if {$entries ne {}} {
    lappend units [list "[string totitle $edge] pins:" $entries]
  }
}

lappend marks "font DejaVu-Sans" "font-size $font_size"
set row [expr {$image_height + $font_size + 8}]
set x 12
foreach unit $units {
  lassign $unit heading entries
  if {$x > 12 && $x + [unit_width $heading $entries] > $image_width - 12} {
    set row [expr {$row + $font_size + 10}]
    set x 12
  }
  if {$heading ne {}} {
    lappend marks "fill #e0e0e0" "text $x,$row '$heading'"
    set x [expr {$x + [text_width $heading] + 10}]
  }
  foreach entry $entries {
    lassign $entry label colour style
    if {$style eq "fill"} {
      lappend marks "fill $colour" "rectangle $x,[expr {$row - 14}] [expr {$x + 20}],[expr {$row + 1}]"
    } else {
      lappend marks "fill none" "stroke $colour" "stroke-width 2" \
        "rectangle [expr {$x + 1}],[expr {$row - 13}] [expr {$x + 19}],$row" "stroke none"
    }
    lappend marks "fill #e0e0e0" "text [expr {$x + 26}],$row '$label'"
    set x [expr {$x + 48 + [text_width $label]}]
  }
  set x [expr {$x + 14}]
}
set legend_height [expr {$row + 10 - $image_height}]

# Draw the marks over the layout and map the result onto their colours and
# a few greys, so that the 16-colour cut that follows keeps every colour.
# The marks go in as one argument, because the ImageMagick security policy
# here refuses to read a draw file.
set palette {#000000 #303030 #606060 #909090 #b8b8b8 #e0e0e0 #ffffff}
if {[dict get $spare_counts used] > 0} {
  # Give up two greys for the spare colour, so that 16 colours still hold all
  set palette {#000000 #606060 #909090 #e0e0e0 #ffffff}
  lappend palette [dict get $spare_colours used]
}
foreach {master colour} $macro_colours {
  lappend palette $colour
}
foreach group $groups {
  lappend palette [lindex $group 1]
}
set palette [lsort -unique $palette]
exec magick ( {*}[lmap colour $palette {string cat xc:$colour}] +append -write mpr:palette +delete ) \
  $layout -background black -extent ${image_width}x[expr {$image_height + $legend_height}] \
  -draw [join $marks \n] -dither None -remap mpr:palette $::env(LAYOUT_IMAGE)
puts "Routed picture: [llength $palette] colours, $::env(LAYOUT_IMAGE)"
