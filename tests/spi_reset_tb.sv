// =============================================================================
// spi_reset_tb.sv : SPI transfers that a reset meets
// =============================================================================
`timescale 1ns/1ps

module spi_reset_tb;

  localparam real CLK_PERIOD_DEFAULT = 8.5;
  localparam real LINK_HALF_PERIOD   = 10.0;
  localparam real LINK_OFFSET        = 3.7;
  localparam real SPI_HALF_FAST      = 50.0;
  localparam real SPI_HALF_SLOW      = 500.0;
  localparam real SPI_MOSI_DELAY     = 40.0;
  localparam real SPI_CS_SETUP       = 50.0;
  localparam real SPI_CS_HIGH        = 200.0;
  localparam real SPI_CS_AT_ONCE     = 0.001;
  localparam real RESET_FALL         = 0.5;
  localparam real RESET_LENGTH       = 16.0 * 2.0 * LINK_HALF_PERIOD;
  localparam real RESET_TO_SPI       = 50.0;
  localparam real RUN_LIMIT          = 2.0e6;

  // Reset pulse inside a cut read, after edge 1
  localparam real CUT_RESET_DELAY    = 560.0;

  // Reset pulse inside a whole write: after spi_cs_n falls, and on to edge 1
  localparam real WHOLE_RESET_DELAY  = 200.0;
  localparam real WHOLE_EDGE_DELAY   = 480.0;

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CONTROL      = 7'h01;
  localparam logic [6:0] ADDR_STATUS       = 7'h03;
  localparam logic [6:0] ADDR_IRQ_MASK     = 7'h04;
  localparam logic [6:0] ADDR_MBIST_RESULT = 7'h05;
  localparam logic [6:0] ADDR_FRAME_COUNT  = 7'h06;
  localparam logic [6:0] ADDR_CLASS_LO     = 7'h08;
  localparam logic [6:0] ADDR_CLASS_HI     = 7'h09;
  localparam logic [6:0] ADDR_GAIN         = 7'h10;

  // Registers with a reset value, read after every case
  localparam int         CHECKED = 20;
  localparam logic [6:0] CHECKED_ADDRESSES [CHECKED] = '{
    7'h00, 7'h01, 7'h03, 7'h04, 7'h05, 7'h06, 7'h08, 7'h09,
    7'h10, 7'h11, 7'h12, 7'h14, 7'h15, 7'h16, 7'h18, 7'h19, 7'h1a, 7'h1c, 7'h1d, 7'h1e
  };

  localparam logic [15:0] GAIN_RESET [4][3] = '{
    '{16'h1000, 16'h0200, 16'h0010},
    '{16'h2000, 16'h0400, 16'h0020},
    '{16'h3000, 16'h0800, 16'h0040},
    '{16'h4000, 16'h1000, 16'h0080}
  };

  // STATUS bits 19:16 are state, not reset values: they are only checked to be known
  localparam logic [31:0] STATUS_COMPARED = 32'hfff0_ffff;

  // Driven on edge 9 and edges 10 to 41 of a cut read. Taken as a write that
  // starts at edge 2, bit 32 makes the address odd (GAIN K2, CLASS_HI or
  // CONTROL) and bits 31:0 differ from every reset value, with bit 0 set.
  localparam logic [32:0] CUT_PATTERN    = 33'h1_c3a5_96e1;
  localparam logic [31:0] POWER_UP_VALUE = 32'h0000_0053;
  localparam logic [31:0] WHOLE_VALUE    = 32'h0000_002c;
  localparam logic [31:0] AT_ONCE_VALUE  = 32'h3c5a_96c3;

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

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real clk_period = CLK_PERIOD_DEFAULT;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #(LINK_OFFSET);
    forever #(LINK_HALF_PERIOD) link_in_clk = !link_in_clk;
  end

  // ===========================================================================
  // Expected register values
  // ===========================================================================

  logic [31:0] expected_id;
  logic [31:0] expected [128];

  function automatic string register_name(input logic [6:0] address);
    case (address)
      ADDR_ID:           return "ID";
      ADDR_CONTROL:      return "CONTROL";
      ADDR_STATUS:       return "STATUS";
      ADDR_IRQ_MASK:     return "IRQ_MASK";
      ADDR_MBIST_RESULT: return "MBIST_RESULT";
      ADDR_FRAME_COUNT:  return "FRAME_COUNT";
      ADDR_CLASS_LO:     return "CLASS_LO";
      ADDR_CLASS_HI:     return "CLASS_HI";
      default:           return $sformatf("GAIN class %0d K%0d", (address - ADDR_GAIN) / 4, (address - ADDR_GAIN) % 4 + 1);
    endcase
  endfunction

  function automatic logic [31:0] written_bits(input logic [6:0] address);
    case (address)
      ADDR_CONTROL:                 return 32'h0000_0001;
      ADDR_IRQ_MASK:                return 32'h0000_007f;
      ADDR_CLASS_LO, ADDR_CLASS_HI: return 32'hffff_ffff;
      default:                      return 32'h0000_ffff;
    endcase
  endfunction

  task automatic reset_expected();
    for (int address = 0; address < 128; address++) begin
      expected[address] = '0;
    end
    expected[ADDR_ID] = expected_id;
    for (int class_number = 0; class_number < 4; class_number++) begin
      for (int gain = 0; gain < 3; gain++) begin
        expected[int'(ADDR_GAIN) + 4 * class_number + gain] = {16'd0, GAIN_RESET[class_number][gain]};
      end
    end
  endtask

  // ===========================================================================
  // Verdicts
  // ===========================================================================

  string case_name = "start";
  int    failures;
  int    case_failures;
  int    failed_cases;
  int    miso_faults;
  bit    miso_watch;
  int    edge_number;

  // spi_miso must stay 0 from the rise of rst_n inside a transfer until
  // spi_cs_n rises
  always @(spi_miso or miso_watch) begin
    if (miso_watch && spi_miso !== 1'b0) begin
      miso_faults++;
      failures++;
      if (miso_faults <= 4) begin
        $display("spi_reset: %s spi_miso %b after edge %0d, after rst_n rose, at %0.3f ns", case_name, spi_miso,
                 edge_number, $realtime);
      end
    end
  end

  task automatic begin_case(input string name);
    case_name     = name;
    case_failures = failures;
  endtask

  task automatic end_case();
    if (failures == case_failures) begin
      $display("spi_reset: case %s PASS", case_name);
    end else begin
      failed_cases++;
      $display("spi_reset: case %s FAIL", case_name);
    end
  endtask

  // A wrong but known value is taken as the expected one after its report, so
  // that it fails only the case that left it and not the cases after it
  task automatic compare(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] mask;
    mask = address == ADDR_STATUS ? STATUS_COMPARED : 32'hffff_ffff;
    if ($isunknown(value) || (value & mask) !== (expected[address] & mask)) begin
      failures++;
      $display("spi_reset: %s %s (0x%h) got %h, expected %h%s", case_name, register_name(address), address, value,
               expected[address] & mask, address == ADDR_STATUS ? $sformatf(" in bits %h", mask) : "");
      if (!$isunknown(value)) begin
        expected[address] = value;
      end
    end
  endtask

  // ===========================================================================
  // SPI host
  // ===========================================================================

  // spi_mosi changes SPI_MOSI_DELAY after each rising edge and spi_miso is
  // taken just before the next one. With cs_at_once, spi_cs_n rises
  // SPI_CS_AT_ONCE after the last edge.
  task automatic spi_shift(input int edge_total, input logic [40:0] mosi_bits, input real half_period,
                           input real cs_setup, input bit cs_at_once, output logic [31:0] received);
    received = '0;
    spi_mosi = mosi_bits[40];
    spi_cs_n = 1'b0;
    #(cs_setup);
    for (int number = 1; number <= edge_total; number++) begin
      if (number >= 10) begin
        received = {received[30:0], spi_miso};
      end
      spi_sclk    = 1'b1;
      edge_number = number;
      if (cs_at_once && number == edge_total) begin
        #(SPI_CS_AT_ONCE);
        miso_watch = 1'b0;
        spi_cs_n   = 1'b1;
        #(half_period - SPI_CS_AT_ONCE);
      end else begin
        #(SPI_MOSI_DELAY);
        spi_mosi = number <= 40 ? mosi_bits[40 - number] : 1'b0;
        #(half_period - SPI_MOSI_DELAY);
      end
      spi_sclk = 1'b0;
      #(half_period);
    end
    miso_watch  = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    edge_number = 0;
    #(SPI_CS_HIGH);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data, input bit cs_at_once);
    logic [31:0] unused;
    spi_shift(40, {1'b0, address, data, 1'b0}, SPI_HALF_FAST, SPI_CS_SETUP, cs_at_once, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_shift(41, {1'b1, address, 33'd0}, SPI_HALF_FAST, SPI_CS_SETUP, 1'b0, data);
  endtask

  // ===========================================================================
  // Steps
  // ===========================================================================

  // The expected values return to reset as rst_n falls
  task automatic pulse_reset(input bit inside_transfer);
    rst_n = 1'b0;
    reset_expected();
    #(RESET_LENGTH);
    rst_n      = 1'b1;
    miso_watch = inside_transfer;
  endtask

  task automatic check_registers();
    logic [31:0] value;
    for (int index = 0; index < CHECKED; index++) begin
      spi_read(CHECKED_ADDRESSES[index], value);
      compare(CHECKED_ADDRESSES[index], value);
    end
  endtask

  task automatic write_and_read(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] value;
    spi_write(address, data, 1'b0);
    expected[address] = data & written_bits(address);
    spi_read(address, value);
    compare(address, value);
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // spi_cs_n is high from time 0 and never fell before this write
  task automatic power_up();
    begin_case("c_power_up");
    #(RESET_FALL);
    pulse_reset(1'b0);
    #(RESET_TO_SPI);
    spi_write(ADDR_IRQ_MASK, POWER_UP_VALUE, 1'b0);
    expected[ADDR_IRQ_MASK] = POWER_UP_VALUE & written_bits(ADDR_IRQ_MASK);
    check_registers();
    write_and_read(ADDR_CLASS_HI, 32'h6b1d_e243);
    end_case();
  endtask

  // Both branches start as spi_cs_n falls, so the reset pulse is timed from
  // there: edge 1 comes SPI_CS_SETUP after it.
  task automatic cut_read(input string name, input logic [6:0] address, input logic [31:0] after);
    logic [31:0] received;
    begin_case(name);
    fork
      spi_shift(41, {1'b1, address, CUT_PATTERN}, SPI_HALF_SLOW, SPI_CS_SETUP, 1'b0, received);
      begin
        #(SPI_CS_SETUP + CUT_RESET_DELAY);
        pulse_reset(1'b1);
      end
    join
    check_registers();
    write_and_read(ADDR_CLASS_HI, after);
    end_case();
  endtask

  task automatic whole_write();
    logic [31:0] received;
    begin_case("b_whole_write");
    fork
      spi_shift(40, {1'b0, ADDR_IRQ_MASK, WHOLE_VALUE, 1'b0}, SPI_HALF_FAST,
                WHOLE_RESET_DELAY + RESET_LENGTH + WHOLE_EDGE_DELAY, 1'b0, received);
      begin
        #(WHOLE_RESET_DELAY);
        pulse_reset(1'b1);
      end
    join
    check_registers();
    write_and_read(ADDR_CLASS_HI, 32'h1e2d_3c4b);
    end_case();
  endtask

  task automatic cs_at_once();
    begin_case("d_cs_at_once");
    spi_write(ADDR_CLASS_LO, AT_ONCE_VALUE, 1'b1);
    expected[ADDR_CLASS_LO] = AT_ONCE_VALUE;
    check_registers();
    write_and_read(ADDR_CLASS_HI, 32'h8796_a5b4);
    end_case();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    #(RUN_LIMIT);
    $display("spi_reset: %s no end within %0.0f ns", case_name, RUN_LIMIT);
    $display("spi_reset: FAIL");
    $display("BENCH FAIL");
    $error("SPI reset run timed out");
    $finish;
  end

  initial begin
    if (!$value$plusargs("id=%h", expected_id)) begin
      $display("spi_reset: no +id=HEX given, the ID has no expected value");
      $display("spi_reset: FAIL");
      $display("BENCH FAIL");
      $error("no expected ID");
      $finish;
    end
    reset_expected();

    power_up();
    cut_read("a_class_lo", ADDR_CLASS_LO, 32'h5a69_7887);
    cut_read("a_irq_mask", ADDR_IRQ_MASK, 32'h0f1e_2d3c);
    cut_read("a_id", ADDR_ID, 32'hf0e1_d2c3);
    whole_write();
    cs_at_once();

    $display("spi_reset: clk at %0.2f ns, ID %h, %0d of 6 cases failed, %0d mismatches, %0.0f ns simulated",
             clk_period, expected_id, failed_cases, failures, $realtime);
    if (failures != 0) begin
      $display("spi_reset: FAIL");
      $display("BENCH FAIL");
      $error("SPI transfers met by a reset went wrong");
    end else begin
      $display("spi_reset: PASS");
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
