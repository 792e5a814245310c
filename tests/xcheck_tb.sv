// =============================================================================
// xcheck_tb.sv : known control outputs after reset, from an unknown start
// =============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF_PERIOD  = 4.0;
  localparam real LINK_HALF_PERIOD = 10.0;
  localparam real LINK_OFFSET      = 3.7;
  localparam real RESET_LENGTH     = 16.0 * 2.0 * LINK_HALF_PERIOD;
  localparam real WATCH_TIME       = 4000.0;
  localparam real SAMPLE_STEP      = 1.0;
  localparam int  REPORT_LIMIT     = 10;

  logic       clk           = 1'b0;
  logic       rst_n         = 1'b1;
  logic       link_in_clk   = 1'b0;
  logic       link_in_frame = 1'b0;
  logic [7:0] link_in_data  = '0;
  logic       spi_sclk      = 1'b0;
  logic       spi_cs_n      = 1'b1;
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

  // Every output pad, sampled each nanosecond from the end of the minimum
  // reset on. The four functional ones must also read 0 while rst_n is still
  // low.
  localparam int GROUPS = 6;
  localparam string GROUP_NAMES [GROUPS] = '{"cmd_out_clk", "cmd_out_frame", "cmd_out_data", "irq", "spi_miso",
                                             "scan_out"};

  int unknown_samples [GROUPS];
  int nonzero_samples;
  int reports;

  // Clock gate enables, counted by the watchers bound into every gate
  bit watching;
  int gates;
  int unknown_gates;
  int unknown_gate_samples;

  function automatic logic [GROUPS-1:0] unknown_groups();
    return {$isunknown(scan_out), $isunknown(spi_miso), $isunknown(irq), $isunknown(cmd_out_data),
            $isunknown(cmd_out_frame), $isunknown(cmd_out_clk)};
  endfunction

  task automatic sample_outputs(input bit in_reset);
    logic [GROUPS-1:0] unknown;
    unknown = unknown_groups();
    for (int index = 0; index < GROUPS; index++) begin
      unknown_samples[index] += unknown[index];
    end
    if (in_reset && {cmd_out_frame, cmd_out_data, irq, spi_miso} !== '0) begin
      nonzero_samples++;
    end
    if ((unknown != '0 || (in_reset && {cmd_out_frame, cmd_out_data, irq, spi_miso} !== '0)) &&
        reports < REPORT_LIMIT) begin
      reports++;
      $display("xcheck: at %0.1f ns cmd_out_clk %b cmd_out_frame %b cmd_out_data %b irq %b spi_miso %b scan_out %b",
               $realtime, cmd_out_clk, cmd_out_frame, cmd_out_data, irq, spi_miso, scan_out);
    end
  endtask

  task automatic show_pads(input string moment);
    $display("xcheck: pads %s: cmd_out_clk %b cmd_out_frame %b cmd_out_data %b irq %b spi_miso %b scan_out %b",
             moment, cmd_out_clk, cmd_out_frame, cmd_out_data, irq, spi_miso, scan_out);
  endtask

  initial begin
    bit failed;

    for (int index = 0; index < GROUPS; index++) begin
      unknown_samples[index] = 0;
    end
    nonzero_samples = 0;
    reports         = 0;

    #(2.0 * CLK_HALF_PERIOD);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    sample_outputs(1'b1);
    show_pads("at the end of reset");
    rst_n = 1'b1;
    watching = 1'b1;
    repeat (int'(WATCH_TIME / SAMPLE_STEP)) begin
      #(SAMPLE_STEP);
      sample_outputs(1'b0);
    end
    show_pads($sformatf("%0.0f ns after reset", WATCH_TIME));
    watching = 1'b0;
    #(2.0 * SAMPLE_STEP);

    failed = nonzero_samples != 0;
    $display("xcheck: %0d clock gates, %0d with an unknown enable after reset in %0d samples",
             gates, unknown_gates, unknown_gate_samples);
    failed |= gates == 0 || unknown_gates != 0;
    for (int index = 0; index < GROUPS; index++) begin
      $display("xcheck: %s unknown in %0d samples", GROUP_NAMES[index], unknown_samples[index]);
      failed |= unknown_samples[index] != 0;
    end
    $display("xcheck: functional outputs not 0 at the end of reset in %0d samples", nonzero_samples);
    $display("xcheck: reset %0.0f ns, watched %0.0f ns after it", RESET_LENGTH, WATCH_TIME);
    if (failed) begin
      $display("xcheck: FAIL");
      $error("unknown or wrong output after reset");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule

// =============================================================================
// Enable watcher of one clock gate
// =============================================================================

module gate_enable_watch (
  input wire GATE,
  input wire SCE
);

  int unknown_samples;

  initial begin
    xcheck_tb.gates++;
    unknown_samples = 0;
    wait (xcheck_tb.watching);
    while (xcheck_tb.watching) begin
      if ($isunknown(GATE) || $isunknown(SCE)) begin
        unknown_samples++;
        if (unknown_samples == 1) begin
          $display("xcheck: at %0.1f ns clock gate %m enable %b test enable %b", $realtime, GATE, SCE);
        end
      end
      #(xcheck_tb.SAMPLE_STEP);
    end
    if (unknown_samples != 0) begin
      xcheck_tb.unknown_gates++;
      xcheck_tb.unknown_gate_samples += unknown_samples;
    end
  end

endmodule

bind sg13g2_slgcp_1 gate_enable_watch u_enable_watch (.GATE(GATE), .SCE(SCE));
