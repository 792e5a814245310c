// =============================================================================
// cmd_tx.sv : command bytes with CRC on the command link
// =============================================================================
module cmd_tx (
  input  wire        link_clk,
  input  wire        rst_link_n,

  // Command words from cmd_fifo
  input  wire        tx_valid,
  output wire        tx_ready,
  input  wire [79:0] tx_word,
  output wire        frame_end,

  // Command link
  output reg         cmd_out_frame,
  output reg  [7:0]  cmd_out_data
);

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'd0};
    for (int i = 0; i < 8; i++) begin
      value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    end
    return value;
  endfunction

  // Bytes of the command still to send after the one on the pins
  reg  [3:0]  remaining;
  reg  [71:0] pending;
  reg  [15:0] crc;

  // A new command starts only after a cycle with the frame low
  wire idle = !cmd_out_frame;
  wire start = idle && tx_valid;

  assign tx_ready = idle;

  // The frame falls at the next edge
  assign frame_end = cmd_out_frame && remaining == 4'd0;

  wire [15:0] crc_start = crc_byte(16'hFFFF, tx_word[79:72]);
  wire [15:0] crc_next  = crc_byte(crc, pending[71:64]);

  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      cmd_out_frame <= 1'b0;
      cmd_out_data  <= 8'd0;
      remaining     <= 4'd0;
      crc           <= 16'hFFFF;
    end else if (start) begin
      cmd_out_frame <= 1'b1;
      cmd_out_data  <= tx_word[79:72];
      remaining     <= 4'd11;
      crc           <= crc_start;
    end else if (cmd_out_frame && remaining != 4'd0) begin
      remaining <= remaining - 4'd1;
      if (remaining > 4'd2) begin
        cmd_out_data <= pending[71:64];
        crc          <= crc_next;
      end else if (remaining == 4'd2) begin
        cmd_out_data <= crc[15:8];
      end else begin
        cmd_out_data <= crc[7:0];
      end
    end else begin
      cmd_out_frame <= 1'b0;
      cmd_out_data  <= 8'd0;
    end
  end

  always_ff @(posedge link_clk) begin
    if (start) begin
      pending <= tx_word[71:0];
    end else if (cmd_out_frame) begin
      pending <= {pending[63:0], 8'd0};
    end
  end

endmodule
