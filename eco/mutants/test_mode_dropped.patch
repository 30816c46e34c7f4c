--- a/rtl/trsv_tile.sv
+++ b/rtl/trsv_tile.sv
@@ -165,7 +165,7 @@
   logic reuse_off;
   logic kept_words_off;
 
-  assign kept_words_off = reuse_off & ~test_mode;
+  assign kept_words_off = reuse_off;
 
   trsv_fetch u_fetch (
     .clk                 (core_clk),
