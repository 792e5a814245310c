// =============================================================================
// sram_1p_512x64.sv : window SRAM with read register and BIST compare
// =============================================================================
module sram_1p_512x64 (
  input  wire        clk,
  input  wire        rst_n,

  // Functional port
  input  wire        enable,
  input  wire        write,
  input  wire [8:0]  addr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,
  output reg  [63:0] rdata,

  // Test port
  input  wire        bist_en,
  input  wire        bist_enable,
  input  wire        bist_write,
  input  wire [8:0]  bist_addr,
  input  wire [63:0] bist_wdata,
  input  wire        bist_check,
  input  wire [63:0] bist_expect,
  input  wire        bist_clear,
  output reg         bist_fail
);

  wire [63:0] dout;
  reg         read_q;

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_enable & ~bist_write),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read register beside the pin row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= bist_en ? (bist_enable & ~bist_write) : (enable & ~write);
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= dout;
    end
  end

  // Test compare on the registered word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && rdata != bist_expect) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
