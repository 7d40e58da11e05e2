# Fill before detailed routing

# Fill the rows before the router runs. The decap cells carry M1 shapes,
# which the router must see, so they cannot be added after routing.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
