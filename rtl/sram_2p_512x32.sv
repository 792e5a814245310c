// =============================================================================
// sram_2p_512x32.sv : two-port SRAM, read on A, write on B
// =============================================================================
module sram_2p_512x32 #(
  parameter int WORDS = 512,
  parameter int BITS  = 32
) (
  input  wire        clk,
  input  wire        rst_n,

  // Read port
  input  wire        rd_enable,
  input  wire [8:0]  rd_addr,
  output reg  [31:0] rd_data,

  // Write port
  input  wire        wr_enable,
  input  wire [8:0]  wr_addr,
  input  wire [31:0] wr_data,

  // Test port, writes on B and reads on A
  input  wire        bist_en,
  input  wire        bist_read,
  input  wire        bist_write,
  input  wire [8:0]  bist_addr,
  input  wire [31:0] bist_wdata,
  input  wire        bist_check,
  input  wire [31:0] bist_expect,
  input  wire        bist_clear,
  output reg         bist_fail
);

  wire [31:0] dout_a;
  wire [31:0] dout_b;
  reg         read_q;

  if (WORDS != 512 || BITS != 32) begin : g_size
    $error("sram_2p_512x32 holds 512 words of 32 bits, not %0d of %0d", WORDS, BITS);
  end

  // Macro
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_enable),
    .A_WEN       (1'b0),
    .A_REN       (rd_enable),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_a),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (wr_enable),
    .B_WEN       (wr_enable),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_write),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Read register beside the pin row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= bist_en ? bist_read : rd_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rd_data <= dout_a;
    end
  end

  // Test compare on the registered word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && rd_data != bist_expect) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
