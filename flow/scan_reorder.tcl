# Scan chains by clock leaf

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] scan_rules.tcl]

# Name as the chain file writes it, without the database's escapes
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [um $x] [um $y]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Buffers and inverters, which repair also uses in pairs
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Output pin or port that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc driver_point {net} {
  set driver [net_driver $net]
  if {[string match "*dbITerm*" $driver]} {
    return [pin_point $driver]
  }
  set box [$driver getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [um [$box xCenter]]
    lappend ys [um [$box yCenter]]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs] +
    [::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
}

# Scan inputs that a net reaches, through the buffers and inverter pairs
# that repair put in. Only scan inputs count: a flop's SI, a lockup latch's
# D and the scan-out buffer's A.
proc scan_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {($pin eq "SI" && [is_scan_flop $inst]) || ($pin eq "D" && [string match "scan_lockup_*" $name])
        || ($pin eq "A" && [string match "scan_out_buffer_*" $name])} {
      if {$inverted} {
        utl::error FLW 936 "scan input [plain_name $name]/$pin is reached through an odd number of inverters"
      }
      lappend loads $iterm
    } elseif {$pin eq "A" && [is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set flip [string match "*INV*" [[$inst getMaster] getName]]
        lappend loads {*}[scan_loads $output [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $loads
}

proc scan_output {inst} {
  return [[$inst findITerm [expr {[is_scan_flop $inst] ? "QN" : "Q"}]] getNet]
}

# Follow a chain from its scan-in port through the netlist to its
# scan-out buffer, as a list of {instance scan-input} pairs
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 930 "scan chain $chain: net [$net getName] reaches [llength $loads] scan inputs, not one"
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if {[string match "scan_out_buffer_*" [$inst getName]]} {
      return $elements
    }
    lappend elements [list $inst $iterm]
    set net [scan_output $inst]
    if {$net eq "NULL" || [llength $elements] > 100000} {
      utl::error FLW 931 "scan chain $chain: broken after [$inst getName]"
    }
  }
}

# Wire from each run's entry through its flops, pin to pin
proc link_length {entry flops} {
  set length 0.0
  set from $entry
  foreach inst $flops {
    set length [expr {$length + [distance $from [pin_point [$inst findITerm SI]]]}]
    set from [pin_point [$inst findITerm QN]]
  }
  return $length
}

proc shared_leaves {flops} {
  set shared 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    incr shared [expr {[[$previous findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]}]
  }
  return $shared
}

# Leaf pairs, scan links and SI net wire of a set of runs
proc chain_figures {runs} {
  set shared 0
  set links 0.0
  set nets 0.0
  foreach run $runs {
    set entry [driver_point [[[lindex $run 0] findITerm SI] getNet]]
    incr shared [shared_leaves $run]
    set links [expr {$links + [link_length $entry $run]}]
    foreach inst $run {
      set nets [expr {$nets + [net_hpwl [[$inst findITerm SI] getNet]]}]
    }
  }
  return [list $shared $links $nets]
}

# Shorten a walk through points between two fixed ends by reversing
# stretches of it wherever that saves wire
proc untangle {before members after} {
  set count [llength $members]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set outer_first [expr {$i == 0 ? $before : [lindex $members $i-1 1]}]
        set outer_last [expr {$j == $count - 1 ? $after : [lindex $members $j+1 1]}]
        set first [lindex $members $i 1]
        set last [lindex $members $j 1]
        set saving [expr {[distance $outer_first $first] + [distance $last $outer_last]
          - [distance $outer_first $last] - [distance $first $outer_last]}]
        if {$saving > 1e-6} {
          set members [concat [lrange $members 0 $i-1] [lreverse [lrange $members $i $j]] [lrange $members $j+1 end]]
          set improved 1
        }
      }
    }
  }
  return $members
}

# Order a run by leaf: take the leaf whose flop lies nearest the last
# point, walk its flops nearest first, and keep the exit flop's leaf for
# the end. Each leaf's walk is then shortened between its neighbours.
proc leaf_order {entry flops exit} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] [list $inst [inst_point $inst]]
  }
  set exit_leaf [[$exit findITerm CLK] getNet]

  # Charge 4 um a ps where the next leaf's clock arrives later than the
  # current one's, since that step loses as much hold. At 4 um about a
  # quarter fewer SI pins stayed under the ECO's margin at the fast corner
  # than with the shortest order, for 2.5% more scan wire.
  set arrivals [dict create]
  dict for {leaf members} $groups {
    dict set arrivals $leaf [get_property [sta::db_to_sta_pin [[lindex $members 0 0] findITerm CLK]] arrival_min_rise]
  }
  set current ""
  set point $entry
  set walks {}
  while {[dict size $groups] > 0} {
    set best ""
    set best_distance Inf
    dict for {leaf members} $groups {
      if {$leaf eq $exit_leaf && [dict size $groups] > 1} {
        continue
      }
      set later 0.0
      if {$current ne ""} {
        set later [expr {max(0.0, [dict get $arrivals $leaf] - [dict get $arrivals $current])}]
      }
      foreach member $members {
        set gap [expr {[distance $point [lindex $member 1]] + 4.0 * $later}]
        if {$gap < $best_distance} {
          set best_distance $gap
          set best $leaf
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    set current $best
    set walk {}
    while {[llength $members] > 0} {
      set nearest 0
      set nearest_distance Inf
      for {set i 0} {$i < [llength $members]} {incr i} {
        set gap [distance $point [lindex $members $i 1]]
        if {$gap < $nearest_distance} {
          set nearest_distance $gap
          set nearest $i
        }
      }
      lappend walk [lindex $members $nearest]
      set point [lindex $members $nearest 1]
      set members [lreplace $members $nearest $nearest]
    }
    lappend walks $walk
  }

  lappend walks [list [list $exit [inst_point $exit]]]
  set before $entry
  for {set k 0} {$k < [llength $walks] - 1} {incr k} {
    set walk [untangle $before [lindex $walks $k] [lindex $walks $k+1 0 1]]
    lset walks $k $walk
    set before [lindex $walk end 1]
  }
  set order {}
  foreach walk $walks {
    foreach member $walk {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

# Move a scan input to another net. A kept flop is freed for the move.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  return $old
}

# Remove the buffers and inverters that a move left driving nothing, back
# to the first net that still has a load
proc remove_idle_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $removed
    }
    set input [[$driver findITerm A] getNet]
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Hold on the chains' scan inputs in one corner, in ps: worst slack, pins
# under the ECO's margin and their total shortfall
proc scan_hold {corner names} {
  set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
  set chained [dict create]
  foreach name $names {
    dict set chained "$name/SI" 1
  }
  set pins {}
  foreach pin [get_pins -hierarchical */SI] {
    if {[dict exists $chained [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min -to $pins -corner $corner \
      -group_path_count [expr {4 * [llength $pins]}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  set slacks [dict values $worst]
  set under 0
  set shortfall 0.0
  foreach slack $slacks {
    if {$slack < $margin} {
      incr under
      set shortfall [expr {$shortfall + $margin - $slack}]
    }
  }
  return [format "worst %.1f ps, %d of %d pins under %s ps, %.0f ps short in all" \
    [::tcl::mathfunc::min {*}$slacks] $under [llength $slacks] $margin $shortfall]
}

# Read the chain file for each element's chain and clock
set chain_count $::env(SCAN_CHAINS)
set clocks [dict create]
set members [dict create]
set chain_file [open $::env(SCAN_CHAIN_FILE)]
gets $chain_file header
if {$header ne "chain,position,instance,cell,clock"} {
  utl::error FLW 932 "$::env(SCAN_CHAIN_FILE) starts with '$header', not the chain file's header"
}
while {[gets $chain_file line] >= 0} {
  lassign [split $line ,] chain position name cell clock
  if {$cell ne "port"} {
    dict set clocks $name $clock
    dict lappend members $chain $name
  }
}
close $chain_file

# Trace every chain and split it into runs of one clock between its fixed
# points. Each run keeps its last flop, because the lockup latch or the
# scan-out buffer was placed beside it and the stitch kept a first
# synchronizer stage off the end of the chain.
set chains {}
set runs {}
set flop_names {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [trace_chain $chain]
  set names [lmap element $elements {plain_name [[lindex $element 0] getName]}]
  if {[lsort $names] ne [lsort [dict get $members $chain]]} {
    utl::error FLW 933 "scan chain $chain in the netlist holds other elements than in $::env(SCAN_CHAIN_FILE)"
  }
  set run {}
  set run_clock ""
  set chain_runs {}
  foreach element $elements name $names {
    set inst [lindex $element 0]
    set clock [dict get $clocks $name]
    if {![is_scan_flop $inst] || $clock ne $run_clock} {
      if {[llength $run] > 0} {
        lappend chain_runs $run
      }
      set run {}
      set run_clock $clock
    }
    if {[is_scan_flop $inst]} {
      lappend run $inst
      lappend flop_names $name
    }
  }
  if {[llength $run] > 0} {
    lappend chain_runs $run
  }
  lappend chains $chain_runs
  lappend runs {*}$chain_runs
}
set pairs 0
set attainable 0
foreach run $runs {
  set leaves [llength [lsort -unique [lmap inst $run {[$inst findITerm CLK] getNet}]]]
  incr pairs [expr {[llength $run] - 1}]
  incr attainable [expr {[llength $run] - $leaves}]
}
puts "Scan reorder: $chain_count chains, [llength $runs] runs, [llength $flop_names] flops, $pairs neighbour pairs,\
  at most $attainable of which can share a leaf"

# Measure the chains as stitched
lassign [chain_figures $runs] shared_before links_before nets_before
puts [format "Scan reorder: as stitched, %d of %d pairs share a leaf, scan links %.1f um, SI nets %.1f um HPWL" \
  $shared_before $pairs $links_before $nets_before]
foreach corner $::env(CORNERS) {
  puts "Scan reorder: SI hold at $corner as stitched, [scan_hold $corner $flop_names]"
}

# Reorder each run and move the scan inputs whose predecessor changed
set moved 0
set removed 0
set new_runs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_runs [lindex $chains $chain]
  set reordered {}
  set chain_moved 0
  foreach run $chain_runs {
    if {[llength $run] < 3} {
      lappend reordered $run
      continue
    }
    set entry_net [[[lindex $run 0] findITerm SI] getNet]
    set order [leaf_order [driver_point $entry_net] [lrange $run 0 end-1] [lindex $run end]]
    set before [dict create]
    set previous ""
    foreach inst $run {
      dict set before $inst $previous
      set previous $inst
    }
    set old_nets {}
    set previous ""
    foreach inst $order {
      if {[dict get $before $inst] ne $previous} {
        set net [expr {$previous eq "" ? $entry_net : [scan_output $previous]}]
        lappend old_nets [reconnect [$inst findITerm SI] $net]
        incr chain_moved
      }
      set previous $inst
    }
    foreach net [lsort -unique $old_nets] {
      incr removed [remove_idle_buffers $net]
    }
    lappend reordered $order
  }
  incr moved $chain_moved
  lappend new_runs {*}$reordered
  lset chains $chain $reordered
  puts [format "Scan reorder: chain %2d, %d scan inputs moved, %d of %d pairs share a leaf" \
    $chain $chain_moved \
    [::tcl::mathop::+ {*}[lmap run $reordered {shared_leaves $run}]] \
    [::tcl::mathop::+ {*}[lmap run $reordered {expr {[llength $run] - 1}}]]]
}
puts "Scan reorder: $moved scan inputs moved, $removed idle buffers and inverters removed"

# Check that each chain now follows the new order and every scan net is driven
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lmap element [trace_chain $chain] {
    set inst [lindex $element 0]
    if {![is_scan_flop $inst]} {
      continue
    }
    set inst
  }]
  if {$flops ne [concat {*}[lindex $chains $chain]]} {
    utl::error FLW 934 "scan chain $chain does not follow its new order"
  }
  foreach inst $flops {
    if {[net_driver [[$inst findITerm SI] getNet]] eq ""} {
      utl::error FLW 935 "scan input of [$inst getName] is on a net without a driver"
    }
  }
}

# Write the chain file in the new order
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "chain,position,instance,cell,clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [trace_chain $chain]
  set position 0
  puts $chain_file "$chain,$position,scan_in\[$chain\],port,"
  foreach element $elements {
    set inst [lindex $element 0]
    set name [plain_name [$inst getName]]
    puts $chain_file "$chain,[incr position],$name,[[$inst getMaster] getName],[dict get $clocks $name]"
  }
  puts $chain_file "$chain,[incr position],scan_out\[$chain\],port,"
}
close $chain_file

# Measure the reordered chains
estimate_parasitics -placement
lassign [chain_figures $new_runs] shared_after links_after nets_after
puts [format "Scan reorder: reordered, %d of %d pairs share a leaf, scan links %.1f um, SI nets %.1f um HPWL" \
  $shared_after $pairs $links_after $nets_after]
foreach corner $::env(CORNERS) {
  puts "Scan reorder: SI hold at $corner reordered, [scan_hold $corner $flop_names]"
}
