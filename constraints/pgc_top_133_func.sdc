# pgc_top functional mode, 133 MHz grade

# Clocks
create_clock -name pat_clk -period 7.5 [get_ports pat_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode off
# Scan enable and test mode are low in functional operation, so the scan muxes pass D and the
# reset synchronizers drive the resets. The implementation flow sets LEAVE_SCAN_FREE and
# leaves both free, so that its timing repair also sees the shift paths.
if {![info exists ::env(LEAVE_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # test_mode is static in every mode, and scan_en is timed only in shift, whose 40 ns the
  # flow does not see, so no path starts at them here. Left free, they still let the flow
  # time both the D and the SCD paths.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Port groups
set run_inputs [get_ports {run_start run_stop run_resume}]
set status_outputs [get_ports {sts_busy sts_done sts_fail sts_paused sts_error sts_irq}]
set socket_inputs [get_ports {skt0_compare[*] skt1_compare[*] skt2_compare[*] skt3_compare[*]}]
set socket_outputs [get_ports {skt*_drive[*] skt*_drive_en[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set fabric_test_inputs [get_ports {scan_in[19]}]
set fabric_test_outputs [get_ports {scan_out[19]}]

# Slew limit
# Liberty allows 2.5 ns at the slow corner. A limit of 1 ns makes the repair
# build the reset and other wide nets as buffer trees.
set_max_transition 1.0 [current_design]

# Drivers and loads
# The analog sensor pins are left out: they have no digital driver or load.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input"]
set_load 0.060 [concat $socket_inputs $socket_outputs]
set_load 0.020 [concat $run_inputs $status_outputs $ahb_inputs $ahb_outputs]
set_load 0.020 [concat $test_inputs $test_outputs $fabric_test_inputs $fabric_test_outputs]

source /opt/signoff/sdc.tcl
set pat_outside [at_mean_arrival pat_clk]
set fab_outside [at_mean_arrival fab_clk]

# pat_clk: run control from the host block
set_input_delay {*}$pat_outside -max 3.4 $run_inputs
set_input_delay {*}$pat_outside -min 0.0 $run_inputs

# pat_clk: status to the host block
set_output_delay {*}$pat_outside -max 3.4 $status_outputs
set_output_delay {*}$pat_outside -min 0.0 $status_outputs

# pat_clk: sockets through the pad ring
set_input_delay {*}$pat_outside -max 4.6 $socket_inputs
set_input_delay {*}$pat_outside -min 0.0 $socket_inputs
set_output_delay {*}$pat_outside -max 4.6 $socket_outputs
set_output_delay {*}$pat_outside -min 0.0 $socket_outputs

# pat_clk: scan ports, which carry the groups' chains in functional mode too
# No budget is given for them outside shift, so they take that of the run control and status
# pins.
set_input_delay {*}$pat_outside -max 3.4 $test_inputs
set_input_delay {*}$pat_outside -min 0.0 $test_inputs
set_output_delay {*}$pat_outside -max 3.4 $test_outputs
set_output_delay {*}$pat_outside -min 0.0 $test_outputs

# fab_clk: the fabric-clock scan chain, at the AHB-Lite budget
set_input_delay {*}$fab_outside -max 9.0 $fabric_test_inputs
set_input_delay {*}$fab_outside -min 0.0 $fabric_test_inputs
set_output_delay {*}$fab_outside -max 9.0 $fabric_test_outputs
set_output_delay {*}$fab_outside -min 0.0 $fabric_test_outputs

# fab_clk: AHB-Lite, 9 ns in and 9 ns out of the 20 ns period
set_input_delay {*}$fab_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# Reset pins
# Both reset pins are asynchronous and reach only the first stage of a reset synchronizer in
# each domain. Bound them by the pattern period and drop hold, which the synchronizer makes
# moot.
set reset_inputs [get_ports {pat_rst_n fab_rst_n}]
set_max_delay 7.5 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossing, fabric to pattern domain
# The command FIFO's write pointer, the response FIFO's read pointer and the AHB slave's ready
# flag enter two-flop synchronizers. Bound each by the pattern period, which is no more than
# one period of either clock, so that the Gray pointer bits arrive within one capture cycle of
# each other, and drop hold, which the synchronizer makes moot.
set fabric_to_pattern [get_pins {u_command_fifo/u_write_pointer_sync/stage1_q*/D
  u_response_fifo/u_read_pointer_sync/stage1_q*/D u_reg_hub/u_peer_ready_sync/stage1_q*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fab_clk] -to $fabric_to_pattern
set_false_path -hold -from [get_clocks fab_clk] -to $fabric_to_pattern

# The command words are read under the synchronized write pointer, two pattern cycles or more
# after they were written, so the same bound holds them.
set command_words [get_cells u_command_fifo/storage_q*]
set_max_delay 7.5 -ignore_clock_latency -from $command_words -to [get_clocks pat_clk]
set_false_path -hold -from $command_words -to [get_clocks pat_clk]

# Crossing, pattern to fabric domain
# The command FIFO's read pointer, the response FIFO's write pointer and the register hub's
# ready flag, bounded as above.
set pattern_to_fabric [get_pins {u_command_fifo/u_read_pointer_sync/stage1_q*/D
  u_response_fifo/u_write_pointer_sync/stage1_q*/D u_ahb_slave/u_peer_ready_sync/stage1_q*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pat_clk] -to $pattern_to_fabric
set_false_path -hold -from [get_clocks pat_clk] -to $pattern_to_fabric

# The response words are read under the synchronized write pointer, as the command words are.
set response_words [get_cells u_response_fifo/storage_q*]
set_max_delay 7.5 -ignore_clock_latency -from $response_words -to [get_clocks fab_clk]
set_false_path -hold -from $response_words -to [get_clocks fab_clk]
