--- a/tb/pgc_tb.sv
+++ b/tb/pgc_tb.sv
@@ -2,6 +2,8 @@
 
 `timescale 1ns/1ps
 
+`include "thermal_sensor_drive.sv"
+
 module pgc_tb;
 
   import pgc_pkg::*;
@@ -559,6 +561,7 @@ module pgc_tb;
   `include "pgc_tb_case.svh"
   `include "pgc_tb_directed.svh"
   `include "pgc_tb_reset.svh"
+  `include "pgc_tb_peak.svh"
 
   // Resets
   // Both pins go low together and stay low past the 80 ns minimum, so a fresh state
@@ -712,6 +715,14 @@ module pgc_tb;
     end
   end
 
+  initial begin : run_thermal_peak
+    wait (test_started);
+    if (test_name == "thermal_peak") begin
+      test_thermal_peak();
+      test_finished = 1'b1;
+    end
+  end
+
   // Main
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -767,6 +778,7 @@ module pgc_tb;
     known_test |= test_name == "reset_pat";
     known_test |= test_name == "reset_fab";
     known_test |= test_name == "reset_min";
+    known_test |= test_name == "thermal_peak";
     if (!known_test) begin
       miss($sformatf("unknown test %s", test_name));
     end else begin
--- /dev/null
+++ b/tb/pgc_tb_peak.svh
@@ -0,0 +1,587 @@
+// Thermal peak checks
+
+localparam logic [7:0] THERM_PEAK_OFFSET = 8'h44;
+localparam logic [31:0] RESULT_SEEN = 32'h0001_0000;
+
+// At 8.5 ns, 17 fab_clk cycles are exactly 40 pat_clk cycles, so transfers whose address
+// phases lie a whole number of such slots apart meet the pattern domain alike.
+localparam int SLOT_FAB_CYCLES = 17;
+localparam int SLOT_PAT_CYCLES = 40;
+localparam int LONG_CONVERSION = 100000;
+
+function automatic logic [19:0] peak_address();
+  return register_address(THERM_PEAK_OFFSET);
+endfunction
+
+task automatic check_peak(input logic [31:0] expected, input string what);
+  ahb_read_check(peak_address(), expected, {"THERM_PEAK ", what});
+endtask
+
+// Wait until THERM_CODE holds a result of the code
+task automatic wait_code_value(input int code, input string what);
+  logic [31:0] value;
+  int polls;
+  polls = 0;
+  do begin
+    ahb_read(register_address(REG_THERM_CODE), value);
+    polls++;
+  end while ((!value[16] || value[9:0] != 10'(code)) && polls < 40);
+  if (!value[16] || value[9:0] != 10'(code)) begin
+    miss($sformatf("THERM_CODE 0x%08h %s, the sensor gives 0x%03h", value, what, code));
+  end
+endtask
+
+// Peak through a thermal pause
+// The case raises the code above THERM_ALARM after vector 30 and lowers it later, so the
+// raised code is the peak from the middle of the run on. Before the run the sensor gives
+// the bench's reset code of 300. The run's own reads are those of test thermal.
+task automatic peak_paused_case();
+  bit ok;
+  bit pause_read_done;
+  logic [31:0] raised;
+  begin_step("thermal peak through a pause");
+  case_prepare("thermal", ok);
+  if (!ok) begin
+    return;
+  end
+  raised = RESULT_SEEN | (case_meta[11] > case_meta[13] ? case_meta[11] : case_meta[13]);
+  check_peak(RESULT_SEEN | 32'd300, "before the run");
+  pause_read_done = 1'b0;
+  case_start();
+  fork
+    begin
+      int pause_edge;
+      wait_status_rise(PAUSED, int'(case_meta[9]), pause_edge);
+      if (pause_edge < 0) begin
+        miss("sts_paused never rises in case thermal");
+      end else begin
+        check_peak(raised, "in the pause");
+      end
+      pause_read_done = 1'b1;
+    end
+  join_none
+  case_wait_end(1'b1);
+  wait (pause_read_done);
+  trace_on = 1'b0;
+  ahb_read_check(register_address(REG_THERM_CODE), RESULT_SEEN | case_meta[13], "THERM_CODE after the run");
+  check_peak(raised, "after the run");
+endtask
+
+// Single results against the peak
+// The codes step across single bits and the top bit, so a comparison that drops a bit
+// replaces or keeps the wrong one.
+int peak_codes [$] = {'h155, 'h0AA, 'h155, 'h154, 'h156, 'h200, 'h1FF, 'h3FF, 'h3FE, 'h3FF};
+
+task automatic peak_results();
+  int peak;
+  begin_step("thermal peak of single results");
+  reset_both();
+  check_peak(32'h0, "after reset");
+  ahb_write(register_address(REG_THERM_INTERVAL), 32'd32);
+  set_thermal(0);
+  ahb_write(register_address(REG_THERM_CTRL), 32'h1);
+  wait_code_value(0, "after the enable");
+  check_peak(RESULT_SEEN, "after a first result of 0");
+  peak = 0;
+  foreach (peak_codes[i]) begin
+    set_thermal(peak_codes[i]);
+    wait_code_value(peak_codes[i], "after a change of the sensor code");
+    if (peak_codes[i] > peak) begin
+      peak = peak_codes[i];
+    end
+    check_peak(RESULT_SEEN | 32'(peak), $sformatf("after a result of 0x%03h", peak_codes[i]));
+  end
+
+  // Writes that leave enable at 1
+  ahb_write(register_address(REG_THERM_CTRL), 32'h3);
+  check_peak(RESULT_SEEN | 32'(peak), "after a write of 3 with enable at 1");
+  ahb_write(register_address(REG_THERM_CTRL), 32'h1);
+  check_peak(RESULT_SEEN | 32'(peak), "after a write of 1 with enable at 1");
+endtask
+
+// Disable keeps the peak, enable clears it
+task automatic peak_disable_enable();
+  begin_step("thermal peak over a disable and an enable");
+  set_thermal('h120);
+  wait_code_value('h120, "before the disable");
+  ahb_write(register_address(REG_THERM_CTRL), 32'h0);
+  check_peak(RESULT_SEEN | 32'h3FF, "after the disable");
+  ahb_read_check(register_address(REG_THERM_CODE), 32'h120, "THERM_CODE after the disable");
+  pat_cycles(100);
+  check_peak(RESULT_SEEN | 32'h3FF, "while disabled");
+
+  // Keep the first result after the enable away from the reads below
+  thermal_sensor_env::conversion_cycles = 400;
+  set_thermal('h050);
+  ahb_write(register_address(REG_THERM_CTRL), 32'h1);
+  check_peak(32'h0, "after the enable");
+  ahb_read_check(register_address(REG_THERM_CODE), 32'h120, "THERM_CODE after the enable");
+  wait_code_value('h050, "after the enable");
+  check_peak(RESULT_SEEN | 32'h050, "after the first result since the enable");
+  thermal_sensor_env::conversion_cycles = 16;
+endtask
+
+// Access THERM_PEAK in the first fab_clk cycle after a reset ends, then 10 cycles later
+task automatic peak_after_reset_end(input bit pat_domain, input bit fab_domain, input logic [31:0] expected,
+                                    input string what);
+  logic [31:0] data;
+  int response;
+  real end_time;
+  bit in_time;
+  wait_reset_end(pat_domain, fab_domain, in_time);
+  end_time = $realtime;
+  if (!in_time || ahb_in_transfer) begin
+    miss($sformatf("%s: the bench cannot reach the bus in the first cycle after the reset ends", what));
+  end else begin
+    ahb_transfer(1'b0, peak_address(), 32'h0, 3'd2, data, response, 1'b1);
+    if (ahb_address_time - end_time > fab_period_ns) begin
+      miss($sformatf("%s: the read of THERM_PEAK is taken %0.1f ns after the reset ends", what,
+                     ahb_address_time - end_time));
+    end
+    if (response != RESP_ERROR) begin
+      miss($sformatf("%s: a read of THERM_PEAK in the first fab_clk cycle after the reset ends is answered %s, expected ERROR",
+                     what, response_name(response)));
+    end
+  end
+  while ($realtime < end_time + 9.0 * fab_period_ns) begin
+    @(posedge fab_clk);
+  end
+  check_peak(expected, $sformatf("10 fab_clk cycles after %s", what));
+endtask
+
+// Each reset alone
+task automatic peak_resets();
+  begin_step("thermal peak over a fabric reset");
+  set_thermal('h2A5);
+  wait_code_value('h2A5, "before the fabric reset");
+  set_thermal('h111);
+  wait_code_value('h111, "before the fabric reset");
+  pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
+  peak_after_reset_end(1'b0, 1'b1, RESULT_SEEN | 32'h2A5, "the fabric reset");
+  ahb_read_check(register_address(REG_THERM_CTRL), 32'h1, "THERM_CTRL after the fabric reset");
+  ahb_read_check(register_address(REG_THERM_CODE), RESULT_SEEN | 32'h111, "THERM_CODE after the fabric reset");
+
+  begin_step("thermal peak over a pattern reset");
+  pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
+  zero_pins_on = 1'b0;
+  peak_after_reset_end(1'b1, 1'b0, 32'h0, "the pattern reset");
+  ahb_read_check(register_address(REG_THERM_CTRL), 32'h0, "THERM_CTRL after the pattern reset");
+  ahb_read_check(register_address(REG_THERM_CODE), 32'h0, "THERM_CODE after the pattern reset");
+endtask
+
+// A write to THERM_PEAK changes no register
+logic [7:0] top_offsets [$] = {8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h28,
+                               8'h30, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44};
+
+task automatic read_top_registers(output logic [31:0] values [$]);
+  logic [31:0] value;
+  values = {};
+  foreach (top_offsets[i]) begin
+    ahb_read(register_address(top_offsets[i]), value);
+    values.push_back(value);
+  end
+  ahb_read(group_address(2, GADDR_PERIOD), value);
+  values.push_back(value);
+endtask
+
+task automatic peak_write_refused();
+  logic [31:0] earlier [$];
+  logic [31:0] later [$];
+  logic [31:0] data [2] = '{32'h5A5B_0C35, 32'hFFFF_FFFF};
+  begin_step("write to THERM_PEAK");
+  ahb_write(register_address(REG_THERM_INTERVAL), 32'd32);
+  set_thermal('h1E7);
+  ahb_write(register_address(REG_THERM_CTRL), 32'h1);
+  wait_code_value('h1E7, "before the write");
+  ahb_write(register_address(REG_THERM_CTRL), 32'h2);
+  ahb_write(register_address(REG_IRQ_ENABLE), 32'h0A);
+  ahb_write(register_address(REG_START_ADDR), 32'h123);
+  ahb_write(register_address(REG_PERIOD), 32'd33);
+  ahb_write(register_address(REG_THERM_ALARM), 32'h2C3);
+  ahb_write(register_address(REG_THERM_RELEASE), 32'h0B4);
+  ahb_write(register_address(REG_THERM_INTERVAL), 32'h0456);
+  clear_status_events();
+  read_top_registers(earlier);
+  foreach (data[i]) begin
+    ahb_write_refused(peak_address(), data[i], "THERM_PEAK");
+    read_top_registers(later);
+    foreach (earlier[r]) begin
+      if (later[r] !== earlier[r]) begin
+        miss($sformatf("register %0d of the list is 0x%08h after a write of 0x%08h to THERM_PEAK, 0x%08h before",
+                       r, later[r], data[i], earlier[r]));
+      end
+    end
+  end
+  check_peak(RESULT_SEEN | 32'h1E7, "after the refused writes");
+  check_equal("status pins after the writes to THERM_PEAK", 64'(status_now), 64'h0);
+  if (status_rise_count[BUSY] != 0) begin
+    miss("a write to THERM_PEAK starts a run");
+  end
+endtask
+
+// Results every THERM_INTERVAL cycles
+// The bench sets the sensor code to the number of the next pat_clk edge at every falling
+// edge, so each result's code tells the edge at which its conversion ended.
+localparam int RESULT_INTERVAL = 45;
+bit edge_codes_on = 1'b0;
+
+task automatic drive_edge_codes();
+  while (edge_codes_on) begin
+    @(negedge pat_clk);
+    thermal_sensor_env::temperature_code = (pat_edge + 1) % 1024;
+  end
+endtask
+
+task automatic peak_result_interval();
+  logic [31:0] value;
+  int codes [$];
+  int polls;
+  int step;
+  begin_step("results every THERM_INTERVAL cycles");
+  ahb_write(register_address(REG_THERM_INTERVAL), 32'(RESULT_INTERVAL));
+  edge_codes_on = 1'b1;
+  fork
+    drive_edge_codes();
+  join_none
+  ahb_write(register_address(REG_THERM_CTRL), 32'h1);
+  polls = 0;
+  while (codes.size() < 8 && polls < 80) begin
+    ahb_read(register_address(REG_THERM_CODE), value);
+    polls++;
+    if (value[16] && (codes.size() == 0 || int'(value[9:0]) != codes[codes.size() - 1])) begin
+      codes.push_back(int'(value[9:0]));
+    end
+  end
+  edge_codes_on = 1'b0;
+  ahb_write(register_address(REG_THERM_CTRL), 32'h0);
+  if (codes.size() < 8) begin
+    miss($sformatf("%0d results in %0d reads of THERM_CODE", codes.size(), polls));
+  end
+  for (int i = 1; i < codes.size(); i++) begin
+    step = (codes[i] - codes[i - 1] + 1024) % 1024;
+    if (step % RESULT_INTERVAL != 0) begin
+      miss($sformatf("results at edges %0d apart, THERM_INTERVAL %0d", step, RESULT_INTERVAL));
+    end
+  end
+endtask
+
+// Slots
+// Slot 0 starts at the fab_clk edge slot_fab_base, and slot_pat_base is the last
+// pat_clk edge before it. A transfer of slot n has its address phase 17n fab_clk
+// cycles later, and a given write or read of it is made at the same pat_clk edge
+// counted from slot_pat_base + 40n.
+int slot_fab_base = -1;
+int slot_pat_base = -1;
+
+function automatic int slot_edge(int slot);
+  return slot_pat_base + SLOT_PAT_CYCLES * slot;
+endfunction
+
+function automatic int next_slot();
+  return (fab_edge + 2 - slot_fab_base + SLOT_FAB_CYCLES - 1) / SLOT_FAB_CYCLES;
+endfunction
+
+task automatic start_slots(output bit ok);
+  ok = 1'b0;
+  if (pat_period_ns != 8.5) begin
+    miss($sformatf("the exact-edge steps need pat_clk at 8.5 ns, not %0.3f ns", pat_period_ns));
+    return;
+  end
+  wait (!ahb_in_transfer);
+  slot_fab_base = fab_edge + 2;
+  while (fab_edge < slot_fab_base) begin
+    @(posedge fab_clk);
+  end
+  slot_pat_base = pat_edge;
+  ok = 1'b1;
+endtask
+
+task automatic slot_transfer(input int slot, input bit write, input logic [19:0] address, input logic [31:0] data_out,
+                             output logic [31:0] data_in, output int response);
+  int target;
+  target = slot_fab_base + SLOT_FAB_CYCLES * slot;
+  while (fab_edge < target - 1) begin
+    @(posedge fab_clk);
+  end
+  ahb_transfer(write, address, data_out, 3'd2, data_in, response);
+  if (ahb_address_edge != target) begin
+    miss($sformatf("a transfer meant for fab_clk edge %0d has its address phase at %0d", target, ahb_address_edge));
+  end
+endtask
+
+// Drive one sensor result for the pat_clk edge given
+task automatic sensor_result_at(input int edge_number, input logic [9:0] code);
+  if (pat_edge >= edge_number - 1) begin
+    miss($sformatf("the sensor result for edge %0d is due too late, at edge %0d", edge_number, pat_edge));
+    return;
+  end
+  while (pat_edge < edge_number - 1) begin
+    @(posedge pat_clk);
+  end
+  @(negedge pat_clk);
+  thermal_sensor_drive::code = code;
+  thermal_sensor_drive::valid = 1'b1;
+  @(negedge pat_clk);
+  thermal_sensor_drive::valid = 1'b0;
+endtask
+
+// The bench drives a result while enabled
+task automatic peak_sensor_drive(output bit ok);
+  logic [31:0] value;
+  int edge_number;
+  begin_step("sensor result driven by the bench");
+  reset_both();
+  thermal_sensor_env::conversion_cycles = LONG_CONVERSION;
+  ahb_write(register_address(REG_THERM_INTERVAL), 32'd32);
+  ahb_write(register_address(REG_THERM_CTRL), 32'h1);
+  edge_number = pat_edge + 12;
+  sensor_result_at(edge_number, 10'h0C3);
+  pat_cycles(2);
+  ahb_read(register_address(REG_THERM_CODE), value);
+  ok = value == (RESULT_SEEN | 32'h0C3);
+  if (!ok) begin
+    miss($sformatf("a sensor result that the bench drives at edge %0d leaves THERM_CODE at 0x%08h: the sensor model does not take the bench's result, so the exact-edge steps cannot run",
+                   edge_number, value));
+    return;
+  end
+  check_peak(RESULT_SEEN | 32'h0C3, "after a result driven by the bench");
+  ahb_write(register_address(REG_THERM_CTRL), 32'h0);
+endtask
+
+// Find where THERM_CODE switches in a sweep
+// taken[i] tells whether the result at slot edge first + i reached THERM_CODE. The
+// switch must happen once, inside the sweep: edge is the last edge before it.
+function automatic int find_switch(bit taken [$], int first, bit taken_before, string what);
+  int edge_number;
+  edge_number = first - 1;
+  foreach (taken[i]) begin
+    if (taken[i] == taken_before) begin
+      edge_number = first + i;
+    end
+  end
+  foreach (taken[i]) begin
+    if (taken[i] != (first + i <= edge_number ? taken_before : !taken_before)) begin
+      miss($sformatf("%s: THERM_CODE takes results at slot edges %0d to %0d in a mixed order", what, first,
+                     first + taken.size() - 1));
+      return first - 1;
+    end
+  end
+  if (edge_number < first || edge_number >= first + taken.size() - 1) begin
+    miss($sformatf("%s: THERM_CODE does not switch between slot edges %0d and %0d", what, first,
+                   first + taken.size() - 1));
+    return first - 1;
+  end
+  return edge_number;
+endfunction
+
+// Results around the enable edge
+// Every try starts disabled with a peak of its own, and the bench drives one result
+// at slot edge k while the enable write of the slot is made. The real sensor is held
+// in a long conversion, so the bench's result is the only one.
+localparam int SWITCH_FIRST = 5;
+localparam int SWITCH_LAST = 14;
+int enable_edge = -1;
+
+task automatic peak_enable_edge();
+  logic [31:0] code_values [$];
+  logic [31:0] peak_values [$];
+  logic [31:0] code_value;
+  logic [31:0] peak_value;
+  bit taken [$];
+  logic [31:0] unused;
+  logic [9:0] first_code;
+  logic [9:0] code;
+  int response;
+  int slot;
+  int edge_number;
+  begin_step("results around the enable edge");
+  for (int k = SWITCH_FIRST; k <= SWITCH_LAST; k++) begin
+    first_code = 10'(10'h080 + 10'(4 * k));
+    code = first_code + 10'h100;
+    ahb_write(register_address(REG_THERM_CTRL), 32'h1);
+    sensor_result_at(pat_edge + 12, first_code);
+    ahb_write(register_address(REG_THERM_CTRL), 32'h0);
+    slot = next_slot();
+    edge_number = slot_edge(slot) + k;
+    fork
+      sensor_result_at(edge_number, code);
+    join_none
+    slot_transfer(slot, 1'b1, register_address(REG_THERM_CTRL), 32'h1, unused, response);
+    if (response != RESP_OKAY) begin
+      miss("enable write answered ERROR");
+    end
+    wait_pat_edge(edge_number + 1);
+    ahb_read(peak_address(), peak_value);
+    ahb_read(register_address(REG_THERM_CODE), code_value);
+    peak_values.push_back(peak_value);
+    code_values.push_back(code_value);
+    taken.push_back(code_values[k - SWITCH_FIRST] == (RESULT_SEEN | 32'(code)));
+    if (!taken[k - SWITCH_FIRST] && code_values[k - SWITCH_FIRST] != 32'(first_code)) begin
+      miss($sformatf("THERM_CODE 0x%08h after a result 0x%03h at slot edge %0d of an enable, neither 0x%03h nor 0x%03h",
+                     code_values[k - SWITCH_FIRST], code, k, first_code, code));
+    end
+    ahb_write(register_address(REG_THERM_CTRL), 32'h0);
+  end
+  enable_edge = find_switch(taken, SWITCH_FIRST, 1'b0, "enable");
+  note($sformatf("the enable write takes effect at slot edge %0d", enable_edge));
+
+  // THERM_PEAK clears at that edge and takes only the results after it
+  for (int k = SWITCH_FIRST; k <= SWITCH_LAST; k++) begin
+    code = 10'(10'h180 + 10'(4 * k));
+    if (peak_values[k - SWITCH_FIRST] !== (k > enable_edge ? RESULT_SEEN | 32'(code) : 32'h0)) begin
+      miss($sformatf("THERM_PEAK 0x%08h after a result 0x%03h %0d edges after the enable edge, expected 0x%08h",
+                     peak_values[k - SWITCH_FIRST], code, k - enable_edge,
+                     k > enable_edge ? RESULT_SEEN | 32'(code) : 32'h0));
+    end
+  end
+endtask
+
+// Results around the disable edge
+// A result at the disable edge is still taken, one after it is not.
+task automatic peak_disable_edge();
+  logic [31:0] code_values [$];
+  logic [31:0] peak_values [$];
+  logic [31:0] code_value;
+  logic [31:0] peak_value;
+  bit taken [$];
+  logic [31:0] unused;
+  logic [9:0] first_code;
+  logic [9:0] code;
+  int response;
+  int slot;
+  int edge_number;
+  int disable_edge;
+  begin_step("results around the disable edge");
+  for (int k = SWITCH_FIRST; k <= SWITCH_LAST; k++) begin
+    first_code = 10'(10'h0A0 + 10'(4 * k));
+    code = first_code + 10'h100;
+    ahb_write(register_address(REG_THERM_CTRL), 32'h1);
+    sensor_result_at(pat_edge + 12, first_code);
+    slot = next_slot();
+    edge_number = slot_edge(slot) + k;
+    fork
+      sensor_result_at(edge_number, code);
+    join_none
+    slot_transfer(slot, 1'b1, register_address(REG_THERM_CTRL), 32'h0, unused, response);
+    if (response != RESP_OKAY) begin
+      miss("disable write answered ERROR");
+    end
+    wait_pat_edge(edge_number + 1);
+    ahb_read(peak_address(), peak_value);
+    ahb_read(register_address(REG_THERM_CODE), code_value);
+    peak_values.push_back(peak_value);
+    code_values.push_back(code_value);
+    taken.push_back(code_values[k - SWITCH_FIRST] == 32'(code));
+    if (!taken[k - SWITCH_FIRST] && code_values[k - SWITCH_FIRST] != 32'(first_code)) begin
+      miss($sformatf("THERM_CODE 0x%08h after a result 0x%03h at slot edge %0d of a disable, neither 0x%03h nor 0x%03h",
+                     code_values[k - SWITCH_FIRST], code, k, first_code, code));
+    end
+  end
+  disable_edge = find_switch(taken, SWITCH_FIRST, 1'b1, "disable");
+  note($sformatf("the disable write takes effect at slot edge %0d, %0d edges before the enable write", disable_edge,
+                 enable_edge - disable_edge));
+
+  // THERM_PEAK takes the result at that edge, and keeps its value after it
+  for (int k = SWITCH_FIRST; k <= SWITCH_LAST; k++) begin
+    first_code = 10'(10'h0A0 + 10'(4 * k));
+    code = first_code + 10'h100;
+    if (peak_values[k - SWITCH_FIRST] !== (RESULT_SEEN | 32'(k <= disable_edge ? code : first_code))) begin
+      miss($sformatf("THERM_PEAK 0x%08h after a result 0x%03h %0d edges after the disable edge, expected 0x%08h",
+                     peak_values[k - SWITCH_FIRST], code, k - disable_edge,
+                     RESULT_SEEN | 32'(k <= disable_edge ? code : first_code)));
+    end
+  end
+
+  // A result while disabled
+  sensor_result_at(pat_edge + 20, 10'h3F0);
+  pat_cycles(2);
+  check_peak(peak_values[SWITCH_LAST - SWITCH_FIRST], "after a result while disabled");
+  ahb_read_check(register_address(REG_THERM_CODE), code_values[SWITCH_LAST - SWITCH_FIRST],
+                 "THERM_CODE after a result while disabled");
+endtask
+
+// Reads at the edge that stores a result
+// A read of THERM_CODE does not see a result at the edge at which it is made, so the
+// switch from seen to not seen marks that edge. A read of THERM_PEAK in the same place
+// of a slot must switch at the same edge, and the next read of either sees the result.
+localparam int READ_FIRST = 5;
+localparam int READ_LAST = 11;
+
+task automatic peak_read_edge();
+  logic [31:0] first_value;
+  logic [31:0] next_value;
+  logic [19:0] address;
+  logic [9:0] code;
+  logic [9:0] previous;
+  int response;
+  int slot;
+  int edge_number;
+  bit seen [2][$];
+  int read_edge;
+  string name;
+  begin_step("reads at the edge that stores a result");
+  ahb_write(register_address(REG_THERM_CTRL), 32'h1);
+  code = 10'h010;
+  sensor_result_at(pat_edge + 12, code);
+  for (int r = 0; r < 2; r++) begin
+    address = r == 0 ? register_address(REG_THERM_CODE) : peak_address();
+    name = r == 0 ? "THERM_CODE" : "THERM_PEAK";
+    for (int k = READ_FIRST; k <= READ_LAST; k++) begin
+      previous = code;
+      code = code + 10'h010;
+      slot = next_slot();
+      edge_number = slot_edge(slot) + k;
+      fork
+        sensor_result_at(edge_number, code);
+      join_none
+      slot_transfer(slot, 1'b0, address, 32'h0, first_value, response);
+      wait_pat_edge(edge_number + 1);
+      ahb_read(address, next_value);
+      seen[r].push_back(first_value == (RESULT_SEEN | 32'(code)));
+      if (response != RESP_OKAY || (first_value != (RESULT_SEEN | 32'(code)) && first_value != (RESULT_SEEN | 32'(previous)))) begin
+        miss($sformatf("read of %s with a result at slot edge %0d gives 0x%08h (%s), neither 0x%03h nor 0x%03h",
+                       name, k, first_value, response_name(response), previous, code));
+      end
+      if (next_value != (RESULT_SEEN | 32'(code))) begin
+        miss($sformatf("the read of %s after a result at slot edge %0d gives 0x%08h, expected 0x%08h", name, k,
+                       next_value, RESULT_SEEN | 32'(code)));
+      end
+    end
+  end
+  read_edge = find_switch(seen[0], READ_FIRST, 1'b1, "reads") + 1;
+  note($sformatf("a read of the slot is made at slot edge %0d", read_edge));
+  foreach (seen[1][i]) begin
+    if (seen[1][i] != (READ_FIRST + i < read_edge)) begin
+      miss($sformatf("a read of THERM_PEAK %s a result %0d edges after the read edge", seen[1][i] ? "sees" : "misses",
+                     READ_FIRST + i - read_edge));
+    end
+  end
+  ahb_write(register_address(REG_THERM_CTRL), 32'h0);
+endtask
+
+task automatic peak_exact_edges();
+  bit ok;
+  peak_sensor_drive(ok);
+  if (!ok) begin
+    return;
+  end
+  start_slots(ok);
+  if (!ok) begin
+    return;
+  end
+  peak_enable_edge();
+  peak_disable_edge();
+  peak_read_edge();
+  thermal_sensor_env::conversion_cycles = 16;
+endtask
+
+task automatic test_thermal_peak();
+  arm_watchdog(1.0e6);
+  peak_paused_case();
+  peak_results();
+  peak_disable_enable();
+  peak_resets();
+  peak_write_refused();
+  peak_result_interval();
+  peak_exact_edges();
+endtask
--- /dev/null
+++ b/tb/thermal_sensor_drive.sv
@@ -0,0 +1,12 @@
+// Sensor result driven by the bench
+
+// While valid is 1 the sensor model shows it on VALID and code on CODE, so a result
+// can meet any pat_clk edge, also one at which the sensor clock is gated off. The bench
+// includes this file, and so can a model list that names it.
+`ifndef THERMAL_SENSOR_DRIVE_SV
+`define THERMAL_SENSOR_DRIVE_SV
+package thermal_sensor_drive;
+  bit valid = 1'b0;
+  logic [9:0] code = '0;
+endpackage
+`endif
--- a/tb/thermal_sensor_model.sv
+++ b/tb/thermal_sensor_model.sv
@@ -56,7 +56,8 @@ module thermal_sensor (
     end
   end
 
-  assign CODE  = code_q;
-  assign VALID = valid_q;
+  // Take a result that the bench drives
+  assign CODE  = thermal_sensor_drive::valid ? thermal_sensor_drive::code : code_q;
+  assign VALID = valid_q | thermal_sensor_drive::valid;
 
 endmodule
