--- a/rtl/tcr_pilot_arbiter.sv
+++ b/rtl/tcr_pilot_arbiter.sv
@@ -1,10 +1,7 @@
 // Pilot-ring bank arbitration between the word writer and the symbol reader.
 module tcr_pilot_arbiter (
-    // The revised rule keeps a held write in flops here, so the clock and reset are ports already.
-    // verilator lint_off UNUSEDSIGNAL
     input  logic       clk,
     input  logic       rst_n,
-    // verilator lint_on UNUSEDSIGNAL
     input  logic       wr_req,          // one-cycle request, word register stable for two cycles
     input  logic [1:0] wr_bank,
     input  logic       rd_req,          // held until granted, low in the cycle after a grant
@@ -16,14 +13,25 @@
     output logic       inc_ring_stall
 );
 
-    // BASE RULE
-    // The write always proceeds; a read that meets it on one bank waits a cycle.
+    // REVISED RULE
+    // The read always proceeds; a write that meets it on one bank is held for one cycle. The word
+    // register and its bank stay for two cycles, and no read follows a granted read, so the held
+    // write always finds its bank free.
     logic collide;
+    logic write_held;
 
     assign collide = wr_req & rd_req & (wr_bank == rd_bank);
-    assign wr_grant = wr_req;
-    assign rd_grant = rd_req & !collide;
-    assign inc_ring_stall = collide;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            write_held <= 1'b0;
+        else
+            write_held <= collide;
+    end
+
+    assign wr_grant = (wr_req & !collide) | write_held;
+    assign rd_grant = rd_req;
+    assign inc_ring_stall = 1'b0;
 
     // BANK CONTROLS
     always_comb begin
