--- a/rtl/pgc_run_ctrl.sv
+++ b/rtl/pgc_run_ctrl.sv
@@ -500,8 +500,11 @@
   end
 
   // status pins, loaded at the edge at which their condition changes
-  assign next_busy = issue || (sts_busy_q && (state_next == RUN_ACTIVE || state_next == RUN_PAUSED
-                                              || state_next == RUN_STOPPING));
+  // Busy rises with the run's first vector and with a resume taken in stopped, which enters
+  // run or paused whether or not it issues a vector.
+  assign next_busy = issue || (state_q == RUN_STOPPED && take_resume)
+                     || (sts_busy_q && (state_next == RUN_ACTIVE || state_next == RUN_PAUSED
+                                        || state_next == RUN_STOPPING));
   assign fail_next = !new_run && (sts_fail_q || fail_record);
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/pgc_thermal_ctrl.sv
+++ b/rtl/pgc_thermal_ctrl.sv
@@ -220,7 +220,10 @@
           alarm_q <= 1'b0;
         end
       end
-      pause_q <= alarm_q && pause_enable_q;
+      // The request is the alarm of an enabled controller: a write that disables the
+      // controller drops it at the next edge, as a write that clears pause_enable does,
+      // though the alarm itself clears one edge later.
+      pause_q <= alarm_q && pause_enable_q && ctrl_enable_q;
     end
   end
 
