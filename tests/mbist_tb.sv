// =============================================================================
// mbist_tb.sv : MBIST run over SPI on the chip netlist or RTL
// =============================================================================
`timescale 1ns/1ps

// =============================================================================
// Macro enables around BIST_EN changes
// =============================================================================

package mbist_guard_pkg;
  int ports [string];
  int edges [string];
  int faults [string];
  int unknown [string];
endpackage

// Bound into every SRAM macro. Each clk edge takes the pins' values from just
// before it, so a guard window of two cycles holds four samples on either side.
module mbist_guard #(
  parameter int PORTS = 1
) (
  input wire                 clk,
  input wire [PORTS-1:0]     bist_en,
  input wire [2*PORTS-1:0]   enables
);
  import mbist_guard_pkg::*;

  localparam int GUARD_SAMPLES = 4;
  localparam int REPORT_LIMIT  = 3;

  string              name;
  logic [PORTS-1:0]   bist_en_last;
  logic [2*PORTS-1:0] history [GUARD_SAMPLES];
  int                 after_left = 0;

  clocking guard_clock @(posedge clk or negedge clk);
    default input #1step;
    input bist_en, enables;
  endclocking

  function automatic bit quiet(input logic [2*PORTS-1:0] value);
    return value === '0;
  endfunction

  initial begin
    name = $sformatf("%m");
    ports[name]   = PORTS;
    edges[name]   = 0;
    faults[name]  = 0;
    unknown[name] = 0;
    bist_en_last  = 'x;
    for (int index = 0; index < GUARD_SAMPLES; index++) begin
      history[index] = 'x;
    end
  end

  always @(guard_clock) begin
    logic [PORTS-1:0]   now_en;
    logic [2*PORTS-1:0] now_enables;
    now_en      = guard_clock.bist_en;
    now_enables = guard_clock.enables;

    // Known from reset on
    if (mbist_tb.rst_n === 1'b1) begin
      if ($isunknown(now_en)) begin
        unknown[name]++;
      end else if (!$isunknown(bist_en_last)) begin
        for (int port = 0; port < PORTS; port++) begin
          if (now_en[port] !== bist_en_last[port]) begin
            edges[name]++;
          end
        end
        if (now_en !== bist_en_last) begin
          for (int index = 0; index < GUARD_SAMPLES; index++) begin
            if (!quiet(history[index])) begin
              faults[name]++;
              if (faults[name] <= REPORT_LIMIT) $display("mbist: guard %s enables %b %0d half cycles before BIST_EN %b at %0.1f ns", name,
                       history[index], index + 1, now_en, $realtime);
            end
          end
          after_left = GUARD_SAMPLES;
        end
      end
      if (after_left > 0) begin
        if (!quiet(now_enables)) begin
          faults[name]++;
          if (faults[name] <= REPORT_LIMIT) $display("mbist: guard %s enables %b %0d half cycles after BIST_EN changed, at %0.1f ns", name,
                   now_enables, GUARD_SAMPLES - after_left, $realtime);
        end
        after_left--;
      end
    end

    for (int index = GUARD_SAMPLES - 1; index > 0; index--) begin
      history[index] = history[index - 1];
    end
    history[0]   = now_enables;
    bist_en_last = now_en;
  end
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist mbist_guard #(.PORTS(1)) u_guard (
  .clk     (A_CLK),
  .bist_en (A_BIST_EN),
  .enables ({A_BIST_MEN, A_MEN})
);

`ifdef BARYTE_CTX_WORDS
bind RM_IHPSG13_2P_256x32_c2_bm_bist mbist_guard #(.PORTS(2)) u_guard (
  .clk     (A_CLK),
  .bist_en ({B_BIST_EN, A_BIST_EN}),
  .enables ({B_BIST_MEN, A_BIST_MEN, B_MEN, A_MEN})
);

bind RM_IHPSG13_2P_512x16_c2_bm_bist mbist_guard #(.PORTS(2)) u_guard (
  .clk     (A_CLK),
  .bist_en ({B_BIST_EN, A_BIST_EN}),
  .enables ({B_BIST_MEN, A_BIST_MEN, B_MEN, A_MEN})
);
`else
bind RM_IHPSG13_2P_512x32_c2_bm_bist mbist_guard #(.PORTS(2)) u_guard (
  .clk     (A_CLK),
  .bist_en ({B_BIST_EN, A_BIST_EN}),
  .enables ({B_BIST_MEN, A_BIST_MEN, B_MEN, A_MEN})
);
`endif

// =============================================================================
// Run over SPI
// =============================================================================

module mbist_tb;

  localparam real CLK_HALF_PERIOD  = 4.0;
  localparam real LINK_HALF_PERIOD = 10.0;
  localparam real LINK_OFFSET      = 3.7;
  localparam real SPI_HALF_PERIOD  = 50.0;
  localparam real SPI_MOSI_DELAY   = 40.0;
  localparam real SPI_CS_SETUP     = 50.0;
  localparam real SPI_CS_HIGH      = 200.0;
  localparam real RESET_FALL       = 0.5;
  localparam real RESET_LENGTH     = 16.0 * 2.0 * LINK_HALF_PERIOD;
  localparam real RUN_LIMIT        = 2.0e5;
  localparam int  RUN_CYCLES_MAX   = 6000;

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CONTROL      = 7'h01;
  localparam logic [6:0] ADDR_ACTION       = 7'h02;
  localparam logic [6:0] ADDR_STATUS       = 7'h03;
  localparam logic [6:0] ADDR_IRQ_MASK     = 7'h04;
  localparam logic [6:0] ADDR_MBIST_RESULT = 7'h05;

  // Bound guard monitors, one a macro. Each BIST_EN pin rises and falls once in a run.
  localparam int GUARD_MACROS        = 9;
`ifdef BARYTE_BASE_LAYERS
  localparam logic [23:0] BASE_ID    = {16'h4254, 8'(`BARYTE_BASE_LAYERS)};
`else
  localparam logic [23:0] BASE_ID    = 24'h425404;
`endif
  localparam int GUARD_EDGES_PER_PIN = 2;

  localparam int STATUS_MBIST_REFUSED = 3;
  localparam int STATUS_MBIST_DONE    = 4;
  localparam int STATUS_LANE_IDLE     = 17;

  logic       clk           = 1'b0;
  logic       rst_n         = 1'b1;
  logic       link_in_clk   = 1'b0;
  logic       link_in_frame = 1'b0;
  logic [7:0] link_in_data  = '0;
  logic       spi_sclk      = 1'b0;
  logic       spi_cs_n      = 1'b0;
  logic       spi_mosi      = 1'b0;
  logic       test_mode     = 1'b0;
  logic       scan_en       = 1'b0;
  logic [7:0] scan_in       = '0;
  wire        cmd_out_clk;
  wire        cmd_out_frame;
  wire  [7:0] cmd_out_data;
  wire        spi_miso;
  wire        irq;
  wire  [7:0] scan_out;

  baryte_chip dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_in_clk   (link_in_clk),
    .link_in_frame (link_in_frame),
    .link_in_data  (link_in_data),
    .cmd_out_clk   (cmd_out_clk),
    .cmd_out_frame (cmd_out_frame),
    .cmd_out_data  (cmd_out_data),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF_PERIOD) clk = !clk;

  initial begin
    #(LINK_OFFSET);
    forever #(LINK_HALF_PERIOD) link_in_clk = !link_in_clk;
  end

  // Seeded faults: one read data bit of a two-port and of a single-port macro.
  // The netlist keeps the hierarchy in escaped names.
`ifdef MBIST_FAULT_CTX2
  initial begin
`ifdef MBIST_RTL
    force dut.u_core.u_ctx2.u_macro.A_DOUT[5] = 1'b0;
`else
    force dut.\u_core.u_ctx2.u_macro .A_DOUT[5] = 1'b0;
`endif
  end
`endif
`ifdef MBIST_FAULT_CTX2_WORD255
  // Bit 5 of word 255 only, the last word of a 256-word macro. The fault is
  // applied to the read data after each read of that word.
`ifdef MBIST_RTL
`define FAULT_MACRO dut.u_core.u_ctx2.u_macro
`else
`define FAULT_MACRO dut.\u_core.u_ctx2.u_macro
`endif
  initial begin
    logic last_word;
    forever begin
      @(negedge clk);
      last_word = `FAULT_MACRO .A_BIST_EN ? `FAULT_MACRO .A_BIST_MEN && `FAULT_MACRO .A_BIST_ADDR == 8'd255
                                          : `FAULT_MACRO .A_MEN && `FAULT_MACRO .A_ADDR == 8'd255;
      @(posedge clk);
      #(0.1);
      if (last_word) begin
        force `FAULT_MACRO .A_DOUT[5] = 1'b0;
      end else begin
        release `FAULT_MACRO .A_DOUT[5];
      end
    end
  end
`undef FAULT_MACRO
`endif
`ifdef MBIST_FAULT_TB0_BIT15
  initial begin
`ifdef MBIST_RTL
    force dut.u_core.u_tb0.u_macro.A_DOUT[15] = 1'b1;
`else
    force dut.\u_core.u_tb0.u_macro .A_DOUT[15] = 1'b1;
`endif
  end
`endif
`ifdef MBIST_FAULT_WIN0
  initial begin
`ifdef MBIST_RTL
    force dut.u_core.u_win0.u_macro.A_DOUT[40] = 1'b1;
`else
    force dut.\u_core.u_win0.u_macro .A_DOUT[40] = 1'b1;
`endif
  end
`endif

  // Fail bits of MBIST_RESULT in order
  localparam int MACROS = 9;
  localparam string MACRO_NAMES [MACROS] = '{"u_win0", "u_win1", "u_ctx0", "u_ctx1", "u_ctx2", "u_ctx3",
                                             "u_ctx4", "u_tb0", "u_tb1"};
`ifdef BARYTE_CTX_WORDS
  localparam string MACRO_TYPES [MACROS] = '{"1P_512x64", "1P_512x64", "2P_256x32", "2P_256x32", "2P_256x32",
                                             "2P_256x32", "2P_256x32", "2P_512x16", "2P_512x16"};
`else
  localparam string MACRO_TYPES [MACROS] = '{"1P_512x64", "1P_512x64", "2P_512x32", "2P_512x32", "2P_512x32",
                                             "2P_512x32", "2P_512x32", "2P_512x32", "2P_512x32"};
`endif

  // Run length in clk cycles, from the last SPI edge of the start write to irq
  int      clk_edges = 0;
  int      start_edge;
  realtime last_sclk_rise;

  always @(posedge clk) clk_edges++;

  // ===========================================================================
  // SPI host
  // ===========================================================================

  // MOSI and MISO move on rising edges: MOSI changes well after each edge and
  // MISO is taken just before the next.
  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [31:0] data,
                              output logic [31:0] received);
    logic [40:0] mosi_bits;
    int          edge_total;

    edge_total = read ? 41 : 40;
    mosi_bits  = {read, address, read ? 32'd0 : data, 1'b0};
    received   = '0;
    spi_mosi   = mosi_bits[40];
    spi_cs_n   = 1'b0;
    #(SPI_CS_SETUP);
    for (int number = 1; number <= edge_total; number++) begin
      if (read && number >= 10) begin
        received = {received[30:0], spi_miso};
      end
      spi_sclk = 1'b1;
      last_sclk_rise = $realtime;
      start_edge     = clk_edges;
      #(SPI_MOSI_DELAY);
      spi_mosi = mosi_bits[40 - number];
      #(SPI_HALF_PERIOD - SPI_MOSI_DELAY);
      spi_sclk = 1'b0;
      #(SPI_HALF_PERIOD);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_CS_HIGH);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(1'b0, address, data, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_transfer(1'b1, address, 32'd0, data);
  endtask

  // ===========================================================================
  // Guard verdict
  // ===========================================================================

  task automatic check_guard(inout bit failed);
    int    macros;
    int    edges_total;
    int    faults_total;
    int    unknown_total;
    int    want;
    string name;

    macros        = 0;
    edges_total   = 0;
    faults_total  = 0;
    unknown_total = 0;
    if (mbist_guard_pkg::edges.first(name)) begin
      do begin
        macros++;
        edges_total   += mbist_guard_pkg::edges[name];
        faults_total  += mbist_guard_pkg::faults[name];
        unknown_total += mbist_guard_pkg::unknown[name];
        want = GUARD_EDGES_PER_PIN * mbist_guard_pkg::ports[name];
        $display("mbist: guard %s, %0d BIST_EN edges of %0d, %0d enables high, %0d BIST_EN unknown", name,
                 mbist_guard_pkg::edges[name], want, mbist_guard_pkg::faults[name], mbist_guard_pkg::unknown[name]);
        if (mbist_guard_pkg::edges[name] != want) begin
          failed = 1'b1;
        end
      end while (mbist_guard_pkg::edges.next(name));
    end
    $display("mbist: guard %0d macros, %0d BIST_EN edges, %0d enables high or unknown in guard cycles, %0d BIST_EN unknown",
             macros, edges_total, faults_total, unknown_total);
    if (macros != GUARD_MACROS || faults_total != 0 || unknown_total != 0) begin
      failed = 1'b1;
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    logic [31:0] expected;
    logic [31:0] value;
    realtime     started;
    int          start_cycle;
    int          run_cycles;
    bit          failed;

    expected = 32'h0001_0000;
    void'($value$plusargs("expect=%h", expected));
    failed = 1'b0;

    // Reset at its minimum length with both clocks running. rst_n starts high and
    // spi_cs_n low, and both change together, so that the asynchronous resets of
    // the RTL see an edge and do not rest on the simulator's start values.
    #(RESET_FALL);
    rst_n    = 1'b0;
    spi_cs_n = 1'b1;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(100.0);

    spi_read(ADDR_ID, value);
    $display("mbist: ID %h", value);
    if ($isunknown(value) || value[31:8] != BASE_ID) begin
      $display("mbist: ID read back wrong, SPI access does not work");
      failed = 1'b1;
    end

    spi_write(ADDR_CONTROL, 32'd1);
    spi_write(ADDR_IRQ_MASK, 32'd1 << STATUS_MBIST_DONE);
    spi_read(ADDR_STATUS, value);
    $display("mbist: STATUS %h before the start", value);
    if (value[STATUS_LANE_IDLE] !== 1'b1 || irq !== 1'b0) begin
      $display("mbist: LANE_IDLE is not set or irq is not low");
      failed = 1'b1;
    end

    // irq rises one cycle after MBIST_DONE, so the count also holds the start
    // crossing and two register stages
    spi_write(ADDR_ACTION, 32'd1);
    started     = last_sclk_rise;
    start_cycle = start_edge;
    fork
      wait (irq === 1'b1);
      #(RUN_LIMIT);
    join_any
    disable fork;
    run_cycles = clk_edges - start_cycle;
    if (irq !== 1'b1) begin
      $display("mbist: no irq within %0.0f ns of the start", RUN_LIMIT);
      failed = 1'b1;
    end else begin
      $display("mbist: run %0d clk cycles, %0.0f ns, from the start write to irq", run_cycles,
               $realtime - started);
      if (run_cycles > RUN_CYCLES_MAX) begin
        $display("mbist: run longer than %0d cycles", RUN_CYCLES_MAX);
        failed = 1'b1;
      end
    end

    spi_read(ADDR_STATUS, value);
    $display("mbist: STATUS %h after the run", value);
    if (value[STATUS_MBIST_DONE] !== 1'b1 || value[STATUS_MBIST_REFUSED] !== 1'b0) begin
      $display("mbist: no MBIST_DONE, or the start was refused");
      failed = 1'b1;
    end

    spi_read(ADDR_MBIST_RESULT, value);
    $display("mbist: MBIST_RESULT %h, expected %h", value, expected);
    for (int index = 0; index < MACROS; index++) begin
      $display("mbist: %s %s %s, expected %s", MACRO_NAMES[index], MACRO_TYPES[index],
               $isunknown(value[index]) ? "x" : value[index] ? "fail" : "pass", expected[index] ? "fail" : "pass");
    end
    if (value !== expected) begin
      failed = 1'b1;
    end
    // Guard cycles around BIST_EN, after the run and two more cycles
    repeat (2) @(posedge clk);
    check_guard(failed);

    $display("mbist: %0.0f ns simulated", $realtime);
    if (failed) begin
      $display("mbist: FAIL");
      $error("MBIST outcome wrong");
    end else begin
      $display("mbist: PASS");
    end
    $finish;
  end

endmodule
