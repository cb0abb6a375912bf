--- a/tb/tcr_tb_runs.svh
+++ b/tb/tcr_tb_runs.svh
@@ -249,6 +249,7 @@
         expect_counter(REG_SYMBOLS_OUT, out_count, {what, ": SYMBOLS_OUT"});
         expect_counter(REG_OUTPUT_STALLS, stall_count, {what, ": OUTPUT_STALLS"});
         expect_counter(REG_RING_OVERFLOW, 0, {what, ": RING_OVERFLOW"});
+        expect_counter(REG_RING_STALLS, 0, {what, ": RING_STALLS"});
         expect_counter(REG_SAMPLE_DROPS, 0, {what, ": SAMPLE_DROPS"});
     endtask
 
