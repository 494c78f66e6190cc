# pgc_group scan shift mode, 133 MHz grade

# Pattern clock at the shift rate
create_clock -name pat_clk -period 40 [get_ports pat_clk]
set_clock_uncertainty -setup 0.25 [get_clocks pat_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pat_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set socket_inputs [get_ports {skt_compare[*]}]
set socket_outputs [get_ports {skt_drive[*] skt_drive_en[*]}]
set vector_inputs [get_ports {vec_start vec_data[*]}]
set control_inputs [get_ports {ctl_run ctl_clear}]
set reset_input [get_ports pat_rst_n]
set request_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set response_outputs [get_ports {cfg_ack cfg_error cfg_rdata[*]}]
set event_outputs [get_ports {evt_strobe evt_fail[*] evt_ready evt_error}]
set spine_outputs [concat $response_outputs $event_outputs]
set test_inputs [get_ports {test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# Slew limit
# Liberty allows 2.5 ns at the slow corner. A limit of 1 ns makes the repair
# build the reset and other wide nets as buffer trees.
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.060 $socket_outputs
set_load 0.020 $spine_outputs
set_load 0.020 $test_outputs

source /opt/signoff/sdc.tcl
set pat_outside [at_mean_arrival pat_clk]

# Socket interface
# The pad ring and the top's route do not speed up with the shift clock, so
# the socket pins keep their functional 4.9 ns.
set_input_delay {*}$pat_outside -max 4.9 $socket_inputs
set_input_delay {*}$pat_outside -min 0.0 $socket_inputs
set_output_delay {*}$pat_outside -max 4.9 $socket_outputs
set_output_delay {*}$pat_outside -min -0.10 $socket_outputs

# Spine interface
# The top's logic does not slow down with the shift clock, so flat timing in shift gives the
# functional figures at every spine-side pin, and they are kept here. The reset is held by case
# analysis at the top in shift and keeps its functional figures too.
set_input_delay {*}$pat_outside -max 1.30 $vector_inputs
set_input_delay {*}$pat_outside -min -0.05 $vector_inputs
set_input_delay {*}$pat_outside -max 1.20 $control_inputs
set_input_delay {*}$pat_outside -min -0.05 $control_inputs
set_input_delay {*}$pat_outside -max 3.00 $reset_input
set_input_delay {*}$pat_outside -min 0.45 $reset_input
set_input_delay {*}$pat_outside -max 2.70 $request_inputs
set_input_delay {*}$pat_outside -min 0.00 $request_inputs
set_output_delay {*}$pat_outside -max 2.40 $response_outputs
set_output_delay {*}$pat_outside -min 0.00 $response_outputs
set_output_delay {*}$pat_outside -max 0.90 $event_outputs
set_output_delay {*}$pat_outside -min -0.25 $event_outputs

# Test interface
# The scan ports carry the tester's 16 ns at the top's scan pins and the route to the south
# edge, from flat timing in shift with the same margins.
set_input_delay {*}$pat_outside -max 17.80 $test_inputs
set_input_delay {*}$pat_outside -min 0.05 $test_inputs
set_output_delay {*}$pat_outside -max 17.80 $test_outputs
set_output_delay {*}$pat_outside -min 0.05 $test_outputs

# Scan enable
# The top's scan_en reaches the group pins through its own buffers, up to 27.0 ns after each
# copy's mean clock arrival in flat timing, so the group takes 27.5 ns. The pin is left free,
# so its paths to every scan multiplexer and clock gate are timed, and the functional paths
# that it would deselect are timed at the shift period as well.
set_input_delay {*}$pat_outside -max 27.5 [get_ports scan_en]
set_input_delay {*}$pat_outside -min 0.05 [get_ports scan_en]
