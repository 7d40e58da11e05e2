# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, with VDD and VSS 2.7 um apart on M5 to M8
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.344

# Give each rail 38% of M9, which spreads the current of each bump and is
# taken at 0.4 ohm a square in sign-off
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 1.0 -pitch 8.4 -offset 2.0

# Vias. M8 runs over M6 of its own net. The stacks between them are split
# every 5.4 um, since one via along the whole overlap would fill M7. The
# wide power rule between M6 and M7 leaves M7 pads 32 nm tall, under the
# deck's 44 nm (M7.W.5), so the plain rule is used there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch 0.08 -split_cuts {M7 5.4} \
  -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed the macros' M4 pins from M5 straps at a fifth of the core pitch,
# since one strap of the core grid crosses a bank queue macro
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
