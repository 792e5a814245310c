diff -ruN a/rtl/baryte_core.sv b/rtl/baryte_core.sv
--- a/rtl/baryte_core.sv	2026-12-23 22:32:03.264466915 +0000
+++ b/rtl/baryte_core.sv	2026-12-23 22:32:11.878734416 +0000
@@ -180,6 +180,7 @@
   wire         tx_valid;
   wire         tx_ready;
   wire [79:0]  tx_word;
+  wire         tx_frame_end;
 
   // Context and traceback SRAM ports
   wire [4:0]   ctx_rd_enable;
@@ -764,7 +765,8 @@
     .rst_link_n         (rst_link_n),
     .tx_valid           (tx_valid),
     .tx_ready           (tx_ready),
-    .tx_word            (tx_word)
+    .tx_word            (tx_word),
+    .tx_frame_end       (tx_frame_end)
   );
 
   cmd_tx u_cmd_tx (
@@ -773,6 +775,7 @@
     .tx_valid      (tx_valid),
     .tx_ready      (tx_ready),
     .tx_word       (tx_word),
+    .frame_end     (tx_frame_end),
     .cmd_out_frame (cmd_out_frame),
     .cmd_out_data  (cmd_out_data)
   );
diff -ruN a/rtl/cmd_fifo.sv b/rtl/cmd_fifo.sv
--- a/rtl/cmd_fifo.sv	2026-12-23 22:32:03.265240446 +0000
+++ b/rtl/cmd_fifo.sv	2026-12-23 22:32:11.879237519 +0000
@@ -19,7 +19,8 @@
   input  wire        rst_link_n,
   output wire        tx_valid,
   input  wire        tx_ready,
-  output wire [79:0] tx_word
+  output wire [79:0] tx_word,
+  input  wire        tx_frame_end
 );
 
   wire fifo_full;
@@ -32,9 +33,12 @@
   // A command offered now, or words not yet seen taken by the link side
   assign commands_held      = cmd_valid || fifo_pending;
 
+  // An entry stays taken until its command's frame has fallen, so that the core
+  // counts the commands in the output register and on the pins as its own
   gray_fifo #(
-    .WIDTH     (80),
-    .ADDR_BITS (2)
+    .WIDTH         (80),
+    .ADDR_BITS     (2),
+    .LATE_RELEASE  (1)
   ) u_fifo (
     .scan_en       (scan_en),
     .write_clk     (clk),
@@ -47,7 +51,8 @@
     .read_rst_n    (rst_link_n),
     .read_valid    (tx_valid),
     .read_ready    (tx_ready),
-    .read_data     (tx_word)
+    .read_data     (tx_word),
+    .read_release  (tx_frame_end)
   );
 
 endmodule
diff -ruN a/rtl/cmd_tx.sv b/rtl/cmd_tx.sv
--- a/rtl/cmd_tx.sv	2026-12-23 22:32:03.265298034 +0000
+++ b/rtl/cmd_tx.sv	2026-12-23 22:32:11.879040089 +0000
@@ -9,6 +9,7 @@
   input  wire        tx_valid,
   output wire        tx_ready,
   input  wire [79:0] tx_word,
+  output wire        frame_end,
 
   // Command link
   output reg         cmd_out_frame,
@@ -35,6 +36,9 @@
 
   assign tx_ready = idle;
 
+  // The frame falls at the next edge
+  assign frame_end = cmd_out_frame && remaining == 4'd0;
+
   wire [15:0] crc_start = crc_byte(16'hFFFF, tx_word[79:72]);
   wire [15:0] crc_next  = crc_byte(crc, pending[71:64]);
 
diff -ruN a/rtl/gray_fifo.sv b/rtl/gray_fifo.sv
--- a/rtl/gray_fifo.sv	2026-12-23 22:32:03.265459497 +0000
+++ b/rtl/gray_fifo.sv	2026-12-23 22:32:11.879621469 +0000
@@ -3,7 +3,8 @@
 // =============================================================================
 module gray_fifo #(
   parameter int WIDTH      = 32,
-  parameter int ADDR_BITS  = 3
+  parameter int ADDR_BITS  = 3,
+  parameter bit LATE_RELEASE = 1'b0
 ) (
   input  wire             scan_en,
 
@@ -20,7 +21,8 @@
   input  wire             read_rst_n,
   output reg              read_valid,
   input  wire             read_ready,
-  output reg  [WIDTH-1:0] read_data
+  output reg  [WIDTH-1:0] read_data,
+  input  wire             read_release
 );
 
   localparam int PTR_BITS = ADDR_BITS + 1;
@@ -29,6 +31,15 @@
     return value ^ (value >> 1);
   endfunction
 
+  function automatic logic [PTR_BITS-1:0] gray_step(input logic [PTR_BITS-1:0] gray);
+    logic [PTR_BITS-1:0] value;
+    value[PTR_BITS-1] = gray[PTR_BITS-1];
+    for (int i = PTR_BITS - 2; i >= 0; i--) begin
+      value[i] = value[i+1] ^ gray[i];
+    end
+    return to_gray(value + 1'b1);
+  endfunction
+
   wire [WIDTH-1:0]    entries [2**ADDR_BITS];
   reg  [PTR_BITS-1:0] write_bin;
   reg  [PTR_BITS-1:0] write_gray;
@@ -100,9 +111,14 @@
     );
   end
 
-  wire                fifo_empty = read_gray == write_gray_synced;
+  // With LATE_RELEASE, read_bin is the load pointer, which addresses the entry
+  // and decides emptiness here, and read_gray the release pointer, which steps
+  // on read_release and alone crosses to the write side
+  wire [PTR_BITS-1:0] load_gray  = LATE_RELEASE ? to_gray(read_bin) : read_gray;
+  wire                fifo_empty = load_gray == write_gray_synced;
   wire                read_load  = !fifo_empty && (!read_valid || read_ready);
   wire [PTR_BITS-1:0] read_next  = read_bin + 1'b1;
+  wire                read_step  = LATE_RELEASE ? read_release : read_load;
 
   always_ff @(posedge read_clk or negedge read_rst_n) begin
     if (!read_rst_n) begin
@@ -111,8 +127,10 @@
       read_valid <= 1'b0;
     end else begin
       if (read_load) begin
-        read_bin  <= read_next;
-        read_gray <= to_gray(read_next);
+        read_bin <= read_next;
+      end
+      if (read_step) begin
+        read_gray <= LATE_RELEASE ? gray_step(read_gray) : to_gray(read_next);
       end
       if (read_load) begin
         read_valid <= 1'b1;
diff -ruN a/rtl/link_fifo.sv b/rtl/link_fifo.sv
--- a/rtl/link_fifo.sv	2026-12-23 22:32:03.266502642 +0000
+++ b/rtl/link_fifo.sv	2026-12-23 22:32:11.879415142 +0000
@@ -34,7 +34,8 @@
     .read_rst_n  (rst_link_core_n),
     .read_valid  (record_valid),
     .read_ready  (record_ready),
-    .read_data   (record_data)
+    .read_data   (record_data),
+    .read_release (1'b0)
   );
 
   // Records arrive at most every four link cycles and are read at once
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-23 22:32:03.266956243 +0000
+++ b/rtl/reg_file.sv	2026-12-23 22:32:11.878249907 +0000
@@ -58,7 +58,7 @@
 
   // Chip and base layer revision in ID bits 31:8, metal revision in bits 7:4
   localparam logic [23:0] BASE_ID        = 24'h425403;
-  localparam logic [3:0]  METAL_REVISION = 4'd0;
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
   localparam logic [31:0] ID_VALUE       = {BASE_ID, METAL_REVISION, 4'(SURVIVORS)};
 
   // Gain reset values, K1 K2 K3 for classes 0 to 3
