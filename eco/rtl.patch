diff -ruN a/rtl/chem.sv b/rtl/chem.sv
--- a/rtl/chem.sv
+++ b/rtl/chem.sv
@@ -740,15 +740,18 @@
     .rd_count  (out_count)
   );
 
+  logic [7:0] tx_underflow_gray;
+
   cnv_transmit u_cnv_transmit (
-    .clk          (cnv_clk),
-    .rst_n        (cnv_transmit_rst_n),
-    .fifo_rd_en   (out_rd_en),
-    .fifo_rd_data (out_rd_data),
-    .fifo_count   (out_count),
-    .tx_iq        (cnv_tx_iq),
-    .tx_probe     (cnv_tx_probe),
-    .tx_valid     (cnv_tx_valid)
+    .clk            (cnv_clk),
+    .rst_n          (cnv_transmit_rst_n),
+    .fifo_rd_en     (out_rd_en),
+    .fifo_rd_data   (out_rd_data),
+    .fifo_count     (out_count),
+    .tx_iq          (cnv_tx_iq),
+    .tx_probe       (cnv_tx_probe),
+    .tx_valid       (cnv_tx_valid),
+    .underflow_gray (tx_underflow_gray)
   );
 
   // ---------------------------------------------------------------------------
@@ -862,6 +865,7 @@
     .out_drop              (out_drop),
     .in_drop_gray          (in_drop_gray),
     .in_tag_error_gray     (in_tag_error_gray),
+    .tx_underflow_gray     (tx_underflow_gray),
     .swap_req              (swap_req),
     .swap_bank             (swap_bank),
     .active_bank           (active_bank),
diff -ruN a/rtl/cnv_transmit.sv b/rtl/cnv_transmit.sv
--- a/rtl/cnv_transmit.sv
+++ b/rtl/cnv_transmit.sv
@@ -11,7 +11,8 @@
   input  logic [4:0]  fifo_count,
   output logic [31:0] tx_iq,
   output logic        tx_probe,
-  output logic        tx_valid
+  output logic        tx_valid,
+  output logic [7:0]  underflow_gray
 );
 
   // ---------------------------------------------------------------------------
@@ -67,6 +68,30 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Underflow count in Gray code
+  // ---------------------------------------------------------------------------
+
+  // One count for each run that ends: a failed check while running, or a
+  // refused pop, which can only fall in positions 2 and 3
+  logic       run_end;
+  logic [7:0] underflow_count;
+  logic [7:0] underflow_count_next;
+
+  assign run_end = running && ((position == 2'd1) ? !pair_due : pop_refused);
+
+  assign underflow_count_next = underflow_count + 8'(run_end);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      underflow_count <= 8'd0;
+      underflow_gray  <= 8'd0;
+    end else begin
+      underflow_count <= underflow_count_next;
+      underflow_gray  <= underflow_count_next ^ (underflow_count_next >> 1);
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Outputs
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -26,6 +26,7 @@
   input  logic         out_drop,
   input  logic [7:0]   in_drop_gray,
   input  logic [7:0]   in_tag_error_gray,
+  input  logic [7:0]   tx_underflow_gray,
 
   output logic         swap_req,
   output logic [1:0]   swap_bank,
@@ -74,6 +75,8 @@
   logic [7:0] in_tag_error_sync;
   logic [7:0] in_drop_count;
   logic [7:0] in_tag_error_count;
+  logic [7:0] tx_underflow_sync;
+  logic [7:0] tx_underflow_count;
 
   synchronizer #(
     .WIDTH (8)
@@ -93,15 +96,26 @@
     .q     (in_tag_error_sync)
   );
 
+  synchronizer #(
+    .WIDTH (8)
+  ) u_underflow_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (tx_underflow_gray),
+    .q     (tx_underflow_sync)
+  );
+
   // Gray to binary
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_drop_count      <= '0;
       in_tag_error_count <= '0;
+      tx_underflow_count <= '0;
     end else begin
       for (int i = 0; i < 8; i++) begin
         in_drop_count[i]      <= ^(in_drop_sync >> i);
         in_tag_error_count[i] <= ^(in_tag_error_sync >> i);
+        tx_underflow_count[i] <= ^(tx_underflow_sync >> i);
       end
     end
   end
@@ -228,7 +242,7 @@
         read_data = {abort_count, window_count};
       end
       ADDRESS_DROPS: begin
-        read_data = {8'd0, out_drop_count, in_tag_error_count, in_drop_count};
+        read_data = {tx_underflow_count, out_drop_count, in_tag_error_count, in_drop_count};
       end
       default: begin
         read_known = coef_address;
