# Scan chains by placement

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] scan_rules.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Place the cells once where the pins are already fixed, since the stock
# step skips that placement then
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root none
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    set master_name [$master getName]
    if {[string match "u_ring_clock_mux.*" [$driver getName]]} {
      set root ring
    } elseif {[string match "ICG*" $master_name]} {
      set root [clock_root [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set root [clock_root [[$driver findITerm A] getNet]]
    } else {
      set root $master_name
    }
  }
  set clock_roots($net) $root
  return $root
}

# Flop that drives a net, through buffers and inverters
proc driving_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      return [driving_flop [[$driver findITerm A] getNet]]
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

# Collect the scan flops with their clock and synchronizer role
set flops {}
set first_stages 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  set source [driving_flop [[$inst findITerm D] getNet]]
  set first_stage [string match "*first_stage*" [$inst getName]]
  if {$source ne "" && [$source findITerm CLK] ne "NULL"} {
    set source_domain [clock_root [[$source findITerm CLK] getNet]]
    set first_stage [expr {$first_stage || $source_domain ne $domain}]
  }
  incr first_stages $first_stage
  lassign [location $inst] x y
  lappend flops [list $inst $x $y $domain $first_stage]
}
set flop_count [llength $flops]
set chain_count $::env(SCAN_CHAINS)
puts "Scan stitch: $flop_count scan flops, $first_stages first synchronizer stages"

# Split the 2:1 die into columns and rows of equal flop count, one chain
# each, with about twice as many columns as rows
for {set columns [expr {int(sqrt(2 * $chain_count))}]} {$chain_count % $columns} {incr columns -1} {}
set rows [expr {$chain_count / $columns}]
set tiles {}
set sorted [lsort -real -index 1 $flops]
set start 0
for {set column 0} {$column < $columns} {incr column} {
  set end [expr {($column + 1) * $flop_count / $columns}]
  set column_flops [lsort -real -index 2 [lrange $sorted $start [expr {$end - 1}]]]
  set column_count [llength $column_flops]
  set row_start 0
  for {set row 0} {$row < $rows} {incr row} {
    set row_end [expr {($row + 1) * $column_count / $rows}]
    lappend tiles [lrange $column_flops $row_start [expr {$row_end - 1}]]
    set row_start $row_end
  }
  set start $end
}

# Order a tile by clock, then in bands of rows that turn at each end
proc tile_order {tile} {
  set band 5.4
  set domains [lsort -unique [lmap flop $tile {lindex $flop 3}]]
  set order {}
  foreach domain [lsort -decreasing $domains] {
    set keyed {}
    foreach flop $tile {
      lassign $flop inst x y flop_domain
      if {$flop_domain ne $domain} {
        continue
      }
      set band_index [expr {int($y / $band)}]
      set key [expr {$band_index % 2 ? -$x : $x}]
      lappend keyed [list $band_index $key $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }

  # Keep a first synchronizer stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![lindex $order $i 4]} {
      break
    }
  }
  if {$i >= 0 && $i < $last} {
    set keep [lindex $order $i]
    set order [lreplace $order $i $i]
    lappend order $keep
  }
  return $order
}

# Name as the netlist writes it, without the database's escapes
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc cell_suffix {inst} {
  regexp {_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> suffix
  return $suffix
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

# Free a scan output from the tie cell that synthesis gave it
proc port_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$net getITerms] {
          set driver [$iterm getInst]
          if {[string match "TIE*" [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $net
      }
    }
  }
  set net [odb::dbNet_create $block "[$bterm getName]_scan"]
  $bterm connect $net
  return $net
}

# Stitch each chain, with a lockup latch where the clock changes
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "chain,position,instance,cell,clock"
set new_cells {}
set latches 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [tile_order [lindex $tiles $chain]]
  lappend lengths [llength $order]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  puts $chain_file "$chain,$position,scan_in\[$chain\],port,"
  set previous ""
  foreach flop $order {
    lassign $flop inst x y domain
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      set source [lindex $previous 0]
      lassign [location $source] latch_x latch_y
      set latch [new_cell "DLLx1_[cell_suffix $source]" "scan_lockup_${chain}_$latches" $latch_x $latch_y]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set net [output_net $latch Q]
      lappend new_cells $latch
      incr latches
      puts $chain_file "$chain,[incr position],[plain_name [$latch getName]],[[$latch getMaster] getName],[lindex $previous 3]"
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    puts $chain_file "$chain,[incr position],[plain_name [$inst getName]],[[$inst getMaster] getName],$domain"
    set previous $flop
  }
  lassign [location [lindex $previous 0]] out_x out_y
  set buffer [new_cell BUFx2_ASAP7_75t_R "scan_out_buffer_$chain" $out_x $out_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [port_net [$block findBTerm "scan_out\[$chain\]"]]
  lappend new_cells $buffer
  puts $chain_file "$chain,[incr position],scan_out\[$chain\],port,"
}
close $chain_file
puts "Scan stitch: $chain_count chains of [::tcl::mathfunc::min {*}$lengths] to [::tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches"

# Buffer the scan enable as a tree, splitting the sinks by place
proc split_sinks {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $sinks]
  set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
  set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
    [split_sinks [lrange $sorted $cut end] $fanout]]
}

set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$enable_net getITerms] {
  lassign [location [$iterm getInst]] x y
  lappend sinks [list $iterm $x $y]
}
set level 0
set buffers 0
while {[llength $sinks] > $::env(SCAN_ENABLE_FANOUT)} {
  set next {}
  foreach group [split_sinks $sinks $::env(SCAN_ENABLE_FANOUT)] {
    set x [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set buffer [new_cell BUFx4_ASAP7_75t_R "scan_enable_buffer_${level}_$buffers" $x $y]
    set net [odb::dbNet_create $block "scan_enable_${level}_$buffers"]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $kept
    }
    [$buffer findITerm A] connect $enable_net
    lappend new_cells $buffer
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set sinks $next
  incr level
}
puts "Scan stitch: scan_en drives $buffers buffers in $level levels"

# Keep the new cells through the repairs and give them their supplies
foreach inst $new_cells {
  $inst setDoNotTouch 1
}
global_connect
