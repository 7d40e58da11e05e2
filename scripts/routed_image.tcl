# Routed layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# Show the signal routing on M2 to M7 over the cells, without the rails,
# the power straps and the vias, which would cover it
set hidden {}
foreach layer {M1 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option [list "Nets/Power" false] -display_option [list "Nets/Ground" false]
save_image -width $::env(LAYOUT_WIDTH) {*}$hidden $::env(LAYOUT_IMAGE)
puts "Routed picture: $::env(LAYOUT_IMAGE)"
