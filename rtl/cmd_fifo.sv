// =============================================================================
// cmd_fifo.sv : command words from clk to the link clock
// =============================================================================
module cmd_fifo (
  // Write side, core clock
  input  wire        clk,
  input  wire        rst_link_core_n,
  input  wire        link_reset,
  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [79:0] cmd_word,
  output wire        ev_command_dropped,

  // Read side, link clock
  input  wire        link_clk,
  input  wire        rst_link_n,
  output reg         tx_valid,
  input  wire        tx_ready,
  output reg  [79:0] tx_word
);

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  reg  [79:0] entries [4];
  reg  [2:0]  write_bin;
  reg  [2:0]  write_gray;
  reg  [2:0]  read_bin;
  reg  [2:0]  read_gray;
  wire [2:0]  read_gray_core;
  wire [2:0]  write_gray_link;

  // ===========================================================================
  // Write side
  // ===========================================================================

  wire       fifo_full  = write_gray == {~read_gray_core[2:1], read_gray_core[0]};
  wire       write_take = cmd_valid && !fifo_full && !link_reset;
  wire [2:0] write_next = write_bin + 3'd1;

  // While the link is in reset every word is taken and dropped
  assign cmd_ready          = link_reset || !fifo_full;
  assign ev_command_dropped = cmd_valid && link_reset;

  always_ff @(posedge clk or negedge rst_link_core_n) begin
    if (!rst_link_core_n) begin
      write_bin  <= 3'd0;
      write_gray <= 3'd0;
    end else if (write_take) begin
      write_bin  <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      entries[write_bin[1:0]] <= cmd_word;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_link_core_n),
      .d     (read_gray[i]),
      .q     (read_gray_core[i])
    );
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  for (genvar i = 0; i < 3; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (link_clk),
      .rst_n (rst_link_n),
      .d     (write_gray[i]),
      .q     (write_gray_link[i])
    );
  end

  wire       fifo_empty = read_gray == write_gray_link;
  wire       read_load  = !fifo_empty && (!tx_valid || tx_ready);
  wire [2:0] read_next  = read_bin + 3'd1;

  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      read_bin  <= 3'd0;
      read_gray <= 3'd0;
      tx_valid  <= 1'b0;
    end else begin
      if (read_load) begin
        read_bin  <= read_next;
        read_gray <= to_gray(read_next);
      end
      if (read_load) begin
        tx_valid <= 1'b1;
      end else if (tx_ready) begin
        tx_valid <= 1'b0;
      end
    end
  end

  // The word is still until its pointer has passed the synchronizer
  always_ff @(posedge link_clk) begin
    if (read_load) begin
      tx_word <= entries[read_bin[1:0]];
    end
  end

endmodule
