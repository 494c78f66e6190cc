--- a/tb/pgc_tb.sv
+++ b/tb/pgc_tb.sv
@@ -562,6 +562,7 @@ module pgc_tb;
   `include "pgc_tb_directed.svh"
   `include "pgc_tb_reset.svh"
   `include "pgc_tb_peak.svh"
+  `include "pgc_tb_pause.svh"
 
   // Resets
   // Both pins go low together and stay low past the 80 ns minimum, so a fresh state
@@ -723,6 +724,14 @@ module pgc_tb;
     end
   end
 
+  initial begin : run_pause_resume
+    wait (test_started);
+    if (test_name == "pause_resume") begin
+      test_pause_resume();
+      test_finished = 1'b1;
+    end
+  end
+
   // Main
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -779,6 +788,7 @@ module pgc_tb;
     known_test |= test_name == "reset_fab";
     known_test |= test_name == "reset_min";
     known_test |= test_name == "thermal_peak";
+    known_test |= test_name == "pause_resume";
     if (!known_test) begin
       miss($sformatf("unknown test %s", test_name));
     end else begin
--- /dev/null
+++ b/tb/pgc_tb_pause.svh
@@ -0,0 +1,545 @@
+// Thermal pause and resume checks
+
+localparam int SWEEP_PERIOD = 4;
+localparam int SWEEP_LOOPS = 8000;
+localparam int SWEEP_WRITES = 6;
+localparam int SWEEP_ROTATIONS = 8;
+localparam int SWEEP_ALARM = 200;
+localparam int RESUME_PERIOD = 16;
+localparam int RESUME_VECTORS = 12;
+localparam int LAST_VECTOR_PERIOD = 8;
+
+// Address-edge phases of the sweep's writes, as fractions of the pat_clk period
+real sweep_phases [2] = '{0.3, 0.8};
+
+int marker_judged = 1;
+int paused_judged = 0;
+int sweep_write = 0;
+int sweep_write_edge = 0;
+int sweep_bad_writes = 0;
+int sweep_last_bad = -1;
+
+function automatic int modulo(int value, int base);
+  return ((value % base) + base) % base;
+endfunction
+
+task automatic thermal_setup(input int alarm, input int release_code, input logic [31:0] ctrl);
+  ahb_write(register_address(REG_THERM_INTERVAL), 32'd32);
+  ahb_write(register_address(REG_THERM_ALARM), 32'(alarm));
+  ahb_write(register_address(REG_THERM_RELEASE), 32'(release_code));
+  ahb_write(register_address(REG_THERM_CTRL), ctrl);
+endtask
+
+// Write THERM_CTRL with its address edge at a phase of pat_clk
+// Writes at one phase cross into the pattern domain alike, so each takes effect the
+// same number of cycles after address_edge, the last pat_clk edge before its address edge.
+task automatic therm_ctrl_at_phase(input real phase_ns, input logic [31:0] value, output int address_edge,
+                                   output real address_phase);
+  logic [31:0] unused;
+  int response;
+  int edge_seen;
+  real phase_seen;
+  edge_seen = -1;
+  phase_seen = 0.0;
+  wait_fab_phase(phase_ns);
+  fork
+    ahb_transfer(1'b1, register_address(REG_THERM_CTRL), value, 3'd2, unused, response, 1'b1);
+    begin
+      @(ahb_address_taken);
+      edge_seen = pat_edge;
+      phase_seen = $realtime - pat_rise_time;
+    end
+  join
+  if (response != RESP_OKAY) begin
+    miss($sformatf("write 0x%0h to THERM_CTRL answered %s, expected OKAY", value, response_name(response)));
+  end
+  address_edge = edge_seen;
+  address_phase = phase_seen;
+endtask
+
+// Step until a status pin has the level given
+task automatic wait_pin_level(input int pin, input bit level, input int limit, output int edge_number);
+  int start;
+  start = pat_edge;
+  while (status_now[pin] != level && pat_edge - start <= limit) begin
+    pat_step();
+  end
+  edge_number = status_now[pin] == level ? pat_edge : -1;
+endtask
+
+// Report a write of the sweep that pauses the run
+// Only the first writes are listed, since on a faulty design every write at the bad
+// offset fails alike.
+function automatic void sweep_fault(string message);
+  if (sweep_last_bad != sweep_write) begin
+    sweep_last_bad = sweep_write;
+    sweep_bad_writes++;
+  end
+  if (sweep_bad_writes <= 3) begin
+    miss($sformatf("write %0d of the sweep: %s", sweep_write, message));
+  end
+endfunction
+
+// Judge the vector starts and pauses since the last call
+function automatic void judge_vector_starts(int period);
+  for (int i = marker_judged; i < marker_rises[0].size(); i++) begin
+    if (marker_rises[0][i] - marker_rises[0][i - 1] != period) begin
+      sweep_fault($sformatf("vector start %0d cycles after the previous one at its address edge + %0d, period %0d",
+                            marker_rises[0][i] - marker_rises[0][i - 1],
+                            marker_rises[0][i] - DRIVE_LATENCY - sweep_write_edge, period));
+    end
+  end
+  if (marker_rises[0].size() > marker_judged) begin
+    marker_judged = marker_rises[0].size();
+  end
+endfunction
+
+function automatic void judge_pauses();
+  for (int i = paused_judged; i < paused_rises.size(); i++) begin
+    sweep_fault($sformatf("sts_paused rises at its address edge + %0d", paused_rises[i] - sweep_write_edge));
+  end
+  paused_judged = paused_rises.size();
+endfunction
+
+// Issue edge of the last vector that starts at the pins by the edge given
+function automatic int issue_before(int edge_number);
+  for (int i = marker_rises[0].size() - 1; i >= 0; i--) begin
+    if (marker_rises[0][i] - DRIVE_LATENCY <= edge_number) begin
+      return marker_rises[0][i] - DRIVE_LATENCY;
+    end
+  end
+  return -1;
+endfunction
+
+// One literal in a long loop at period 4, with the alarm set
+task automatic sweep_setup(output int first_issue);
+  reset_both();
+  setup_directed_channels(1'b0);
+  ahb_write(register_address(REG_PERIOD), 32'(SWEEP_PERIOD));
+  write_vector_word(0, loop_word(SWEEP_LOOPS));
+  write_vector_word(1, literal_word(directed_drive(0), 3'd1));
+  write_vector_word(2, end_word());
+  marker_channel = 31;
+  thermal_setup(SWEEP_ALARM, 0, 32'h1);
+  wait_alarm(1'b1, "before the run");
+  start_run(1'b0, first_issue);
+endtask
+
+// Disable writes that set pause_enable, across the vector grid
+// A write of THERM_CTRL = 2 with the alarm set must pause nothing. The writes have
+// their address edges at two fixed phases of pat_clk, and each phase meets the grid at
+// one offset for the whole run, so the run is stopped and resumed at another offset
+// until every offset has had a write at each phase.
+task automatic pause_disable_sweep();
+  bit covered [2][SWEEP_PERIOD];
+  int phase_edge [2];
+  int shift;
+  int first_phase;
+  int phase_index;
+  int first_issue;
+  int rotation;
+  int address_edge;
+  real address_phase;
+  int grid;
+  int offset;
+  int missing;
+  int taken;
+  int target;
+  int resume_delay;
+  int issued_before;
+  int stopped_edge;
+  int resume_issue;
+  string uncovered;
+
+  begin_step("disable writes with pause_enable across the vector grid");
+  sweep_setup(first_issue);
+  if (first_issue < 0) begin
+    return;
+  end
+  foreach (covered[q, r]) begin
+    covered[q][r] = 1'b0;
+  end
+  marker_judged = 1;
+  paused_judged = 0;
+  sweep_write = 0;
+  sweep_bad_writes = 0;
+  sweep_last_bad = -1;
+  first_phase = 0;
+  sweep_write_edge = first_issue;
+  resume_delay = 1;
+  rotation = 0;
+
+  forever begin
+    // Alarm on, then the disable write at one phase
+    for (int w = 0; w < SWEEP_WRITES; w++) begin
+      phase_index = (w + first_phase) % 2;
+      ahb_write(register_address(REG_THERM_CTRL), 32'h1);
+      wait_alarm(1'b1, $sformatf("before write %0d of the sweep", sweep_write + 1));
+      pat_cycles((5 * w + 3 * rotation) % 7);
+      therm_ctrl_at_phase(sweep_phases[phase_index] * pat_period_ns, 32'h2, address_edge, address_phase);
+      sweep_write++;
+      sweep_write_edge = address_edge;
+      grid = issue_before(address_edge);
+      offset = modulo(address_edge - grid, SWEEP_PERIOD);
+      covered[phase_index][offset] = 1'b1;
+      phase_edge[phase_index] = address_edge;
+      pat_cycles(3 * SWEEP_PERIOD);
+      judge_vector_starts(SWEEP_PERIOD);
+      judge_pauses();
+    end
+    rotation++;
+
+    missing = 0;
+    foreach (covered[q, r]) begin
+      missing += covered[q][r] ? 0 : 1;
+    end
+    if (missing == 0 || rotation == SWEEP_ROTATIONS) begin
+      break;
+    end
+
+    // Stop, then resume at another grid offset
+    pulse_pins(1'b0, 1'b1, 1'b0, taken);
+    judge_pauses();
+    wait_pin_level(PAUSED, 1'b1, SWEEP_PERIOD + 40, stopped_edge);
+    if (stopped_edge < 0) begin
+      miss("the run does not reach stopped after a stop in the sweep");
+      return;
+    end
+    judge_vector_starts(SWEEP_PERIOD);
+    paused_judged = paused_rises.size();
+
+    // Aim the next grid at an offset still missing
+    // A phase recurs after a whole number of vector periods at 8.5 ns (40 cycles) and at
+    // 7.5 ns (8 cycles), so an earlier address edge tells the offset on any later grid.
+    // The next rotation starts with the phase aimed at, before any other write can
+    // move the grid.
+    grid = issue_before(pat_edge);
+    shift = -1;
+    foreach (covered[p, r]) begin
+      if (!covered[p][r] && shift < 0) begin
+        shift = modulo(modulo(phase_edge[p] - grid, SWEEP_PERIOD) - r, SWEEP_PERIOD);
+        first_phase = p;
+      end
+    end
+    target = pat_edge + 4;
+    while (modulo(target + resume_delay - grid, SWEEP_PERIOD) != shift) begin
+      target++;
+    end
+    wait_pat_edge(target - 2);
+    issued_before = marker_rises[0].size();
+    pulse_pins(1'b0, 1'b0, 1'b1, taken);
+    while (marker_rises[0].size() == issued_before && pat_edge - taken < 20) begin
+      pat_step();
+    end
+    if (marker_rises[0].size() == issued_before) begin
+      miss("no vector after a resume in the sweep");
+      return;
+    end
+    resume_issue = marker_rises[0][issued_before] - DRIVE_LATENCY;
+    resume_delay = resume_issue - taken;
+    marker_judged = issued_before + 1;
+    note($sformatf("sweep: resumed at edge %0d, grid moved by %0d", resume_issue,
+                   modulo(resume_issue - grid, SWEEP_PERIOD)));
+  end
+
+  // Every offset at each phase must have had a write
+  uncovered = "";
+  foreach (covered[q, r]) begin
+    if (!covered[q][r]) begin
+      uncovered = {uncovered, $sformatf(" %0.2f ns/%0d", sweep_phases[q] * pat_period_ns, r)};
+    end
+  end
+  if (uncovered != "") begin
+    miss($sformatf("the sweep leaves phase/grid offsets without a write:%s", uncovered));
+  end
+  if (sweep_bad_writes > 0) begin
+    miss($sformatf("%0d of %0d disable writes with pause_enable pause the run", sweep_bad_writes, sweep_write));
+  end
+  note($sformatf("sweep: %0d disable writes in %0d grid positions, %0d vector starts", sweep_write, rotation,
+                 marker_rises[0].size()));
+endtask
+
+// A pause ended by a disable and by clearing pause_enable
+// A disable clears the alarm, and so the pause request, at the edge at which the write
+// takes effect, as a clear of pause_enable drops the request. At one address phase both
+// writes must end the pause and issue the next vector at the same edge.
+task automatic pause_end_pair();
+  logic [31:0] kinds [2] = '{32'h2, 32'h1};
+  string kind_names [2] = '{"disable (THERM_CTRL 3 -> 2)", "pause_enable clear (THERM_CTRL 3 -> 1)"};
+  int end_offset [2];
+  int issue_offset [2];
+  real phases [2];
+  int first_issue;
+  int pause_edge;
+  int address_edge;
+  int end_edge;
+  int issue;
+  int waited;
+
+  begin_step("pause end by a disable and by a pause_enable clear");
+  sweep_setup(first_issue);
+  if (first_issue < 0) begin
+    return;
+  end
+  foreach (sweep_phases[q]) begin
+    foreach (kinds[k]) begin
+      // Pause on the alarm
+      ahb_write(register_address(REG_THERM_CTRL), 32'h1);
+      wait_alarm(1'b1, "before a pause");
+      clear_status_events();
+      ahb_write(register_address(REG_THERM_CTRL), 32'h3);
+      wait_status_rise(PAUSED, 60, pause_edge);
+      if (pause_edge < 0) begin
+        miss("the run does not pause with THERM_CTRL = 3 and the alarm set");
+        return;
+      end
+      pat_cycles(4);
+
+      // End it at the phase
+      clear_status_events();
+      therm_ctrl_at_phase(sweep_phases[q] * pat_period_ns, kinds[k], address_edge, phases[k]);
+      wait_status_fall(PAUSED, 60, end_edge);
+      waited = 0;
+      while (marker_rises[0].size() == 0 && waited < 20) begin
+        pat_step();
+        waited++;
+      end
+      if (end_edge < 0 || marker_rises[0].size() == 0) begin
+        miss($sformatf("a %s does not end the pause", kind_names[k]));
+        return;
+      end
+      issue = marker_rises[0][0] - DRIVE_LATENCY;
+      end_offset[k] = end_edge - address_edge;
+      issue_offset[k] = issue - address_edge;
+      if (issue < end_edge || issue > end_edge + 4) begin
+        miss($sformatf("after a %s the next vector is issued %0d cycles after the pause ends, 0 to 4",
+                       kind_names[k], issue - end_edge));
+      end
+    end
+
+    note($sformatf("phase %0.2f ns: %s ends the pause at +%0d and issues at +%0d, %s at +%0d and +%0d",
+                   phases[0], kind_names[0], end_offset[0], issue_offset[0], kind_names[1], end_offset[1],
+                   issue_offset[1]));
+    if (phases[0] > phases[1] + 0.01 || phases[1] > phases[0] + 0.01) begin
+      miss($sformatf("the two writes have their address edges at phases %0.3f and %0.3f ns", phases[0], phases[1]));
+    end
+    if (end_offset[0] != end_offset[1] || issue_offset[0] != issue_offset[1]) begin
+      miss($sformatf("a %s ends the pause at its address edge + %0d and issues at + %0d, a %s at + %0d and + %0d",
+                     kind_names[0], end_offset[0], issue_offset[0], kind_names[1], end_offset[1], issue_offset[1]));
+    end
+  end
+endtask
+
+// Check sts_busy at every edge from the resume until sts_done rises
+bit busy_watch_running = 1'b0;
+int busy_watch_end = -1;
+
+task automatic watch_busy(input int taken, input int limit, input string what);
+  int misses;
+  busy_watch_running = 1'b1;
+  busy_watch_end = -1;
+  misses = 0;
+  wait_pat_edge(taken + 1);
+  while (pat_edge - taken <= limit) begin
+    if (sts_done) begin
+      busy_watch_end = pat_edge;
+      if (sts_busy) begin
+        miss($sformatf("%s: sts_busy is still 1 at R+%0d, where sts_done rises", what, pat_edge - taken));
+      end
+      break;
+    end
+    if (!sts_busy) begin
+      misses++;
+      if (misses == 1) begin
+        miss($sformatf("%s: sts_busy is 0 at edge R+%0d, resume taken at R (sts_paused %b)", what, pat_edge - taken,
+                       sts_paused));
+      end
+    end
+    pat_step();
+  end
+  if (busy_watch_end < 0) begin
+    miss($sformatf("%s: the run does not end within %0d cycles of the resume", what, limit));
+  end else if (misses > 1) begin
+    miss($sformatf("%s: sts_busy is 0 at %0d edges from R+1 until sts_done rises at R+%0d", what, misses,
+                   busy_watch_end - taken));
+  end
+  busy_watch_running = 1'b0;
+endtask
+
+// Read STATUS and check it against the state
+// In run, paused and stopping after a vector or a resume, busy must read 1.
+task automatic check_status_busy(input int expected_state, input bit expected_paused, input string what);
+  logic [31:0] status;
+  bit running;
+  ahb_read(register_address(REG_STATUS), status);
+  if (status[10:8] != 3'(expected_state)) begin
+    miss($sformatf("%s: STATUS.state %0d, expected %0d (STATUS 0x%08h)", what, status[10:8], expected_state, status));
+  end
+  running = status[10:8] == 3'(RUN_ACTIVE) || status[10:8] == 3'(RUN_PAUSED);
+  if (running && (status[0] !== 1'b1 || status[3] !== expected_paused || status[4] !== 1'b0)) begin
+    miss($sformatf("%s: STATUS 0x%08h in state %0d, busy %b paused %b stopped %b, expected 1 %b 0", what, status,
+                   status[10:8], status[0], status[3], status[4], expected_paused));
+  end
+endtask
+
+// Resume in stopped with the alarm set enters paused
+task automatic resume_into_paused();
+  int first_issue;
+  int issued;
+  int taken;
+  int end_edge;
+  int issue;
+  string what;
+
+  begin_step("resume into paused");
+  what = "resume with the alarm set";
+  commands_setup(RESUME_PERIOD, RESUME_VECTORS);
+  expect_counting(0, RESUME_VECTORS);
+  thermal_setup(500, 100, 32'h3);
+  wait_code_value(300, "before the run");
+  start_run(1'b0, first_issue);
+  if (first_issue < 0) begin
+    return;
+  end
+  wait_pat_edge(first_issue + 3 * RESUME_PERIOD + 2);
+  stop_and_wait(first_issue, RESUME_PERIOD, 1'b0, 1'b0, issued);
+
+  // Alarm on while stopped
+  ahb_write(register_address(REG_THERM_ALARM), 32'd300);
+  wait_alarm(1'b1, "alarm while stopped");
+  pat_cycles(10);
+  check_state(RUN_STOPPED, "alarm set while stopped");
+
+  // Resume at edge R
+  clear_status_events();
+  pulse_pins(1'b0, 1'b0, 1'b1, taken);
+  fork
+    watch_busy(taken, 4000, what);
+  join_none
+  wait_pat_edge(taken + 1);
+  if (!sts_paused) begin
+    miss($sformatf("%s: sts_paused is 0 at R+1", what));
+  end
+  pat_cycles(20);
+  check_status_busy(RUN_PAUSED, 1'b1, what);
+  pat_cycles(100);
+  if (marker_rises[0].size() != 0) begin
+    miss($sformatf("%s: a vector is issued in paused", what));
+  end
+  if (status_fall_edge[PAUSED] >= 0) begin
+    miss($sformatf("%s: sts_paused falls at R+%0d with the alarm set", what, status_fall_edge[PAUSED] - taken));
+  end
+  check_status_busy(RUN_PAUSED, 1'b1, $sformatf("%s, 120 cycles later", what));
+
+  // Release the alarm
+  set_thermal(50);
+  wait_status_fall(PAUSED, 400, end_edge);
+  if (end_edge < 0) begin
+    miss($sformatf("%s: the pause does not end after the alarm is released", what));
+    return;
+  end
+  wait_pat_edge(end_edge + 4 + DRIVE_LATENCY);
+  issue = marker_rises[0].size() > 0 ? marker_rises[0][0] - DRIVE_LATENCY : -1;
+  if (issue < end_edge || issue > end_edge + 4) begin
+    miss($sformatf("%s: the next vector is not issued within 4 cycles of the pause end at R+%0d", what,
+                   end_edge - taken));
+  end
+  check_status_busy(RUN_ACTIVE, 1'b0, $sformatf("%s, after the pause", what));
+
+  // Busy through run until done
+  wait (!busy_watch_running);
+  pat_cycles(4);
+  if (directed_expect.size() != 0) begin
+    miss($sformatf("%s: %0d vectors missing", what, directed_expect.size()));
+  end
+  check_state(RUN_DONE, what);
+  ahb_read_check(register_address(REG_VECTOR_COUNT), 32'(RESUME_VECTORS), "VECTOR_COUNT after the resumed run");
+  ahb_write(register_address(REG_THERM_CTRL), 32'h0);
+  directed_on = 1'b0;
+endtask
+
+// Resume in stopped after the last vector: no vector is left, the run goes to done
+task automatic resume_after_last_vector();
+  int first_issue;
+  int taken;
+  int stopped_edge;
+  int last_end;
+  int issued;
+  int read_edge;
+  string what;
+
+  begin_step("resume after the last vector");
+  what = "resume with no vector left";
+  reset_both();
+  setup_directed_channels(1'b0);
+  ahb_write(register_address(REG_PERIOD), 32'(LAST_VECTOR_PERIOD));
+  write_vector_word(0, literal_word(directed_drive(0)));
+  write_vector_word(1, repeat_word(2));
+  write_vector_word(2, end_word());
+  arm_directed(LAST_VECTOR_PERIOD, 1'b0);
+  directed_expect = {};
+  repeat (3) directed_expect.push_back(directed_pattern(0));
+  start_run(1'b0, first_issue);
+  if (first_issue < 0) begin
+    return;
+  end
+
+  // Stop in the 16 cycles after the last period
+  last_end = first_issue + 3 * LAST_VECTOR_PERIOD;
+  wait_pat_edge(last_end + 5 - 2);
+  clear_status_events();
+  pulse_pins(1'b0, 1'b1, 1'b0, taken);
+  wait_status_fall(BUSY, 40, stopped_edge);
+  if (stopped_edge < 0) begin
+    miss($sformatf("%s: sts_busy does not fall after a stop taken at the last period's end + %0d", what,
+                   taken - last_end));
+    return;
+  end
+  if (stopped_edge != last_end + DRAIN_CYCLES || status_rise_edge[PAUSED] != stopped_edge) begin
+    miss($sformatf("%s: sts_busy falls at the last period's end + %0d and sts_paused rises at + %0d, expected + %0d",
+                   what, stopped_edge - last_end, status_rise_edge[PAUSED] - last_end, DRAIN_CYCLES));
+  end
+  pat_cycles(8);
+  check_state(RUN_STOPPED, "stop after the last vector");
+  ahb_read_check(register_address(REG_VECTOR_COUNT), 32'd3, "VECTOR_COUNT when stopped");
+  pat_cycles(20);
+
+  // Resume at edge R, with a STATUS read started beside it
+  // The read is started three cycles before R, so that the pattern domain takes it
+  // inside the 16-cycle drain that follows the resume at both clock periods.
+  clear_status_events();
+  issued = directed_vectors;
+  fork
+    begin
+      pat_step();
+      pulse_pins(1'b0, 1'b0, 1'b1, taken);
+      watch_busy(taken, LAST_VECTOR_PERIOD + 2 * DRAIN_CYCLES + 8, what);
+    end
+    check_status_busy(RUN_ACTIVE, 1'b0, what);
+    begin
+      @(ahb_address_taken);
+      read_edge = pat_edge;
+    end
+  join
+  note($sformatf("resume taken at edge R = %0d, STATUS read with its address edge at R%s%0d, sts_done at R+%0d", taken,
+                 read_edge < taken ? "-" : "+", read_edge < taken ? taken - read_edge : read_edge - taken,
+                 busy_watch_end - taken));
+  if (status_fall_edge[PAUSED] != taken + 1) begin
+    miss($sformatf("%s: sts_paused falls at R+%0d, expected R+1", what, status_fall_edge[PAUSED] - taken));
+  end
+  pat_cycles(4);
+  if (directed_vectors != issued) begin
+    miss($sformatf("%s: %0d vectors start at the pins after the resume", what, directed_vectors - issued));
+  end
+  check_state(RUN_DONE, what);
+  ahb_read_check(register_address(REG_VECTOR_COUNT), 32'd3, "VECTOR_COUNT after the resume");
+  directed_on = 1'b0;
+endtask
+
+task automatic test_pause_resume();
+  arm_watchdog(2.0e6);
+  pause_disable_sweep();
+  pause_end_pair();
+  resume_into_paused();
+  resume_after_last_vector();
+endtask
