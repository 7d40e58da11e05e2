# Pins by interface and edge

source [file join [file dirname [info script]] outline.tcl]

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

proc layer_pitch {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [um [$layer getPitch]]
}

# Offset in microns of the track of a layer nearest an offset along an edge
proc track_offset {edge layer offset} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {max(0, min($count - 1, round(([dbu $offset] - $origin) / double($step))))}]
  return [um [expr {$origin + $index * $step}]]
}

# Rank of each signal pin along its edge in a layout's abstract, from the
# centre of its first shape
proc pin_ranks {lef} {
  set width ""
  set places {}
  set name ""
  set file [open $lef]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        lassign $words -> width -> height
      }
      PIN {
        set name [lindex $words 1]
        set signal 0
        set shape ""
      }
      USE {
        if {$name ne ""} {
          set signal [expr {[lindex $words 1] eq "SIGNAL"}]
        }
      }
      RECT {
        if {$name ne "" && $shape eq ""} {
          set shape [lrange $words 1 4]
        }
      }
      END {
        if {$name ne "" && [lindex $words 1] eq $name} {
          if {$signal} {
            if {$shape eq "" || $width eq ""} {
              utl::error FLW 904 "pin $name in $lef has no shape or the abstract no SIZE before it"
            }
            lassign $shape x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2.0}]
            set y [expr {($y1 + $y2) / 2.0}]
            set distances [list north [expr {$height - $y}] south $y west $x east [expr {$width - $x}]]
            set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
            lappend places [list $edge [expr {$edge in {north south} ? $x : $y}] $name]
          }
          set name ""
        }
      }
    }
  }
  close $file
  set ranks [dict create]
  foreach place [lsort -real -index 1 $places] {
    lassign $place edge offset name
    dict set ranks $name [dict size $ranks]
  }
  puts "Pins: [dict size $ranks] signal pins ranked along their edges from [file tail $lef]"
  return $ranks
}

# Place the ports in order along one stretch of an edge. Layers are taken
# from the list in turn until each pin has PIN_TRACKS_PER_PIN tracks. A
# stretch that all its layers cannot give that many tracks a pin stops the
# flow: the pins never share fewer tracks.
proc place_segment {edge layers start end ports} {
  lassign [die_size] width height

  # Follow the order of a released layout's abstract, where one is given
  if {[info exists ::pin_ranks]} {
    set ranked {}
    foreach port $ports {
      if {![dict exists $::pin_ranks $port]} {
        utl::error FLW 905 "$port is not in $::env(PIN_ORDER_LEF)"
      }
      lappend ranked [list [dict get $::pin_ranks $port] $port]
    }
    set ports [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
  }
  set length [expr {$end - $start}]
  set tracks $::env(PIN_TRACKS_PER_PIN)
  set slots {}
  set used {}
  foreach layer $layers {
    set step [expr {$tracks * [layer_pitch $layer]}]
    set count [expr {int($length / $step)}]
    for {set i 0} {$i < $count} {incr i} {
      lappend slots [list [expr {$start + ($i + 0.5) * $step}] $layer]
    }
    lappend used $layer
    if {[llength $slots] >= [llength $ports]} {
      break
    }
  }
  if {[llength $slots] < [llength $ports]} {
    utl::error FLW 901 [format "%d pins do not fit %s from %.2f to %.2f um on %s at %d tracks a pin (%d slots)" \
      [llength $ports] $edge $start $end $layers $tracks [llength $slots]]
  }

  # Where pins of neighbouring slots on different layers would land in the
  # other order on their tracks, order the slots by the track that each
  # lands on, when PIN_ORDER_BY_TRACK is 1
  if {[info exists ::env(PIN_ORDER_BY_TRACK)] && $::env(PIN_ORDER_BY_TRACK)} {
    set slots [lmap slot $slots {
      lassign $slot offset layer
      list [track_offset $edge $layer $offset] $layer
    }]
  }
  set slots [lsort -real -index 0 $slots]
  set slot_count [llength $slots]
  set port_count [llength $ports]
  for {set i 0} {$i < $port_count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $slot_count / $port_count)}]] offset layer
    switch $edge {
      north { set location [list $offset $height] }
      south { set location [list $offset 0] }
      west  { set location [list 0 $offset] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
  }
  puts [format "Pins: %-5s %7.2f to %7.2f um, %4d pins on %s, %d tracks a pin (%.0f%% of slots)" \
    $edge $start $end $port_count $used $tracks [expr {100.0 * $port_count / $slot_count}]]
}

# Take the order along each edge from a released abstract, when
# PIN_ORDER_LEF names one
if {[info exists ::env(PIN_ORDER_LEF)] && $::env(PIN_ORDER_LEF) ne ""} {
  set ::pin_ranks [pin_ranks $::env(PIN_ORDER_LEF)]
}

# Silence the note for each pin that lands on its track
suppress_message PPL 70

lassign [die_size] width height
lassign [keepout_box 1] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set corner_gap [expr {$::env(FLOORPLAN_CORE_MARGIN) + 1.0}]

# Pin order of a request port and of a response channel
proc request_port {k} {
  return [concat "mreq_valid\[$k\]" "mreq_write\[$k\]" "mreq_credit\[$k\]" \
    [bus_bits mreq_tag [expr {8 * $k}] [expr {8 * $k + 7}]] \
    [bus_bits mreq_addr [expr {37 * $k}] [expr {37 * $k + 36}]] \
    [bus_bits mreq_wdata [expr {64 * $k}] [expr {64 * $k + 63}]] \
    [bus_bits mreq_wcheck [expr {8 * $k}] [expr {8 * $k + 7}]]]
}
proc response_channel {j} {
  return [concat "mrsp_valid\[$j\]" "mrsp_credit\[$j\]" \
    [bus_bits mrsp_tag [expr {8 * $j}] [expr {8 * $j + 7}]] \
    [bus_bits mrsp_check [expr {8 * $j}] [expr {8 * $j + 7}]] \
    [bus_bits mrsp_data [expr {64 * $j}] [expr {64 * $j + 63}]]]
}

# Layers of the north edge's pins, opened in turn as a segment fills
set north_layers [expr {[info exists ::env(PIN_NORTH_LAYERS)] ? $::env(PIN_NORTH_LAYERS) : {M5 M7}}]

# North, west of the keep-out: request ports 0 to 3
set west_end [expr {$keepout_x1 - 1.0}]
set share [expr {($west_end - $corner_gap) / 4.0}]
for {set k 0} {$k < 4} {incr k} {
  set start [expr {$corner_gap + $k * $share}]
  place_segment north $north_layers $start [expr {$start + $share}] [request_port $k]
}

# North, east of the keep-out: response channels, then request ports 4 to 7
set east_start [expr {$keepout_x2 + 1.0}]
set east_end [expr {$width - $corner_gap}]
set responses {}
for {set j 0} {$j < 4} {incr j} {
  lappend responses {*}[response_channel $j]
}
set requests [list]
for {set k 4} {$k < 8} {incr k} {
  lappend requests [request_port $k]
}
set request_count [expr {4 * [llength [lindex $requests 0]]}]
set response_end [expr {$east_start + ($east_end - $east_start) * [llength $responses] \
  / double([llength $responses] + $request_count)}]
place_segment north $north_layers $east_start $response_end $responses
set share [expr {($east_end - $response_end) / 4.0}]
foreach ports $requests {
  place_segment north $north_layers $response_end [expr {$response_end + $share}] $ports
  set response_end [expr {$response_end + $share}]
}

# South: store data, dispatch with clock and reset in the middle, drain
set store [concat st_valid st_ready [bus_bits st_mask 0 1] [bus_bits st_data 0 127]]
set dispatch [concat disp_valid disp_ready disp_store [bus_bits disp_tag 0 7] [bus_bits disp_vl 0 8] \
  [bus_bits disp_base 0 39] [bus_bits disp_stride 0 36]]
set half [expr {[llength $dispatch] / 2}]
set dispatch [concat [lrange $dispatch 0 [expr {$half - 1}]] clk rst_n [lrange $dispatch $half end]]
set drain [concat vrf_valid vrf_ready vrf_last [bus_bits vrf_index 0 5] [bus_bits vrf_tag 0 7] \
  [bus_bits vrf_mask 0 3] [bus_bits vrf_error 0 3] [bus_bits vrf_data 0 255]]
set store_end [expr {0.35 * $width}]
set dispatch_end [expr {0.65 * $width}]
place_segment south {M5 M7} $corner_gap $store_end $store
place_segment south {M5 M7} $store_end $dispatch_end $dispatch
place_segment south {M5 M7} $dispatch_end [expr {$width - $corner_gap}] $drain

# West, from the south: scan, TAP, register ring
set scan [list scan_en]
for {set i 0} {$i < 24} {incr i} {
  lappend scan "scan_in\[$i\]" "scan_out\[$i\]"
}
set tap [list tck trst_n tms tdi tdo]
set ring [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 0 7] \
  ring_out_valid [bus_bits ring_out_data 0 7]]
place_segment west {M4 M6} $corner_gap [expr {$height - $corner_gap}] [concat $scan $tap $ring]

# Every port must now have a place
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 902 "$unplaced ports have no pin"
}
