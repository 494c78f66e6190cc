# pgc_group functional mode, 133 MHz grade

# Pattern clock
create_clock -name pat_clk -period 7.5 [get_ports pat_clk]
set_clock_uncertainty -setup 0.25 [get_clocks pat_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pat_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode off
# Scan enable and test mode are low in functional operation. The
# implementation flow sets LEAVE_SCAN_FREE and leaves both free, so that its
# timing repair also sees the shift paths.
if {![info exists ::env(LEAVE_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # test_mode is static in every mode and reaches no flip-flop here, so no path starts at it.
  set_false_path -from [get_ports test_mode]
}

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
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# Slew limit
# Liberty allows 2.5 ns at the slow corner. A limit of 1 ns makes the repair
# build the reset and other wide nets as buffer trees.
set_max_transition 1.0 [current_design]

# Drivers and loads
# Spine-side outputs see about 100 um of wire to the top's registers beside
# the pin cluster, taken as the 20 fF of the die's control pins.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.060 $socket_outputs
set_load 0.020 $spine_outputs
set_load 0.020 $test_outputs

source /opt/signoff/sdc.tcl
set pat_outside [at_mean_arrival pat_clk]

# Socket interface
# The outside keeps the die's 4.6 ns, and 0.3 ns more covers the top's port
# buffer and its short route from the group's west edge to the die edge, so
# the group never gets more of the period than the die allows. The inputs'
# -min is zero, which checks hold with no credit for the outside. The outputs
# hold their data 0.1 ns past the group's mean clock edge: the top times them
# against its own registers' mean arrival, and the first build of the grade missed
# hold at 12 socket outputs of the top by up to 0.022 ns.
set_input_delay {*}$pat_outside -max 4.9 $socket_inputs
set_input_delay {*}$pat_outside -min 0.0 $socket_inputs
set_output_delay {*}$pat_outside -max 4.9 $socket_outputs
set_output_delay {*}$pat_outside -min -0.10 $socket_outputs

# Spine interface
# Each class's delays are the worst that flat timing of release 1.3's routed top gives at the pins
# of the four copies at 7.5 ns, at the slow and the fast corner, with 0.2 ns more for setup and
# 0.05 ns less for hold. They count from the copy's own mean clock arrival, as these do. A
# negative -min means that the top's registers need the data held past the group's mean clock
# edge.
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
# The scan ports carry the top's own 3.4 ns port budget and the route to the south edge, so they
# take the most. scan_en and test_mode are static and share the scan inputs' figures. The scan
# outputs need less than the inputs in flat timing at 7.5 ns and get their own figure.
set_input_delay {*}$pat_outside -max 5.40 $test_inputs
set_input_delay {*}$pat_outside -min 0.05 $test_inputs
set_output_delay {*}$pat_outside -max 4.35 $test_outputs
set_output_delay {*}$pat_outside -min 0.05 $test_outputs

# Scan enable in the flow
# Only shift times scan_en, but fanout repair alone buffers it as a chain far longer than the
# shift period leaves behind its budget. The flow therefore times it against 3.05 ns, the
# share that the 8.5 ns group's flow gives it, so that timing repair builds a tree.
if {[info exists ::env(LEAVE_SCAN_FREE)]} {
  set_input_delay {*}$pat_outside -max 4.20 [get_ports scan_en]
}
