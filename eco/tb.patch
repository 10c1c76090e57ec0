--- a/tb/bank/rtb_bank_tb.sv
+++ b/tb/bank/rtb_bank_tb.sv
@@ -63,6 +63,8 @@
   localparam int READS_PER_BANK = 4;
   localparam int PULL_TO_RESPONSE = 2;
   localparam int READY_RISE_LIMIT = 1;   // cycles after the bank's reset in which wr_ready may still be low
+  localparam int READY_DROP_AGE = 3;     // age of a queued read in the cycle in which wr_ready drops for it
+  localparam int WAIT_LIMIT = 9;         // longest wait of a read from its arrival to its grant
   localparam int ERROR_LIMIT = 500;
   localparam int PRINT_LIMIT = 3;       // messages printed for each class of failure
   localparam int FAULT_ROWS = 152;      // rows with stored-bit faults in the ECC test
@@ -305,6 +307,7 @@
   task automatic observe();
     bit write_at_port;
     bit in_reset;
+    bit read_aging;
     response_t granted;
     read_t head;
 
@@ -317,14 +320,11 @@
       $display("rs %b corr %b err %b data %h", rs_valid, rs_corr, rs_err, rs_data[63:0]);
     end
 
-    // Ready is gated by reset in the same cycle, and is high otherwise in the base revision.
+    // Ready is gated by reset in the same cycle; outside reset it is checked once this cycle's reads are known.
     if (checking) begin
       if (in_reset && wr_ready !== 1'b0) begin
         fail("wr_ready high during reset");
       end
-      if (!in_reset && cycle >= reset_end + READY_RISE_LIMIT && wr_ready !== 1'b1) begin
-        fail("wr_ready low outside reset (base revision)");
-      end
     end
     if (in_reset) begin
       first_ready_found = 1'b0;
@@ -353,6 +353,10 @@
           if (last_grant_wait > max_wait) begin
             max_wait = last_grant_wait;
           end
+          if (last_grant_wait > WAIT_LIMIT) begin
+            fail($sformatf("read %0d granted after a wait of %0d cycles, more than %0d", head.id, last_grant_wait,
+                           WAIT_LIMIT), "read waited too long");
+          end
           granted.id = head.id;
           granted.row = head.row;
           granted.data = model_data[head.row];
@@ -371,6 +375,21 @@
       end
     end
 
+    // ECO revision: outside reset, wr_ready is low exactly in the cycles in which a read that has not been granted
+    // reaches age 3. The reads left in the list are those not granted before this cycle.
+    if (checking && !in_reset && cycle >= reset_end + READY_RISE_LIMIT) begin
+      read_aging = 1'b0;
+      foreach (reads_waiting[i]) begin
+        if (reads_waiting[i].arrival + READY_DROP_AGE == cycle) begin
+          read_aging = 1'b1;
+        end
+      end
+      if (wr_ready !== !read_aging) begin
+        fail($sformatf("wr_ready %b, expected %b (ECO revision: low as a queued read reaches age %0d)", wr_ready,
+                       !read_aging, READY_DROP_AGE), "wr_ready differs from the ECO revision's rule");
+      end
+    end
+
     // Response of a pull two cycles ago
     if (checking) begin
       if (responses_pulled.size() > 0 && responses_pulled[0].due == cycle) begin
@@ -852,9 +871,8 @@
     drain();
   endtask
 
-  // Starvation: writes to this bank in every cycle while four reads wait. In the base revision fresh writes always
-  // win, so these reads wait for the whole burst. The figure is printed for comparison with the revision that bounds
-  // the wait at nine cycles; it is expected to exceed 9 here and is not a failure.
+  // Starvation: writes to this bank in every cycle while four reads wait. In the ECO revision wr_ready drops as each
+  // queued read reaches age 3, so no read may wait more than nine cycles; a longer wait fails at its grant.
   task automatic test_starve();
     fill_rows(0, 256);
     drain();
@@ -874,8 +892,6 @@
     read_percent = 100;
     wait_cycles(400);
     drain();
-    $display("note: fresh writes always win the bank port in the base revision, so this wait is expected to ",
-             "exceed 9 cycles and is not a failure");
     $display("FIGURE max_replay_wait %0d", max_wait);
   endtask
 
