// =============================================================================
// memory_reach_monitor.sv : top context word and decision nibble of Baryte-TRK-C
// =============================================================================
// A second top beside the locked testbench on the RTL of Baryte-TRK-C (256-word
// context SRAMs, 16-bit traceback SRAMs). It counts, at the macro pins, the
// reads and writes of context word 255 ({bank 1, channel 31, index 3}) on each
// context SRAM beside those of the core's 9-bit address 255, and the core
// addresses above 255, which the 256-word macros do not hold. On each
// traceback SRAM it counts the decision words written and read with a nonzero
// nibble 3 (bits 15:12), the reads that give back the nibble 3 last written at
// their address, and the reads of a written address that give back another
// word. It also counts the steps of the traceback walk that take nibble 3.
module memory_reach_monitor;

  localparam int CTX_MACROS = 5;
  localparam int TB_MACROS  = 2;

  // Watched signals
  wire        clk       = baryte_tb.dut.u_core.clk;
  wire        rst_n     = baryte_tb.dut.u_core.u_lane_sched.rst_n;
  wire [4:0]  ctx_rd_en = baryte_tb.dut.u_core.ctx_rd_enable;
  wire [44:0] ctx_rd    = baryte_tb.dut.u_core.ctx_rd_addr;
  wire [4:0]  ctx_wr_en = baryte_tb.dut.u_core.ctx_wr_enable;
  wire [44:0] ctx_wr    = baryte_tb.dut.u_core.ctx_wr_addr;
  wire        arriving  = baryte_tb.dut.u_core.u_traceback.arriving[1];
  wire [2:0]  survivor  = baryte_tb.dut.u_core.u_traceback.survivor;

  // Context macro pins: read on A, write on B
  wire        ctx_a_men [CTX_MACROS];
  wire        ctx_a_ren [CTX_MACROS];
  wire [7:0]  ctx_a_addr [CTX_MACROS];
  wire        ctx_b_men [CTX_MACROS];
  wire        ctx_b_wen [CTX_MACROS];
  wire [7:0]  ctx_b_addr [CTX_MACROS];

  assign ctx_a_men[0]  = baryte_tb.dut.u_core.u_ctx0.u_macro.A_MEN;
  assign ctx_a_ren[0]  = baryte_tb.dut.u_core.u_ctx0.u_macro.A_REN;
  assign ctx_a_addr[0] = baryte_tb.dut.u_core.u_ctx0.u_macro.A_ADDR;
  assign ctx_b_men[0]  = baryte_tb.dut.u_core.u_ctx0.u_macro.B_MEN;
  assign ctx_b_wen[0]  = baryte_tb.dut.u_core.u_ctx0.u_macro.B_WEN;
  assign ctx_b_addr[0] = baryte_tb.dut.u_core.u_ctx0.u_macro.B_ADDR;
  assign ctx_a_men[1]  = baryte_tb.dut.u_core.u_ctx1.u_macro.A_MEN;
  assign ctx_a_ren[1]  = baryte_tb.dut.u_core.u_ctx1.u_macro.A_REN;
  assign ctx_a_addr[1] = baryte_tb.dut.u_core.u_ctx1.u_macro.A_ADDR;
  assign ctx_b_men[1]  = baryte_tb.dut.u_core.u_ctx1.u_macro.B_MEN;
  assign ctx_b_wen[1]  = baryte_tb.dut.u_core.u_ctx1.u_macro.B_WEN;
  assign ctx_b_addr[1] = baryte_tb.dut.u_core.u_ctx1.u_macro.B_ADDR;
  assign ctx_a_men[2]  = baryte_tb.dut.u_core.u_ctx2.u_macro.A_MEN;
  assign ctx_a_ren[2]  = baryte_tb.dut.u_core.u_ctx2.u_macro.A_REN;
  assign ctx_a_addr[2] = baryte_tb.dut.u_core.u_ctx2.u_macro.A_ADDR;
  assign ctx_b_men[2]  = baryte_tb.dut.u_core.u_ctx2.u_macro.B_MEN;
  assign ctx_b_wen[2]  = baryte_tb.dut.u_core.u_ctx2.u_macro.B_WEN;
  assign ctx_b_addr[2] = baryte_tb.dut.u_core.u_ctx2.u_macro.B_ADDR;
  assign ctx_a_men[3]  = baryte_tb.dut.u_core.u_ctx3.u_macro.A_MEN;
  assign ctx_a_ren[3]  = baryte_tb.dut.u_core.u_ctx3.u_macro.A_REN;
  assign ctx_a_addr[3] = baryte_tb.dut.u_core.u_ctx3.u_macro.A_ADDR;
  assign ctx_b_men[3]  = baryte_tb.dut.u_core.u_ctx3.u_macro.B_MEN;
  assign ctx_b_wen[3]  = baryte_tb.dut.u_core.u_ctx3.u_macro.B_WEN;
  assign ctx_b_addr[3] = baryte_tb.dut.u_core.u_ctx3.u_macro.B_ADDR;
  assign ctx_a_men[4]  = baryte_tb.dut.u_core.u_ctx4.u_macro.A_MEN;
  assign ctx_a_ren[4]  = baryte_tb.dut.u_core.u_ctx4.u_macro.A_REN;
  assign ctx_a_addr[4] = baryte_tb.dut.u_core.u_ctx4.u_macro.A_ADDR;
  assign ctx_b_men[4]  = baryte_tb.dut.u_core.u_ctx4.u_macro.B_MEN;
  assign ctx_b_wen[4]  = baryte_tb.dut.u_core.u_ctx4.u_macro.B_WEN;
  assign ctx_b_addr[4] = baryte_tb.dut.u_core.u_ctx4.u_macro.B_ADDR;

  // Traceback macro pins: read on A, write on B
  wire        tb_a_men [TB_MACROS];
  wire        tb_a_ren [TB_MACROS];
  wire [8:0]  tb_a_addr [TB_MACROS];
  wire [15:0] tb_a_dout [TB_MACROS];
  wire        tb_b_men [TB_MACROS];
  wire        tb_b_wen [TB_MACROS];
  wire [8:0]  tb_b_addr [TB_MACROS];
  wire [15:0] tb_b_din [TB_MACROS];
  wire        tb_bist_en [TB_MACROS];

  assign tb_a_men[0]  = baryte_tb.dut.u_core.u_tb0.u_macro.A_MEN;
  assign tb_a_ren[0]  = baryte_tb.dut.u_core.u_tb0.u_macro.A_REN;
  assign tb_a_addr[0] = baryte_tb.dut.u_core.u_tb0.u_macro.A_ADDR;
  assign tb_a_dout[0] = baryte_tb.dut.u_core.u_tb0.u_macro.A_DOUT;
  assign tb_b_men[0]  = baryte_tb.dut.u_core.u_tb0.u_macro.B_MEN;
  assign tb_b_wen[0]  = baryte_tb.dut.u_core.u_tb0.u_macro.B_WEN;
  assign tb_b_addr[0] = baryte_tb.dut.u_core.u_tb0.u_macro.B_ADDR;
  assign tb_b_din[0]  = baryte_tb.dut.u_core.u_tb0.u_macro.B_DIN;
  assign tb_bist_en[0] = baryte_tb.dut.u_core.u_tb0.u_macro.B_BIST_EN;
  assign tb_a_men[1]  = baryte_tb.dut.u_core.u_tb1.u_macro.A_MEN;
  assign tb_a_ren[1]  = baryte_tb.dut.u_core.u_tb1.u_macro.A_REN;
  assign tb_a_addr[1] = baryte_tb.dut.u_core.u_tb1.u_macro.A_ADDR;
  assign tb_a_dout[1] = baryte_tb.dut.u_core.u_tb1.u_macro.A_DOUT;
  assign tb_b_men[1]  = baryte_tb.dut.u_core.u_tb1.u_macro.B_MEN;
  assign tb_b_wen[1]  = baryte_tb.dut.u_core.u_tb1.u_macro.B_WEN;
  assign tb_b_addr[1] = baryte_tb.dut.u_core.u_tb1.u_macro.B_ADDR;
  assign tb_b_din[1]  = baryte_tb.dut.u_core.u_tb1.u_macro.B_DIN;
  assign tb_bist_en[1] = baryte_tb.dut.u_core.u_tb1.u_macro.B_BIST_EN;

  // Counters
  int ctx_macro_reads [CTX_MACROS];
  int ctx_macro_writes [CTX_MACROS];
  int ctx_core_reads [CTX_MACROS];
  int ctx_core_writes [CTX_MACROS];
  int ctx_above_reads [CTX_MACROS];
  int ctx_above_writes [CTX_MACROS];
  int tb_writes [TB_MACROS];
  int tb_nibble3_writes [TB_MACROS];
  int tb_reads [TB_MACROS];
  int tb_nibble3_reads [TB_MACROS];
  int tb_nibble3_back [TB_MACROS];
  int tb_other_word [TB_MACROS];
  bit tb_read_q [TB_MACROS];
  bit tb_expect_known [TB_MACROS];
  logic [15:0] tb_expect [TB_MACROS];
  logic [15:0] tb_shadow [TB_MACROS][512];
  bit tb_written [TB_MACROS][512];
  int walk_nibble3;

  initial begin
    for (int n = 0; n < CTX_MACROS; n++) begin
      ctx_macro_reads[n]  = 0;
      ctx_macro_writes[n] = 0;
      ctx_core_reads[n]   = 0;
      ctx_core_writes[n]  = 0;
      ctx_above_reads[n]  = 0;
      ctx_above_writes[n] = 0;
    end
    for (int n = 0; n < TB_MACROS; n++) begin
      tb_writes[n]         = 0;
      tb_nibble3_writes[n] = 0;
      tb_reads[n]          = 0;
      tb_nibble3_reads[n]  = 0;
      tb_nibble3_back[n]   = 0;
      tb_other_word[n]     = 0;
      tb_read_q[n]         = 1'b0;
      tb_expect_known[n]   = 1'b0;
      for (int a = 0; a < 512; a++) tb_written[n][a] = 1'b0;
    end
    walk_nibble3 = 0;
  end

  // A nibble that holds no unknown bit and is not zero
  function automatic bit known_nonzero(input logic [3:0] value);
    return (^value !== 1'bx) && (value != 4'd0);
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int n = 0; n < CTX_MACROS; n++) begin
        if (ctx_a_men[n] === 1'b1 && ctx_a_ren[n] === 1'b1 && ctx_a_addr[n] === 8'd255) begin
          ctx_macro_reads[n] = ctx_macro_reads[n] + 1;
        end
        if (ctx_b_men[n] === 1'b1 && ctx_b_wen[n] === 1'b1 && ctx_b_addr[n] === 8'd255) begin
          ctx_macro_writes[n] = ctx_macro_writes[n] + 1;
        end
        if (ctx_rd_en[n] === 1'b1) begin
          if (ctx_rd[9*n +: 9] === 9'd255) ctx_core_reads[n] = ctx_core_reads[n] + 1;
          if (ctx_rd[9*n + 8] !== 1'b0) ctx_above_reads[n] = ctx_above_reads[n] + 1;
        end
        if (ctx_wr_en[n] === 1'b1) begin
          if (ctx_wr[9*n +: 9] === 9'd255) ctx_core_writes[n] = ctx_core_writes[n] + 1;
          if (ctx_wr[9*n + 8] !== 1'b0) ctx_above_writes[n] = ctx_above_writes[n] + 1;
        end
      end

      // A read's word is on A_DOUT in the cycle after its enable, and is
      // expected to be the word last written at its address before that edge
      for (int n = 0; n < TB_MACROS; n++) begin
        if (tb_read_q[n]) begin
          tb_reads[n] = tb_reads[n] + 1;
          if (known_nonzero(tb_a_dout[n][15:12])) begin
            tb_nibble3_reads[n] = tb_nibble3_reads[n] + 1;
            if (tb_expect_known[n] && tb_a_dout[n][15:12] === tb_expect[n][15:12]) begin
              tb_nibble3_back[n] = tb_nibble3_back[n] + 1;
            end
          end
          if (tb_expect_known[n] && tb_a_dout[n] !== tb_expect[n]) tb_other_word[n] = tb_other_word[n] + 1;
        end
        tb_read_q[n]       = (tb_a_men[n] === 1'b1 && tb_a_ren[n] === 1'b1);
        tb_expect_known[n] = 1'b0;
        if (tb_read_q[n] && ^tb_a_addr[n] !== 1'bx && tb_written[n][tb_a_addr[n]]) begin
          tb_expect_known[n] = 1'b1;
          tb_expect[n]       = tb_shadow[n][tb_a_addr[n]];
        end
        // An MBIST run writes through the test port and leaves no word known
        if (tb_bist_en[n] !== 1'b0) begin
          for (int a = 0; a < 512; a++) tb_written[n][a] = 1'b0;
        end
        if (tb_b_men[n] === 1'b1 && tb_b_wen[n] === 1'b1) begin
          tb_writes[n] = tb_writes[n] + 1;
          if (known_nonzero(tb_b_din[n][15:12])) tb_nibble3_writes[n] = tb_nibble3_writes[n] + 1;
          if (^tb_b_addr[n] !== 1'bx) begin
            tb_shadow[n][tb_b_addr[n]]  = tb_b_din[n];
            tb_written[n][tb_b_addr[n]] = 1'b1;
          end
        end
      end
      if (arriving === 1'b1 && survivor === 3'd3) walk_nibble3 = walk_nibble3 + 1;
    end else begin
      for (int n = 0; n < TB_MACROS; n++) tb_read_q[n] = 1'b0;
    end
  end

  final begin
    for (int n = 0; n < CTX_MACROS; n++) begin
      $display("reach: context macro %0d word 255 reads %0d writes %0d, core address 255 reads %0d writes %0d, above 255 reads %0d writes %0d",
               n, ctx_macro_reads[n], ctx_macro_writes[n], ctx_core_reads[n], ctx_core_writes[n],
               ctx_above_reads[n], ctx_above_writes[n]);
    end
    for (int n = 0; n < TB_MACROS; n++) begin
      $display("reach: traceback macro %0d writes %0d nibble 3 nonzero %0d, reads %0d nibble 3 nonzero %0d, nibble 3 as written %0d, other word %0d",
               n, tb_writes[n], tb_nibble3_writes[n], tb_reads[n], tb_nibble3_reads[n], tb_nibble3_back[n],
               tb_other_word[n]);
    end
    $display("reach: walk steps on nibble 3 %0d", walk_nibble3);
  end

endmodule
