// =============================================================================
// cmd_fifo.sv : command words from clk to the link clock
// =============================================================================
module cmd_fifo (
  input  wire        scan_en,

  // Write side, core clock
  input  wire        clk,
  input  wire        rst_link_core_n,
  input  wire        link_reset,
  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [79:0] cmd_word,
  output wire        ev_command_dropped,
  output wire        commands_held,

  // Read side, link clock
  input  wire        link_clk,
  input  wire        rst_link_n,
  output wire        tx_valid,
  input  wire        tx_ready,
  output wire [79:0] tx_word,
  input  wire        tx_frame_end
);

  wire fifo_full;
  wire fifo_pending;

  // While the link is in reset every word is taken and dropped
  assign cmd_ready          = link_reset || !fifo_full;
  assign ev_command_dropped = cmd_valid && link_reset;

  // A command offered now, or words not yet seen taken by the link side
  assign commands_held      = cmd_valid || fifo_pending;

  // An entry stays taken until its command's frame has fallen, so that the core
  // counts the commands in the output register and on the pins as its own
  gray_fifo #(
    .WIDTH         (80),
    .ADDR_BITS     (2),
    .LATE_RELEASE  (1)
  ) u_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk),
    .write_rst_n   (rst_link_core_n),
    .write_valid   (cmd_valid && !link_reset),
    .write_full    (fifo_full),
    .write_pending (fifo_pending),
    .write_data    (cmd_word),
    .read_clk      (link_clk),
    .read_rst_n    (rst_link_n),
    .read_valid    (tx_valid),
    .read_ready    (tx_ready),
    .read_data     (tx_word),
    .read_release  (tx_frame_end)
  );

endmodule
