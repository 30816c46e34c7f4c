--- a/rtl/trsv_fetch.sv
+++ b/rtl/trsv_fetch.sv
@@ -100,7 +100,7 @@
     trsv_operand_buffer u_buffer (
       .clk                 (clk),
       .rst_n               (rst_n),
-      .reuse_off           (reuse_off),
+      .reuse_off           (reuse_off & (k != 3)),
       .in_valid            (stage_valid[k]),
       .in_entry            (stage_entry[k]),
       .in_take             (stage_take[k]),
