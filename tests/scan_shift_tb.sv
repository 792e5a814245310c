// =============================================================================
// scan_shift_tb.sv : shift of known patterns through every scan chain
// =============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam real SCAN_PERIOD  = 40.0;
  localparam int  MARK_BITS    = 34;
  localparam int  MAX_LENGTH   = 4096;
  localparam int  MAX_PATTERNS = 8;

  logic       clk           = 1'b0;
  logic       rst_n         = 1'b0;
  logic       link_in_clk   = 1'b0;
  logic       link_in_frame = 1'b0;
  logic [7:0] link_in_data  = '0;
  logic       spi_sclk      = 1'b0;
  logic       spi_cs_n      = 1'b1;
  logic       spi_mosi      = 1'b0;
  logic       test_mode     = 1'b1;
  logic       scan_en       = 1'b1;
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

  always #(SCAN_PERIOD / 2.0) clk = !clk;

  // Chain lengths and output inversions from the netlist
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  // Each pattern fills a chain once. Pattern 0 holds a lone 1 in zeros and a
  // lone 0 in ones, pattern 1 alternates in pairs, pattern 2 toggles each
  // cycle, and the rest are random.
  int patterns = 4;
  int stream_bits [CHAINS];
  logic pattern [CHAINS][MAX_PATTERNS * MAX_LENGTH];

  task automatic build_patterns(input int unsigned seed);
    int unsigned state;
    int          offset;
    state = seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream_bits[chain] = patterns * length[chain];
      for (int number = 0; number < patterns; number++) begin
        offset = number * length[chain];
        for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
          state = state * 32'd1664525 + 32'd1013904223 + chain;
          case (number)
            0:       pattern[chain][offset + bit_index] = bit_index < MARK_BITS ?
                                                          bit_index == 8 || (bit_index >= 17 && bit_index != 25) :
                                                          state[31];
            1:       pattern[chain][offset + bit_index] = bit_index[1];
            2:       pattern[chain][offset + bit_index] = bit_index[0];
            default: pattern[chain][offset + bit_index] = state[31];
          endcase
        end
      end
    end
  endtask

  function automatic logic pattern_bit(input int chain, input int index);
    if (index < 0 || index >= stream_bits[chain]) begin
      return 1'b0;
    end
    return pattern[chain][index];
  endfunction

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    int unsigned seed;
    int          cycles;
    bit          failed;
    logic        expected;
    logic        seen;
    int          index;

    seed = 32'd1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("patterns=%d", patterns));
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]     = 0;
      invert[chain]     = 0;
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      first_bad[chain]  = -1;
    end
    if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1]) ||
        !$value$plusargs("length2=%d", length[2]) || !$value$plusargs("length3=%d", length[3]) ||
        !$value$plusargs("length4=%d", length[4]) || !$value$plusargs("length5=%d", length[5]) ||
        !$value$plusargs("length6=%d", length[6]) || !$value$plusargs("length7=%d", length[7])) begin
      $display("scan: FAIL, a chain length is missing from the arguments");
      $error("chain length missing");
      $finish;
    end
    void'($value$plusargs("invert0=%d", invert[0]));
    void'($value$plusargs("invert1=%d", invert[1]));
    void'($value$plusargs("invert2=%d", invert[2]));
    void'($value$plusargs("invert3=%d", invert[3]));
    void'($value$plusargs("invert4=%d", invert[4]));
    void'($value$plusargs("invert5=%d", invert[5]));
    void'($value$plusargs("invert6=%d", invert[6]));
    void'($value$plusargs("invert7=%d", invert[7]));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan: FAIL, chain %0d has no usable length (%0d)", chain, length[chain]);
        $error("bad chain length");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (patterns < 1 || patterns > MAX_PATTERNS) begin
      $display("scan: FAIL, %0d patterns asked, 1 to %0d allowed", patterns, MAX_PATTERNS);
      $error("bad pattern count");
      $finish;
    end
    build_patterns(seed);

    // Reset reaches every register directly in test mode
    #(2.0 * SCAN_PERIOD);
    rst_n = 1'b1;
    @(negedge clk);

    // Bit i enters before rising edge i + 1 and leaves chain n after edge
    // i + length[n], where it is read at the falling edge.
    cycles = (patterns + 1) * longest;
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = edge_count - length[chain];
        if (edge_count >= length[chain] && index < stream_bits[chain]) begin
          expected = pattern_bit(chain, index) ^ invert[chain][0];
          seen     = scan_out[chain];
          compared[chain]++;
          if ($isunknown(seen)) begin
            unknowns[chain]++;
          end
          if (seen !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = index;
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_count);
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d patterns %0d compared %0d mismatches %0d unknown %0d first_bad %0d",
               chain, length[chain], patterns, compared[chain], mismatches[chain], unknowns[chain],
               first_bad[chain]);
      failed |= compared[chain] != stream_bits[chain] || mismatches[chain] != 0;
    end
    $display("scan: %0d patterns through %0d chains, %0d shift cycles at %0.1f ns, %0.0f ns simulated",
             patterns, CHAINS, cycles, SCAN_PERIOD, $realtime);
    if (failed) begin
      $display("scan: FAIL");
      $error("scan shift mismatch");
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

endmodule
