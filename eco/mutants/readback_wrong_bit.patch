--- a/rtl/trsv_csr.sv
+++ b/rtl/trsv_csr.sv
@@ -137,7 +137,7 @@
   // The ring passes only mapped addresses here, so MISSES takes the default
   always_comb begin
     case (address)
-      ADDR_CONTROL:  read_data = {29'd0, reuse_off, 1'b0, counters_run};
+      ADDR_CONTROL:  read_data = {29'd0, 1'b0, reuse_off, counters_run};
       ADDR_STATUS:   read_data = {29'd0, status_bits};
       ADDR_WINDOW:   read_data = window_start;
       ADDR_ROWS:     read_data = rows_count;
