
# Spare cell mapping of the revision's cones

# Let the credits write strobe reach its sixteen bits from the layout's
# own buffered strobe, one spare gate before each register. With four loads
# a net, the mapping built inverter chains on the strobe that missed capture
# timing by up to 42 ps.
set_max_fanout 16 [current_design]
