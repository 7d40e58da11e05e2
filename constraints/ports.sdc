# Ports

# Group the ports by edge and interface
set north_inputs [get_ports {mreq_credit* mrsp_valid* mrsp_tag* mrsp_data* mrsp_check*}]
set north_outputs [get_ports {mreq_valid* mreq_write* mreq_addr* mreq_tag* mreq_wdata* mreq_wcheck* mrsp_credit*}]
set south_inputs [get_ports {disp_valid disp_store disp_base* disp_stride* disp_vl* disp_tag* st_valid st_data* st_mask* vrf_ready}]
set south_outputs [get_ports {disp_ready st_ready vrf_valid vrf_data* vrf_mask* vrf_error* vrf_tag* vrf_index* vrf_last}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports tdo]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# Drive every input from the kit's 4x buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load the outputs, the north edge with its longer wires
set_load 5 [all_outputs]
set_load 10 $north_outputs

# Count the budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival $ring_domain_clock]
set tap_outside [at_mean_arrival tck]

# North edge
set_input_delay {*}$core_outside -max $north_budget $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max $north_budget $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# South edge
set_input_delay {*}$core_outside -max $south_budget $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max $south_budget $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# West edge, register ring
set ring_budget [expr {0.4 * [get_property [get_clocks $ring_domain_clock] period]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# West edge, TAP
set tap_budget [expr {0.4 * [get_property [get_clocks tck] period]}]
set_input_delay {*}$tap_outside -max $tap_budget $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs
set_output_delay {*}$tap_outside -max $tap_budget $tap_outputs
set_output_delay {*}$tap_outside -min 0 $tap_outputs

# West edge, scan
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
