--- a/rtl/bank/rtb_bank_arb.sv
+++ b/rtl/bank/rtb_bank_arb.sv
@@ -12,18 +12,35 @@
 
   logic read_pending;
   logic ready_q;
+  logic [1:0] arrival_q; // reads that arrived one and two cycles ago
+  logic read_aging;
 
   // GRANT
   assign read_pending = read_arriving | (read_count != 3'd0);
   assign grant_write = write_pending;
   assign grant_read = read_pending & ~write_pending;
 
+  // READ AGES
+  // Reads are granted in order of arrival, so the read that arrived two cycles ago is still queued after this
+  // cycle when the queue holds more reads than the one that arrived since and the one granted now.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      arrival_q <= 2'b00;
+    end else begin
+      arrival_q <= {arrival_q[0], read_arriving};
+    end
+  end
+
+  assign read_aging = arrival_q[1] & (read_count > 3'(arrival_q[0]) + 3'(grant_read));
+
   // WRITE READY
+  // The register drops for one cycle as each queued read reaches age 3. With the write lead of 5 cycles, no write
+  // reaches the SRAM pins in the cycle in which that read reaches age 8, so the read is on the pins by then.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ready_q <= 1'b0;
     end else begin
-      ready_q <= 1'b1;
+      ready_q <= ~read_aging;
     end
   end
 
