# ============================================================================
# reuse_off.patch : CONTROL bit 2 turns the kept words off
# ============================================================================

diff --git a/rtl/trsv_csr.sv b/rtl/trsv_csr.sv
index 28d88a4..28bd2be 100644
--- a/rtl/trsv_csr.sv
+++ b/rtl/trsv_csr.sv
@@ -24,7 +24,10 @@ module trsv_csr (
   input  logic        err_column,
   input  logic        err_miss_echo,
   input  logic        err_miss_stray,
-  input  logic [31:0] window_start
+  input  logic [31:0] window_start,
+
+  // Kept words off, for revision 1.3
+  output logic        reuse_off
 );
 
   localparam logic [7:0] ADDR_CONTROL  = 8'h10;
@@ -60,6 +63,14 @@ module trsv_csr (
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      reuse_off <= 1'b0;
+    end else if (write_control) begin
+      reuse_off <= write_data[2];
+    end
+  end
+
   // A new error in the cycle of a clear stays set
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -126,7 +137,7 @@ module trsv_csr (
   // The ring passes only mapped addresses here, so MISSES takes the default
   always_comb begin
     case (address)
-      ADDR_CONTROL:  read_data = {31'd0, counters_run};
+      ADDR_CONTROL:  read_data = {29'd0, reuse_off, 1'b0, counters_run};
       ADDR_STATUS:   read_data = {29'd0, status_bits};
       ADDR_WINDOW:   read_data = window_start;
       ADDR_ROWS:     read_data = rows_count;
diff --git a/rtl/trsv_fetch.sv b/rtl/trsv_fetch.sv
index 18a7128..51878e0 100644
--- a/rtl/trsv_fetch.sv
+++ b/rtl/trsv_fetch.sv
@@ -8,6 +8,9 @@ module trsv_fetch
   input  logic        clk,
   input  logic        rst_n,
 
+  // Kept words invalid to every reader
+  input  logic        reuse_off,
+
   // Lane writes from the ingress
   input  logic        lane_write_valid,
   input  lane_entry_t lane_write_entry [4],
@@ -97,6 +100,7 @@ module trsv_fetch
     trsv_operand_buffer u_buffer (
       .clk                 (clk),
       .rst_n               (rst_n),
+      .reuse_off           (reuse_off),
       .in_valid            (stage_valid[k]),
       .in_entry            (stage_entry[k]),
       .in_take             (stage_take[k]),
diff --git a/rtl/trsv_operand_buffer.sv b/rtl/trsv_operand_buffer.sv
index fc91d05..cf79f7b 100644
--- a/rtl/trsv_operand_buffer.sv
+++ b/rtl/trsv_operand_buffer.sv
@@ -8,6 +8,9 @@ module trsv_operand_buffer
   input  logic        clk,
   input  logic        rst_n,
 
+  // Kept words invalid to every reader
+  input  logic        reuse_off,
+
   // Lane FIFO. The spare bits of an entry are always zero and not stored.
   input  logic        in_valid,
   /* verilator lint_off UNUSEDSIGNAL */
@@ -211,6 +214,16 @@ module trsv_operand_buffer
   logic [1:0]           fill;
   logic [KEPT_BITS-1:0] fill_place [2];
   logic [63:0]      fill_word  [2];
+  logic [KEPT-1:0]  kept_live;
+
+  // While reuse_off is high no reader sees a kept word as valid. The places
+  // still fill and follow the result bus, so they are coherent again when
+  // the bit falls, and one word may then be kept in two places.
+  always_comb begin
+    for (int k = 0; k < KEPT; k++) begin
+      kept_live[k] = kept_valid[k] & !reuse_off;
+    end
+  end
 
   function automatic logic [63:0] written(input logic [63:0] word,
                                           input logic [9:0]  tag,
@@ -233,7 +246,7 @@ module trsv_operand_buffer
     for (int j = 0; j < 2; j++) begin
       return_kept[j] = 1'b0;
       for (int k = 0; k < KEPT; k++) begin
-        return_kept[j] = return_kept[j] | (kept_valid[k] & (kept_tag[k] == return_tag[1][j]));
+        return_kept[j] = return_kept[j] | (kept_live[k] & (kept_tag[k] == return_tag[1][j]));
       end
       fill[j]      = return_valid[1][j] & !return_kept[j];
       fill_word[j] = written(written(return_word[j], return_tag[1][j], result_last),
@@ -346,7 +359,7 @@ module trsv_operand_buffer
   always_comb begin
     in_reuse_value = 32'd0;
     for (int k = 0; k < KEPT; k++) begin
-      in_kept_hit[k] = kept_valid[k] & (kept_tag[k] == in_entry.ref_index[10:1]);
+      in_kept_hit[k] = kept_live[k] & (kept_tag[k] == in_entry.ref_index[10:1]);
       in_reuse_value = in_reuse_value
                      | ({32{in_kept_hit[k]}} & half_of(kept_word[k], in_entry.ref_index[0]));
     end
diff --git a/rtl/trsv_tile.sv b/rtl/trsv_tile.sv
index 3a72af5..0564ed6 100644
--- a/rtl/trsv_tile.sv
+++ b/rtl/trsv_tile.sv
@@ -160,9 +160,17 @@ module trsv_tile
   logic         err_miss_echo;
   logic         err_miss_stray;
 
+  // Scan capture must see the kept-word logic live, whatever shift left in
+  // the reuse_off flop, which is not on a chain.
+  logic reuse_off;
+  logic kept_words_off;
+
+  assign kept_words_off = reuse_off & ~test_mode;
+
   trsv_fetch u_fetch (
     .clk                 (core_clk),
     .rst_n               (core_reset_n),
+    .reuse_off           (kept_words_off),
     .lane_write_valid    (lane_write_valid),
     .lane_write_entry    (lane_write_entry),
     .lane_ready          (lane_ready),
@@ -579,7 +587,8 @@ module trsv_tile
     .err_column      (err_column),
     .err_miss_echo   (err_miss_echo),
     .err_miss_stray  (err_miss_stray),
-    .window_start    (window_start)
+    .window_start    (window_start),
+    .reuse_off       (reuse_off)
   );
 
 endmodule
