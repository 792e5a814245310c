// =============================================================================
// cmd_builder.sv : command words in window order
// =============================================================================
module cmd_builder (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  // Oldest window with its decided bit
  input  wire                decided_valid,
  input  wire                decided_bit,
  input  wire                decided_bit_valid,
  input  wire                decided_bit_erased,
  input  wire [4:0]          head_channel,
  input  wire                head_coast,
  input  wire                head_overrun,
  input  wire                head_fresh,
  input  wire [31:0]         head_phase,
  input  wire [31:0]         head_freq,
  output wire                window_retire,

  // Command FIFO
  output reg                 cmd_valid,
  input  wire                cmd_ready,
  output reg  [79:0]         cmd_word
);

  wire [7:0] flags;

  assign window_retire = decided_valid && (!cmd_valid || cmd_ready);

  assign flags = {2'b00, head_fresh, head_overrun, head_coast,
                  decided_bit_erased, decided_bit_valid, decided_bit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (window_retire) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  // Byte 0 channel, byte 1 flags, bytes 2 to 5 phase, bytes 6 to 9 frequency
  wire word_clk;

  clock_gate u_word_gate (
    .clk_in  (clk),
    .enable  (window_retire),
    .scan_en (scan_en),
    .clk_out (word_clk)
  );

  always_ff @(posedge word_clk) begin
    cmd_word <= {3'b000, head_channel, flags, head_phase, head_freq};
  end

endmodule
