# Scan flop swap

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] scan_rules.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# Replace each plain flop by its scan twin under the same name, since the
# database swaps only between masters with the same pins
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set twin_name [scan_master_name [[$inst getMaster] getName]]
  if {$twin_name eq ""} {
    continue
  }
  if {[scan_excluded $inst]} {
    incr kept
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "no master $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan_swap"]
  foreach pin_name {CLK D QN} {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin_name] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops now scan flops, $kept left as they are"
