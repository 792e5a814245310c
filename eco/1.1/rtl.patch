diff -ruN a/rtl/baryte_core.sv b/rtl/baryte_core.sv
--- a/rtl/baryte_core.sv
+++ b/rtl/baryte_core.sv
@@ -90,6 +90,7 @@
   wire         ev_epoch_gap;
   wire         ev_frame_good;
   wire         ev_command_dropped;
+  wire         commands_held;
   wire         engine_idle;
   wire         spi_write_toggle;
   wire [6:0]   spi_write_addr;
@@ -753,6 +754,7 @@
     .cmd_ready          (cmd_ready),
     .cmd_word           (cmd_word),
     .ev_command_dropped (ev_command_dropped),
+    .commands_held      (commands_held),
     .link_clk           (link_clk),
     .rst_link_n         (rst_link_n),
     .tx_valid           (tx_valid),
@@ -812,6 +814,7 @@
     .ev_epoch_gap       (ev_epoch_gap),
     .ev_frame_good      (ev_frame_good),
     .ev_command_dropped (ev_command_dropped),
+    .commands_held      (commands_held),
     .engine_idle        (engine_idle),
     .queue_empty        (queue_empty),
     .mbist_start        (mbist_start),
diff -ruN a/rtl/cmd_fifo.sv b/rtl/cmd_fifo.sv
--- a/rtl/cmd_fifo.sv
+++ b/rtl/cmd_fifo.sv
@@ -10,6 +10,7 @@
   output wire        cmd_ready,
   input  wire [79:0] cmd_word,
   output wire        ev_command_dropped,
+  output wire        commands_held,
 
   // Read side, link clock
   input  wire        link_clk,
@@ -20,25 +21,30 @@
 );
 
   wire fifo_full;
+  wire fifo_pending;
 
   // While the link is in reset every word is taken and dropped
   assign cmd_ready          = link_reset || !fifo_full;
   assign ev_command_dropped = cmd_valid && link_reset;
 
+  // A command offered now, or words not yet seen taken by the link side
+  assign commands_held      = cmd_valid || fifo_pending;
+
   gray_fifo #(
     .WIDTH     (80),
     .ADDR_BITS (2)
   ) u_fifo (
-    .write_clk   (clk),
-    .write_rst_n (rst_link_core_n),
-    .write_valid (cmd_valid && !link_reset),
-    .write_full  (fifo_full),
-    .write_data  (cmd_word),
-    .read_clk    (link_clk),
-    .read_rst_n  (rst_link_n),
-    .read_valid  (tx_valid),
-    .read_ready  (tx_ready),
-    .read_data   (tx_word)
+    .write_clk     (clk),
+    .write_rst_n   (rst_link_core_n),
+    .write_valid   (cmd_valid && !link_reset),
+    .write_full    (fifo_full),
+    .write_pending (fifo_pending),
+    .write_data    (cmd_word),
+    .read_clk      (link_clk),
+    .read_rst_n    (rst_link_n),
+    .read_valid    (tx_valid),
+    .read_ready    (tx_ready),
+    .read_data     (tx_word)
   );
 
 endmodule
diff -ruN a/rtl/gray_fifo.sv b/rtl/gray_fifo.sv
--- a/rtl/gray_fifo.sv
+++ b/rtl/gray_fifo.sv
@@ -10,6 +10,7 @@
   input  wire             write_rst_n,
   input  wire             write_valid,
   output wire             write_full,
+  output wire             write_pending,
   input  wire [WIDTH-1:0] write_data,
 
   // Read side
@@ -43,6 +44,9 @@
 
   assign write_full = write_gray == {~read_gray_synced[PTR_BITS-1 -: 2], read_gray_synced[PTR_BITS-3:0]};
 
+  // Words that the read side has not yet been seen to take
+  assign write_pending = write_gray != read_gray_synced;
+
   always_ff @(posedge write_clk or negedge write_rst_n) begin
     if (!write_rst_n) begin
       write_bin  <= '0;
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -34,6 +34,7 @@
   input  wire         ev_epoch_gap,
   input  wire         ev_frame_good,
   input  wire         ev_command_dropped,
+  input  wire         commands_held,
   input  wire         engine_idle,
   input  wire         queue_empty,
 
@@ -54,7 +55,9 @@
   localparam logic [6:0] ADDR_CLASS_LO     = 7'h08;
   localparam logic [6:0] ADDR_CLASS_HI     = 7'h09;
 
-  localparam logic [31:0] ID_VALUE = 32'h4254_0100 | 32'(SURVIVORS);
+  // Metal revision in ID bits 7:4, 1 from the first metal-only ECO
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE       = {24'h425401, METAL_REVISION, 4'(SURVIVORS)};
 
   // Gain reset values, K1 K2 K3 for classes 0 to 3
   localparam logic [15:0] GAIN_RESET [12] = '{
@@ -233,7 +236,11 @@
   reg  [15:0] good_frames;
   reg  [15:0] bad_frames;
 
-  wire [6:0] status_event = {ev_command_dropped, gain_drop, mbist_done, mbist_refuse,
+  // Commands still held on the core side are lost when LINK_RESET rises
+  wire link_reset_rise = write_control && spi_write_data[0] && !link_reset;
+  wire reset_drop      = link_reset_rise && commands_held;
+
+  wire [6:0] status_event = {ev_command_dropped || reset_drop, gain_drop, mbist_done, mbist_refuse,
                              ev_epoch_gap, ev_overrun, ev_crc_error};
   wire [6:0] status_clear = write_status ? spi_write_data[6:0] : 7'd0;
 
