# pgc_top scan shift mode, 133 MHz grade

# Clocks
# The tester drives both clock pins at 25 MHz from its one scan clock, so the two clocks share
# a waveform. Every D input is deselected and no chain leaves its domain, so nothing is
# carried across the crossing while shifting. The D pins keep their timing checks, though, so
# the crossing keeps its functional exceptions below.
create_clock -name pat_clk -period 40.0 [get_ports pat_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode on
# Test mode passes the reset pins straight to the flip-flops, and the tester holds both resets
# released while it shifts. Scan enable is not held, since the tester switches it between
# shift and capture, so it is timed below.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {pat_rst_n fab_rst_n}]

# Port groups
set run_inputs [get_ports {run_start run_stop run_resume}]
set status_outputs [get_ports {sts_busy sts_done sts_fail sts_paused sts_error sts_irq}]
set socket_inputs [get_ports {skt0_compare[*] skt1_compare[*] skt2_compare[*] skt3_compare[*]}]
set socket_outputs [get_ports {skt*_drive[*] skt*_drive_en[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set fabric_scan_inputs [get_ports {scan_in[19]}]
set fabric_scan_outputs [get_ports {scan_out[19]}]

# Slew limit
# Liberty allows 2.5 ns at the slow corner. A limit of 1 ns makes the repair
# build the reset and other wide nets as buffer trees.
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input"]
set_load 0.060 [concat $socket_inputs $socket_outputs]
set_load 0.020 [concat $run_inputs $status_outputs $ahb_inputs $ahb_outputs]
set_load 0.020 [concat $scan_inputs $scan_outputs $fabric_scan_inputs $fabric_scan_outputs \
  [get_ports {scan_en test_mode}]]

source /opt/signoff/sdc.tcl
set pat_outside [at_mean_arrival pat_clk]
set fab_outside [at_mean_arrival fab_clk]

# pat_clk: scan chains 0 to 18, the groups' and the top's pattern-clock chains
# The tester's scan budget is taken as 40% of the shift period on each side.
set_input_delay {*}$pat_outside -max 16.0 $scan_inputs
set_input_delay {*}$pat_outside -min 0.0 $scan_inputs
set_output_delay {*}$pat_outside -max 16.0 $scan_outputs
set_output_delay {*}$pat_outside -min 0.0 $scan_outputs

# Scan enable, to every scan multiplexer and clock gate of both clocks
# The tester drives it from its one scan clock with the scan inputs' budget. With it free, the
# functional paths that it deselects are timed at the shift period too.
set_input_delay {*}$pat_outside -max 16.0 [get_ports scan_en]
set_input_delay {*}$pat_outside -min 0.0 [get_ports scan_en]

# fab_clk: scan chain 19, the fabric-clock chain
set_input_delay {*}$fab_outside -max 16.0 $fabric_scan_inputs
set_input_delay {*}$fab_outside -min 0.0 $fabric_scan_inputs
set_output_delay {*}$fab_outside -max 16.0 $fabric_scan_outputs
set_output_delay {*}$fab_outside -min 0.0 $fabric_scan_outputs

# Functional ports keep their functional budgets against the slower clocks
set_input_delay {*}$pat_outside -max 3.4 $run_inputs
set_input_delay {*}$pat_outside -min 0.0 $run_inputs
set_output_delay {*}$pat_outside -max 3.4 $status_outputs
set_output_delay {*}$pat_outside -min 0.0 $status_outputs
set_input_delay {*}$pat_outside -max 4.6 $socket_inputs
set_input_delay {*}$pat_outside -min 0.0 $socket_inputs
set_output_delay {*}$pat_outside -max 4.6 $socket_outputs
set_output_delay {*}$pat_outside -min 0.0 $socket_outputs
set_input_delay {*}$fab_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# Crossing, fabric to pattern domain
# The synchronizers' first stages still see their D pins change on the other clock, with the
# two trees' latencies apart, which no hold check can meet. Their D input is deselected while
# shifting, so keep the functional bound of the pattern period on these paths and drop hold,
# as the functional SDC does.
set fabric_to_pattern [get_pins {u_command_fifo/u_write_pointer_sync/stage1_q*/D
  u_response_fifo/u_read_pointer_sync/stage1_q*/D u_reg_hub/u_peer_ready_sync/stage1_q*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fab_clk] -to $fabric_to_pattern
set_false_path -hold -from [get_clocks fab_clk] -to $fabric_to_pattern

# The command words reach pattern-clock registers only through their D inputs, which shifting
# deselects, and are read in functional mode under the synchronized write pointer. Bound and
# drop hold as the functional SDC does.
set command_words [get_cells u_command_fifo/storage_q*]
set_max_delay 7.5 -ignore_clock_latency -from $command_words -to [get_clocks pat_clk]
set_false_path -hold -from $command_words -to [get_clocks pat_clk]

# Crossing, pattern to fabric domain
# The command FIFO's read pointer, the response FIFO's write pointer and the register hub's
# ready flag, for the same reason as above.
set pattern_to_fabric [get_pins {u_command_fifo/u_read_pointer_sync/stage1_q*/D
  u_response_fifo/u_write_pointer_sync/stage1_q*/D u_ahb_slave/u_peer_ready_sync/stage1_q*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pat_clk] -to $pattern_to_fabric
set_false_path -hold -from [get_clocks pat_clk] -to $pattern_to_fabric

# The response words, as the command words are.
set response_words [get_cells u_response_fifo/storage_q*]
set_max_delay 7.5 -ignore_clock_latency -from $response_words -to [get_clocks fab_clk]
set_false_path -hold -from $response_words -to [get_clocks fab_clk]
