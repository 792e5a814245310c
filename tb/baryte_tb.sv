// =============================================================================
// baryte_tb.sv : self-checking bench of the Baryte-TRK chip
// =============================================================================
`timescale 1ns/1ps

module baryte_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  // Stimulus opcodes
  localparam logic [7:0] OP_LINK_BYTE  = 8'h01;
  localparam logic [7:0] OP_LINK_IDLE  = 8'h02;
  localparam logic [7:0] OP_SPI_WRITE  = 8'h03;
  localparam logic [7:0] OP_SPI_READ   = 8'h04;
  localparam logic [7:0] OP_READ_MASK  = 8'h05;
  localparam logic [7:0] OP_SPI_WAIT   = 8'h06;
  localparam logic [7:0] OP_WAIT_CMDS  = 8'h07;
  localparam logic [7:0] OP_RESET      = 8'h08;
  localparam logic [7:0] OP_BURST_MARK = 8'h09;
  localparam logic [7:0] OP_SPI_CS_GAP = 8'h0A;
  localparam logic [7:0] OP_CLK_STOP   = 8'h0B;
  localparam logic [7:0] OP_IRQ_CHECK  = 8'h0C;
  localparam logic [7:0] OP_SPI_CUT    = 8'h0D;
  localparam logic [7:0] OP_COMMENT    = 8'h0E;
  localparam logic [7:0] OP_END        = 8'h0F;
  localparam logic [7:0] OP_CMD_CUT    = 8'h10;
  localparam logic [7:0] OP_TEST_WRITE = 8'h11;

  // Case file depths
  localparam int STIM_DEPTH   = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 16;

  // Registers the bench follows
  localparam logic [6:0] ADDR_CONTROL  = 7'h01;
  localparam logic [6:0] ADDR_IRQ_MASK = 7'h04;

  // Times in ns
  localparam real CLK_PERIOD_DEFAULT = 8.5;
  localparam real CLK_OFFSET         = 1.3;
  localparam real LINK_HALF_PERIOD   = 10.0;
  localparam real LINK_OFFSET        = 3.7;
  localparam real SPI_HALF_PERIOD    = 50.0;
  localparam real SPI_OFFSET         = 7.3;
  localparam real SPI_MOSI_DELAY     = 40.0;
  localparam real SPI_CS_HIGH        = 100.0;
  localparam real SPI_TRANSFER_TIME  = 4500.0;
  localparam real RESET_OFFSET       = 5.1;
  localparam real RESET_SETTLE       = 80.0;
  localparam real WAIT_LIMIT         = 5.0e5;
  localparam real QUIET_TIME         = 2.0e4;

  // A tight release raises spi_cs_n one time step after edge 40, so that the edge is seen first.
  localparam real SPI_CS_TIGHT = 0.001;

  // LINK_RESET holds the link within this many clk periods of edge 40
  localparam int LINK_HOLD_CYCLES = 4;

  // Test-mode write: inputs change this long after a falling edge of clk, and the
  // entry takes a fixed number of link cycles
  localparam real TEST_INPUT_DELAY  = 0.5;
  localparam int  TEST_CS_EDGES     = 6;
  localparam int  TEST_WRITE_CYCLES = 32;

  localparam int COMMAND_BYTES     = 12;
  localparam int IRQ_SETTLE_CYCLES = 50;
  localparam int REPORT_LIMIT      = 30;

  // Burst states
  localparam int BURST_IDLE    = 0;
  localparam int BURST_ARMED   = 1;
  localparam int BURST_RUNNING = 2;
  localparam int BURST_DONE    = 3;

  // ===========================================================================
  // Chip
  // ===========================================================================

  logic       clk           = 1'b0;
  logic       rst_n         = 1'b1;
  logic       link_in_clk   = 1'b0;
  logic       link_in_frame = 1'b0;
  logic [7:0] link_in_data  = 8'h00;
  logic       spi_sclk      = 1'b0;
  logic       spi_cs_n      = 1'b0;
  logic       spi_mosi      = 1'b0;
  logic       test_mode     = 1'b0;
  logic       scan_en       = 1'b0;
  logic [7:0] scan_in       = 8'h00;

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

  real    clk_period = CLK_PERIOD_DEFAULT;
  longint clk_cycles = 0;

  // Core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = CLK_PERIOD_DEFAULT;
    end
    #(CLK_OFFSET);
    forever begin
      clk = ~clk;
      #(clk_period / 2.0);
    end
  end

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  // Link clock, held low while stopped
  bit link_phase   = 1'b0;
  bit link_stopped = 1'b0;

  initial begin
    #(LINK_OFFSET);
    forever begin
      link_phase  = ~link_phase;
      link_in_clk = link_phase && !link_stopped;
      #(LINK_HALF_PERIOD);
    end
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  string test_name   = "";
  int    error_count = 0;

  int commands_received = 0;
  int commands_cut      = 0;
  int command_errors    = 0;
  int spi_reads         = 0;
  int spi_read_errors   = 0;
  int output_errors     = 0;
  int irq_checks        = 0;

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (error_count == REPORT_LIMIT) begin
      $display("ERROR further errors are counted but not printed");
    end
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [63:0]  stimulus [STIM_DEPTH];
  logic [191:0] expected [EXPECT_DEPTH];
  int           stimulus_total = 0;
  int           expected_total = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string stim_path;
    string expect_path;

    stim_path   = $sformatf("tests/cases/%s/stim.hex", test_name);
    expect_path = $sformatf("tests/cases/%s/expect.hex", test_name);
    if (!file_exists(stim_path) || !file_exists(expect_path)) begin
      fail_now($sformatf("case files %s and %s not both found", stim_path, expect_path));
    end

    // Unwritten entries keep all ones, which no case line holds
    for (int index = 0; index < STIM_DEPTH; index++) begin
      stimulus[index] = '1;
    end
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expected[index] = '1;
    end
    $readmemh(stim_path, stimulus);
    $readmemh(expect_path, expected);

    while (stimulus_total < STIM_DEPTH && stimulus[stimulus_total] !== '1) begin
      stimulus_total++;
    end
    while (expected_total < EXPECT_DEPTH && expected[expected_total] !== '1) begin
      expected_total++;
    end
    if (stimulus_total == STIM_DEPTH || expected_total == EXPECT_DEPTH) begin
      fail_now("case file longer than the bench's arrays");
    end
    if (stimulus_total == 0 || stimulus[stimulus_total - 1][63:56] != OP_END) begin
      fail_now("stimulus does not end with END");
    end
  endtask

  // ===========================================================================
  // Command CRC
  // ===========================================================================

  // CRC-16/CCITT-FALSE of bytes 0 to 9, byte 0 in the top bits
  function automatic logic [15:0] command_crc(input logic [79:0] body);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int bit_index = 79; bit_index >= 0; bit_index--) begin
      if (crc[15] ^ body[bit_index]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // ===========================================================================
  // Reset and output checks
  // ===========================================================================

  int  reset_count     = 0;
  real reset_fall_time = 0.0;
  bit  outputs_live    = 1'b0;
  bit  link_reset_set  = 1'b0;
  real link_reset_time = 0.0;
  bit  irq_enabled     = 1'b0;
  bit  miso_in_use     = 1'b0;

  always @(negedge rst_n) begin
    reset_count++;
    reset_fall_time = $realtime;
    link_reset_set  = 1'b0;
    irq_enabled     = 1'b0;
    miso_in_use     = 1'b0;
  end

  // A transfer that spans the release may restart the edge count
  always @(posedge rst_n) begin
    outputs_live = outputs_live || reset_count > 0;
    if (spi_cs_n === 1'b0) begin
      miso_in_use = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0 && reset_count > 0 && $realtime - reset_fall_time >= RESET_SETTLE) begin
      outputs_live = 1'b1;
    end

    if (outputs_live) begin
      if ($isunknown({cmd_out_clk, cmd_out_frame, cmd_out_data, irq, spi_miso})) begin
        output_errors++;
        report_error($sformatf("unknown output: cmd_out_clk %b cmd_out_frame %b cmd_out_data %h irq %b spi_miso %b",
                               cmd_out_clk, cmd_out_frame, cmd_out_data, irq, spi_miso));
      end else if (rst_n === 1'b0 && $realtime - reset_fall_time >= RESET_SETTLE) begin
        if ({cmd_out_frame, cmd_out_data, irq, spi_miso} != '0) begin
          output_errors++;
          report_error($sformatf("output not 0 while rst_n is low: cmd_out_frame %b cmd_out_data %h irq %b spi_miso %b",
                                 cmd_out_frame, cmd_out_data, irq, spi_miso));
        end
      end else if (rst_n === 1'b1) begin
        if (irq && !irq_enabled) begin
          output_errors++;
          report_error("irq high although IRQ_MASK has not been written since reset");
        end
        if (spi_miso && !miso_in_use) begin
          output_errors++;
          report_error("spi_miso high outside a read transfer");
        end
      end
    end
  end

  // ===========================================================================
  // Command receiver
  // ===========================================================================

  clocking command_link @(posedge cmd_out_clk);
    default input #1step;
    input cmd_out_frame;
    input cmd_out_data;
  endclocking

  int          command_length       = 0;
  logic [95:0] command_bytes        = '0;
  int          cut_bytes            = 0;
  real         previous_edge_time   = 0.0;
  longint      previous_edge_cycles = 0;
  real         last_byte_time       = 0.0;
  longint      last_byte_cycles     = 0;

  // Burst
  int     burst_state        = BURST_IDLE;
  int     burst_target       = 0;
  int     burst_commands     = 0;
  real    burst_start_time   = 0.0;
  longint burst_start_cycles = 0;
  real    burst_end_time     = 0.0;
  longint burst_end_cycles   = 0;

  task automatic finish_command();
    int          index;
    logic [95:0] mask;
    logic [95:0] want;

    index = commands_received;

    // A command that LINK_RESET cuts short must show the first bytes of the expected one
    if (cut_bytes != 0) begin
      commands_received++;
      commands_cut++;
      if (command_length != cut_bytes || !link_reset_set) begin
        command_errors++;
        report_error($sformatf("command %0d has %0d bytes, expected to be cut by LINK_RESET after %0d",
                               index, command_length, cut_bytes));
      end else if (index >= expected_total) begin
        command_errors++;
        report_error($sformatf("cut command %0d unexpected: %0d expected", index, expected_total));
      end else begin
        mask = expected[index][191:96] >> (8 * (COMMAND_BYTES - cut_bytes));
        want = expected[index][95:0] >> (8 * (COMMAND_BYTES - cut_bytes));
        if ((command_bytes & mask) !== (want & mask)) begin
          command_errors++;
          report_error($sformatf("cut command %0d mismatch: got %h expected %h mask %h", index,
                                 command_bytes & mask, want & mask, mask));
        end
      end
      $display("note at %0.3f ns: command %0d cut off after %0d bytes by LINK_RESET", $realtime, index,
               command_length);
      cut_bytes = 0;
      return;
    end

    // Every other command that a reset cuts short is an error, as no case lets that happen
    if (command_length < COMMAND_BYTES && (rst_n !== 1'b1 || link_reset_set)) begin
      commands_cut++;
      command_errors++;
      report_error($sformatf("a command was cut off after %0d bytes by a reset, none expected", command_length));
      return;
    end

    commands_received++;

    if (command_length != COMMAND_BYTES) begin
      command_errors++;
      report_error($sformatf("command %0d has %0d bytes", index, command_length));
    end else if (command_crc(command_bytes[95:16]) != command_bytes[15:0]) begin
      command_errors++;
      report_error($sformatf("command %0d CRC mismatch: got %h, CRC of bytes 0 to 9 is %h",
                             index, command_bytes, command_crc(command_bytes[95:16])));
    end else if (index >= expected_total) begin
      command_errors++;
      report_error($sformatf("command %0d unexpected: got %h, %0d expected", index, command_bytes, expected_total));
    end else begin
      mask = expected[index][191:96];
      want = expected[index][95:0];
      if ((command_bytes & mask) !== (want & mask)) begin
        command_errors++;
        report_error($sformatf("command %0d mismatch: got %h expected %h mask %h", index, command_bytes, want, mask));
      end
    end

    // Burst end at the last byte of its n-th command
    if (burst_state == BURST_RUNNING && last_byte_time > burst_start_time) begin
      burst_commands++;
      if (burst_commands == burst_target) begin
        burst_end_time   = last_byte_time;
        burst_end_cycles = last_byte_cycles;
        burst_state      = BURST_DONE;
      end
    end
  endtask

  // A byte sampled at one edge was launched at the edge before
  initial begin
    forever begin
      @(command_link);
      if (outputs_live) begin
        if ($isunknown({command_link.cmd_out_frame, command_link.cmd_out_data})) begin
          command_errors++;
          report_error($sformatf("command link unknown: cmd_out_frame %b cmd_out_data %h",
                                 command_link.cmd_out_frame, command_link.cmd_out_data));
        end else if (command_link.cmd_out_frame) begin
          if (link_reset_set && $realtime - link_reset_time > LINK_HOLD_CYCLES * clk_period) begin
            command_errors++;
            report_error("cmd_out_frame high after LINK_RESET has taken hold");
          end
          if (command_length < COMMAND_BYTES) begin
            command_bytes = {command_bytes[87:0], command_link.cmd_out_data};
          end
          command_length++;
          last_byte_time   = previous_edge_time;
          last_byte_cycles = previous_edge_cycles;
        end else begin
          if (command_link.cmd_out_data != 8'h00) begin
            command_errors++;
            report_error($sformatf("cmd_out_data %h while cmd_out_frame is low", command_link.cmd_out_data));
          end
          if (command_length != 0) begin
            finish_command();
          end
          command_length = 0;
        end
      end
      previous_edge_time   = $realtime;
      previous_edge_cycles = clk_cycles;
    end
  end

  // ===========================================================================
  // SPI master
  // ===========================================================================

  typedef struct packed {
    logic        read;
    logic [6:0]  address;
    logic [31:0] data;
    logic [31:0] mask;
    logic        tight;
    logic [31:0] gap;
    logic        cut;
    logic [7:0]  cut_edges;
  } spi_job_t;

  logic [31:0] read_mask  = '1;
  logic [31:0] spi_cs_gap = 32'd50;
  spi_job_t    spi_jobs[$];
  int          spi_issued = 0;
  int          spi_done   = 0;

  task automatic spi_transfer(input spi_job_t job);
    int          edge_total;
    logic [40:0] mosi_bits;
    logic [31:0] received;
    logic        sample;
    int          reset_mark;
    bit          clean;

    edge_total = job.read ? 41 : 40;
    mosi_bits  = {job.read, job.address, job.read ? 32'd0 : job.data, 1'b0};
    received   = '0;

    #(SPI_OFFSET);
    reset_mark = reset_count;
    clean      = rst_n === 1'b1;
    if (job.read) begin
      miso_in_use = 1'b1;
    end
    spi_mosi = mosi_bits[40];
    spi_cs_n = 1'b0;
    #(real'(job.gap));

    // A cut transfer raises spi_cs_n one time step after its last edge and keeps it high for the minimum time
    if (job.cut) begin
      spi_cut(job, mosi_bits);
      return;
    end

    // Edges, spi_miso taken just ahead of each
    for (int number = 1; number <= edge_total; number++) begin
      sample   = spi_miso;
      spi_sclk = 1'b1;
      clean    = clean && rst_n === 1'b1 && reset_count == reset_mark;
      if (job.read && number >= 10) begin
        received = {received[30:0], sample};
      end else if (number >= 2 && clean && sample !== 1'b0) begin
        output_errors++;
        report_error($sformatf("spi_miso %b before edge %0d of a %s of address %h", sample, number,
                               job.read ? "read" : "write", job.address));
      end
      if (!job.read && number == 40 && job.address == ADDR_CONTROL && clean) begin
        link_reset_set  = job.data[0];
        link_reset_time = $realtime;
      end
      if (number == edge_total) begin
        break;
      end
      #(SPI_MOSI_DELAY);
      spi_mosi = mosi_bits[40 - number];
      #(SPI_HALF_PERIOD - SPI_MOSI_DELAY);
      spi_sclk = 1'b0;
      #(SPI_HALF_PERIOD);
    end

    // Release
    if (job.tight && !job.read) begin
      #(SPI_CS_TIGHT);
      spi_cs_n = 1'b1;
      #(SPI_HALF_PERIOD - SPI_CS_TIGHT);
      spi_sclk = 1'b0;
    end else begin
      #(SPI_HALF_PERIOD);
      spi_sclk = 1'b0;
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    clean    = clean && rst_n === 1'b1 && reset_count == reset_mark;
    if (clean && spi_miso !== 1'b0) begin
      output_errors++;
      report_error($sformatf("spi_miso %b after the last edge of a transfer to address %h", spi_miso, job.address));
    end else if (clean) begin
      miso_in_use = 1'b0;
    end

    if (job.read) begin
      spi_reads++;
      if ((received & job.mask) !== (job.data & job.mask)) begin
        spi_read_errors++;
        report_error($sformatf("SPI read %0d of address %h mismatch: got %h expected %h mask %h",
                               spi_reads - 1, job.address, received, job.data, job.mask));
      end
    end

    #(SPI_CS_HIGH);
  endtask

  task automatic spi_cut(input spi_job_t job, input logic [40:0] mosi_bits);
    for (int number = 1; number <= int'(job.cut_edges); number++) begin
      spi_sclk = 1'b1;
      if (number == int'(job.cut_edges)) begin
        break;
      end
      #(SPI_MOSI_DELAY);
      spi_mosi = mosi_bits[40 - number];
      #(SPI_HALF_PERIOD - SPI_MOSI_DELAY);
      spi_sclk = 1'b0;
      #(SPI_HALF_PERIOD);
    end
    #(SPI_CS_TIGHT);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;

    // spi_miso keeps the last bit of a cut read until the next transfer's first edge
    if (job.cut_edges != 8'd0) begin
      #(SPI_HALF_PERIOD - SPI_CS_TIGHT);
      spi_sclk = 1'b0;
      #(SPI_CS_HIGH - SPI_OFFSET - SPI_HALF_PERIOD + SPI_CS_TIGHT);
    end else begin
      #(SPI_CS_HIGH - SPI_OFFSET);
    end
  endtask

  // Transfers in the order issued
  initial begin
    spi_job_t job;
    forever begin
      wait (spi_issued != spi_done);
      job = spi_jobs.pop_front();
      spi_transfer(job);
      spi_done++;
    end
  end

  // ===========================================================================
  // Stimulus steps
  // ===========================================================================

  task automatic drive_byte(input logic [7:0] value);
    @(negedge link_in_clk);
    link_in_frame = 1'b1;
    link_in_data  = value;
  endtask

  task automatic drive_idle();
    @(negedge link_in_clk);
    link_in_frame = 1'b0;
    link_in_data  = 8'h00;
  endtask

  task automatic wait_spi_idle();
    real start;
    real limit;
    start = $realtime;
    limit = WAIT_LIMIT + SPI_TRANSFER_TIME * (spi_issued - spi_done);
    while (spi_issued != spi_done) begin
      drive_idle();
      if ($realtime - start > limit) begin
        fail_now("watchdog: an SPI transfer did not end");
      end
    end
  endtask

  task automatic issue_spi(input bit read, input logic [6:0] address, input logic [31:0] data, input bit tight,
                           input bit cut = 1'b0, input logic [7:0] cut_edges = 8'd0);
    spi_jobs.push_back('{read, address, data, read_mask, tight, spi_cs_gap, cut, cut_edges});
    spi_issued++;
    if (!read && address == ADDR_IRQ_MASK && data[6:0] != 7'd0) begin
      irq_enabled = 1'b1;
    end
  endtask

  task automatic check_irq(input logic level);
    repeat (IRQ_SETTLE_CYCLES) begin
      drive_idle();
    end
    irq_checks++;
    if (irq !== level) begin
      report_error($sformatf("irq check %0d: irq is %b, expected %b", irq_checks - 1, irq, level));
    end
  endtask

  task automatic wait_commands(input int unsigned count);
    real start;
    start = $realtime;
    while (commands_received < count) begin
      drive_idle();
      if ($realtime - start > WAIT_LIMIT) begin
        fail_now($sformatf("watchdog: %0d of %0d commands after %0.0f ns", commands_received, count, WAIT_LIMIT));
      end
    end
  endtask

  // The clock stops after a falling edge for whole periods, so that it restarts in phase
  task automatic stop_link_clock(input int unsigned periods);
    drive_idle();
    link_stopped = 1'b1;
    #(2.0 * LINK_HALF_PERIOD * real'(periods) - LINK_HALF_PERIOD / 2.0);
    link_stopped = 1'b0;
  endtask

  task automatic apply_reset(input int unsigned cycles);
    drive_idle();
    #(RESET_OFFSET);
    rst_n = 1'b0;
    repeat (cycles) begin
      drive_idle();
    end
    #(RESET_OFFSET);
    rst_n = 1'b1;
  endtask

  // A write in test mode, where clk clocks the SPI registers. spi_cs_n falls in func
  // mode, test_mode rises in a low phase of clk, each bit is set up in the low phase
  // before its rising edge, and test_mode falls in a low phase of both clocks after
  // edge 40, so that no clock multiplexer makes an edge of its own.
  task automatic test_write(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] bits;
    real         link_end;
    real         write_end;

    if (spi_issued != spi_done) begin
      fail_now("TEST_WRITE while an SPI transfer is in progress");
    end
    bits = {1'b0, address, data};
    fork
      begin
        repeat (TEST_WRITE_CYCLES) begin
          drive_idle();
        end
        link_end = $realtime;
      end
      begin
        @(negedge clk);
        #(TEST_INPUT_DELAY);
        spi_cs_n = 1'b0;
        spi_mosi = bits[39];
        repeat (TEST_CS_EDGES) begin
          @(negedge clk);
        end
        #(TEST_INPUT_DELAY);
        test_mode = 1'b1;

        for (int number = 1; number <= 40; number++) begin
          @(posedge clk);
          @(negedge clk);
          if (spi_miso !== 1'b0) begin
            output_errors++;
            report_error($sformatf("spi_miso %b after edge %0d of a test-mode write", spi_miso, number));
          end
          #(TEST_INPUT_DELAY);
          if (number < 40) begin
            spi_mosi = bits[39 - number];
          end
        end

        @(negedge link_in_clk);
        @(negedge clk);
        #(TEST_INPUT_DELAY);
        test_mode = 1'b0;
        spi_mosi  = 1'b0;
        spi_cs_n  = 1'b1;
        #(SPI_CS_HIGH);
        write_end = $realtime;
      end
    join
    if (write_end > link_end) begin
      fail_now("a test-mode write outlasted its link cycles");
    end
  endtask

  // ===========================================================================
  // Verdict
  // ===========================================================================

  task automatic print_summary();
    $display("SUMMARY test=%s: %0d of %0d commands, %0d command errors, %0d cut off, %0d SPI reads, %0d read errors, %0d irq checks, %0d output errors, %0d errors, %0.0f ns",
             test_name, commands_received, expected_total, command_errors, commands_cut, spi_reads, spi_read_errors,
             irq_checks, output_errors, error_count, $realtime);
  endtask

  task automatic fail_now(input string message);
    report_error(message);
    print_summary();
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  task automatic finish_run();
    if (burst_state == BURST_DONE) begin
      $display("FIGURE burst_cycles %0d", burst_end_cycles - burst_start_cycles);
      $display("FIGURE burst_start_ns %0d", longint'($floor(burst_start_time)));
      $display("FIGURE burst_end_ns %0d", longint'($ceil(burst_end_time)));
    end
    print_summary();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  real run_limit = 0.0;

  // Watchdog over the whole run
  initial begin
    wait (run_limit > 0.0);
    #(run_limit);
    fail_now($sformatf("watchdog: the run exceeded %0.0f ns", run_limit));
  end

  initial begin
    logic [7:0]  opcode;
    logic [55:0] operand;
    int          index;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail_now("no +test=NAME given");
    end
    load_cases();
    $display("baryte_tb: test %s, %0d stimulus entries, %0d expected commands, clk period %0.3f ns",
             test_name, stimulus_total, expected_total, clk_period);

    // Run limit from the stimulus
    run_limit = QUIET_TIME + WAIT_LIMIT;
    for (index = 0; index < stimulus_total; index++) begin
      operand = stimulus[index][55:0];
      case (stimulus[index][63:56])
        OP_LINK_BYTE:                          run_limit += 2.0 * LINK_HALF_PERIOD;
        OP_IRQ_CHECK:                          run_limit += 2.0 * LINK_HALF_PERIOD * IRQ_SETTLE_CYCLES;
        OP_LINK_IDLE, OP_RESET, OP_CLK_STOP:   run_limit += 2.0 * LINK_HALF_PERIOD * (real'(operand[31:0]) + 2.0);
        OP_SPI_WRITE, OP_SPI_READ, OP_SPI_CUT: run_limit += SPI_TRANSFER_TIME;
        OP_TEST_WRITE:                         run_limit += 2.0 * LINK_HALF_PERIOD * TEST_WRITE_CYCLES;
        OP_SPI_WAIT, OP_WAIT_CMDS, OP_END:     run_limit += WAIT_LIMIT;
        default:                               run_limit += 0.0;
      endcase
    end

    // Power-on reset, held until the first RESET entry releases it. spi_cs_n starts low and rises with it, so
    // that a reset made of rst_n and spi_cs_n falls too and does not rest on the simulator's start values.
    #0.5;
    rst_n    = 1'b0;
    spi_cs_n = 1'b1;
    if (stimulus[0][63:56] != OP_RESET) begin
      apply_reset(16);
    end

    for (index = 0; index < stimulus_total; index++) begin
      opcode  = stimulus[index][63:56];
      operand = stimulus[index][55:0];
      case (opcode)
        OP_LINK_BYTE: begin
          drive_byte(operand[7:0]);
          if (burst_state == BURST_ARMED && stimulus[index + 1][63:56] != OP_LINK_BYTE) begin
            burst_state        = BURST_RUNNING;
            burst_start_time   = $realtime;
            burst_start_cycles = clk_cycles;
          end
        end
        OP_LINK_IDLE: begin
          repeat (operand[31:0]) begin
            drive_idle();
          end
        end
        OP_SPI_WRITE:  issue_spi(1'b0, operand[38:32], operand[31:0], operand[40]);
        OP_SPI_READ:   issue_spi(1'b1, operand[38:32], operand[31:0], 1'b0);
        OP_SPI_CUT: begin
          if (operand[47:40] > (operand[48] ? 8'd40 : 8'd39)) begin
            fail_now($sformatf("SPI_CUT with %0d edges is not cut short", operand[47:40]));
          end
          issue_spi(operand[48], operand[38:32], operand[31:0], 1'b0, 1'b1, operand[47:40]);
        end
        OP_READ_MASK:  read_mask = operand[31:0];
        OP_SPI_WAIT:   wait_spi_idle();
        OP_WAIT_CMDS:  wait_commands(operand[31:0]);
        OP_RESET:      apply_reset(operand[31:0]);
        OP_SPI_CS_GAP: spi_cs_gap = operand[31:0];
        OP_CLK_STOP:   stop_link_clock(operand[31:0]);
        OP_IRQ_CHECK:  check_irq(operand[0]);
        OP_BURST_MARK: begin
          if (operand[15:0] == 16'd0) begin
            fail_now("BURST_MARK with no command count");
          end
          if (burst_state == BURST_IDLE) begin
            burst_state  = BURST_ARMED;
            burst_target = operand[15:0];
          end
        end
        OP_CMD_CUT: begin
          if (operand[7:0] == 8'd0 || operand[7:0] >= COMMAND_BYTES || cut_bytes != 0) begin
            fail_now($sformatf("CMD_CUT of %0d bytes, with %0d still declared", operand[7:0], cut_bytes));
          end
          cut_bytes = operand[7:0];
        end
        OP_TEST_WRITE: test_write(operand[38:32], operand[31:0]);
        OP_COMMENT:    $display("section %s at %0.0f ns", operand, $realtime);
        OP_END: begin
          break;
        end
        default: begin
          fail_now($sformatf("stimulus entry %0d has unknown opcode %h", index, opcode));
        end
      endcase
    end

    // Drain and stay quiet
    wait_spi_idle();
    wait_commands(expected_total);
    repeat (int'(QUIET_TIME / (2.0 * LINK_HALF_PERIOD))) begin
      drive_idle();
    end

    if (commands_received != expected_total) begin
      report_error($sformatf("%0d commands received, %0d expected", commands_received, expected_total));
    end
    if (command_length != 0) begin
      report_error($sformatf("a command of %0d bytes is still open at the end", command_length));
    end
    if (cut_bytes != 0) begin
      report_error($sformatf("a command cut after %0d bytes was declared and never came", cut_bytes));
    end
    if (burst_state == BURST_ARMED || burst_state == BURST_RUNNING) begin
      report_error($sformatf("the marked burst saw %0d of %0d commands", burst_commands, burst_target));
    end
    finish_run();
  end

endmodule
