# Synthesis of vmu

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set out [setting SYNTH_OUT build/synth]
set sources [setting SYNTH_SOURCES [lsort [glob rtl/*.sv]]]
set sdc [setting SYNTH_SDC constraints/flow.sdc]
set range_entries [setting RANGE_ENTRIES ""]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
file mkdir $out
puts "synthesis: [llength $sources] sources, constraints $sdc, output $out"

set_thread_count [setting SYNTH_THREADS 4]

# Read the slow corner, RVT first so that flops and clock buffers are RVT.
# SYNTH_VTS names the thresholds; a grade may add SLVT.
set vts [setting SYNTH_VTS {RVT LVT}]
set lib_dir $platform/lib/NLDM
foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}

# Read the register files last, since their Liberty is in ns
read_liberty $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeregfile_64x64.lib

# Read the layers and cell sizes for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
set lef_tag [dict create RVT R LVT L SLVT SL]
read_lef {*}[lmap vt $vts {string cat $platform/lef/asap7sc7p5t_28_ [dict get $lef_tag $vt] _1x_220121a.lef}]
read_lef $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef

# Bar the platform's cells, every flop without a scan twin and the flops and
# clock gates of every threshold but the first
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*
  ICGx2*_ASAP7* ICGx3*_ASAP7* ICGx4*_ASAP7* ICGx5*_ASAP7* ICGx6*_ASAP7* ICGx8*_ASAP7*
}
foreach vt [lrange $vts 1 end] {
  lappend dont_use DFF*_ASAP7_75t_[dict get $lef_tag $vt] ICG*_ASAP7_75t_[dict get $lef_tag $vt]
}
# and what the design's settings bar besides
lappend dont_use {*}[setting SYNTH_DONT_USE ""]
set_dont_use $dont_use

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by module, optimised across the borders and written flat
set_keep_hierarchy -all -across

# Read the design
if {$range_entries ne ""} {
  read_rtl -top vmu -parameter RANGE_ENTRIES=$range_entries {*}$sources
} else {
  read_rtl -top vmu {*}$sources
}
link_design vmu

# Keep the hand-instantiated cells: clock gates, clock mux, mode buffers and reset synchronizers
set hand_cells {}
foreach master {ICGx1_ASAP7_75t_R AO22x2_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R} {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  puts "synthesis: keep [llength $cells] of $master"
  lappend hand_cells {*}$cells
}
set_dont_touch $hand_cells

# An SDC sees only its own folder and those named to it. A grade's
# constraints source the released pieces from the folder above theirs,
# which SYNTH_SDC_HOME names.
set sdc_home [setting SYNTH_SDC_HOME ""]
if {$sdc_home ne ""} {
  set ::env(DESIGN_HOME) [file normalize $sdc_home]
}
read_sdc -read_dir /opt/signoff $sdc

# A constraint file that failed to source its clocks is only warned about:
# stop instead of building for area
if {![llength [get_clocks -quiet clk]]} {
  error "synthesis: the constraints in $sdc define no clock clk"
}

# Derate cells late beyond the constraints' own 5%, to leave room for what
# placement and the clock tree lose: a further 5% unless a part sets less
set_timing_derate -late [setting SYNTH_LATE_DERATE 1.10] -cell_delay

# Build the netlist, with stages for the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist -flat -paths $out/vmu.v
puts "synthesis: wrote $out/vmu.v"

# Report results, cells and area
report_results > $out/results.txt
report_cell_usage > $out/modules.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt

# Count cells and area by unit, the two datapath wrappers by their children
foreach cell [get_cells *] {
  set path [split [regsub -all {\[[0-9]+\]} [get_full_name $cell] {}] ./]
  set unit [lindex $path 0]
  if {[llength $path] == 1} {
    set unit (top)
  } elseif {$unit in {u_request_path u_response_path} && [llength $path] > 2} {
    set unit $unit.[lindex $path 1]
  }
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_area($unit) 0.0
  }
  incr unit_cells($unit)
  set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
}
set report [open $out/units.txt w]
puts $report [format "%-40s %8s %10s" unit cells area_um2]
foreach unit [lsort [array names unit_cells]] {
  puts $report [format "%-40s %8d %10.1f" $unit $unit_cells($unit) $unit_area($unit)]
}
close $report
puts "synthesis: [llength [get_cells *]] cells, see $out/units.txt"
