--- a/rtl/pgc_pkg.sv
+++ b/rtl/pgc_pkg.sv
@@ -127,6 +127,7 @@
   localparam logic [7:0] REG_THERM_RELEASE = 8'h38;
   localparam logic [7:0] REG_THERM_CODE = 8'h3C;
   localparam logic [7:0] REG_THERM_INTERVAL = 8'h40;
+  localparam logic [7:0] REG_THERM_PEAK = 8'h44;
 
   localparam logic [31:0] ID_VALUE = 32'h5047_4301;
   localparam int THERM_INTERVAL_MIN = 32;
--- a/rtl/pgc_reg_hub.sv
+++ b/rtl/pgc_reg_hub.sv
@@ -116,7 +116,7 @@
   assign group_addr = command_addr[14:2];
 
   assign in_regs = command_addr[19:8] == ADDR_REGS[19:8];
-  assign in_therm = in_regs && command_addr[7:0] >= REG_THERM_CTRL && command_addr[7:0] <= REG_THERM_INTERVAL;
+  assign in_therm = in_regs && command_addr[7:0] >= REG_THERM_CTRL && command_addr[7:0] <= REG_THERM_PEAK;
   assign in_memory = command_addr[19:14] == ADDR_VECTOR_MEMORY[19:14];
   assign in_log = command_addr[19:12] == ADDR_FAIL_LOG[19:12];
   assign in_group = command_addr[19:17] == ADDR_GROUP0[19:17];
--- a/rtl/pgc_thermal_ctrl.sv
+++ b/rtl/pgc_thermal_ctrl.sv
@@ -35,6 +35,7 @@
   logic        select_release;
   logic        select_code;
   logic        select_interval;
+  logic        select_peak;
   logic        write_refused;
   logic        config_write;
   logic        config_clock_enable;
@@ -66,14 +67,20 @@
   logic        alarm_q;
   logic        pause_q;
 
+  logic        result_taken;
+  logic        peak_clear;
+  logic [9:0]  peak_q;
+  logic        peak_arrived_q;
+
   // Decode the offset
-  // The hub sends only the five THERM_* offsets, so THERM_CTRL is the last choice.
+  // The hub sends only the six THERM_* offsets, so THERM_CTRL is the last choice.
   assign select_alarm = therm_addr == REG_THERM_ALARM;
   assign select_release = therm_addr == REG_THERM_RELEASE;
   assign select_code = therm_addr == REG_THERM_CODE;
   assign select_interval = therm_addr == REG_THERM_INTERVAL;
+  assign select_peak = therm_addr == REG_THERM_PEAK;
 
-  assign write_refused = select_code || (select_interval && therm_wdata[15:0] < 16'(THERM_INTERVAL_MIN));
+  assign write_refused = select_code || select_peak || (select_interval && therm_wdata[15:0] < 16'(THERM_INTERVAL_MIN));
   assign config_write = therm_req && therm_write && !write_refused;
 
   always_comb begin
@@ -85,6 +92,8 @@
       read_value = {14'd0, alarm_q, arrived_q, 6'd0, code_q};
     end else if (select_interval) begin
       read_value = {16'd0, interval_q};
+    end else if (select_peak) begin
+      read_value = {15'd0, peak_arrived_q, 6'd0, peak_q};
     end else begin
       read_value = {30'd0, pause_enable_q, ctrl_enable_q};
     end
@@ -202,7 +211,7 @@
       if (!ctrl_enable_q) begin
         arrived_q <= 1'b0;
         alarm_q <= 1'b0;
-      end else if (valid_capture_q && sensor_live_q) begin
+      end else if (result_taken) begin
         code_q <= code_capture_q;
         arrived_q <= 1'b1;
         if (code_capture_q >= alarm_threshold_q) begin
@@ -215,6 +224,28 @@
     end
   end
 
+  // Track the highest result since the enable
+  // The enable write clears the peak at the edge that sets ctrl_enable_q, and no result
+  // is taken at that edge, since ctrl_enable_q is still 0 there.
+  assign result_taken = ctrl_enable_q && valid_capture_q && sensor_live_q;
+  assign peak_clear = config_write && !(select_alarm || select_release || select_interval)
+                      && therm_wdata[0] && !ctrl_enable_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      peak_q <= '0;
+      peak_arrived_q <= 1'b0;
+    end else if (peak_clear) begin
+      peak_q <= '0;
+      peak_arrived_q <= 1'b0;
+    end else if (result_taken) begin
+      peak_arrived_q <= 1'b1;
+      if (code_capture_q >= peak_q) begin
+        peak_q <= code_capture_q;
+      end
+    end
+  end
+
   assign therm_ack = ack_q;
   assign therm_error = error_q;
   assign therm_rdata = rdata_q;
