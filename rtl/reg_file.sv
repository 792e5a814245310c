// =============================================================================
// reg_file.sv : registers, gain banks, status and interrupt
// =============================================================================
module reg_file #(
  parameter int SURVIVORS = baryte_pkg::SURVIVORS
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // SPI side
  input  wire         spi_write_toggle,
  input  wire [6:0]   spi_write_addr,
  input  wire [31:0]  spi_write_data,
  input  wire         spi_read_toggle,
  input  wire [6:0]   spi_read_addr,
  output reg  [31:0]  read_word,

  // Control
  output reg          link_reset,
  output reg          irq,

  // Classes and gains
  output reg          active_bank,
  output wire [63:0]  channel_class,
  output wire [383:0] gain_table,
  input  wire         bank_take,
  input  wire         bank_take_id,
  input  wire         bank_free,
  input  wire         bank_free_id,

  // Events and state
  input  wire         ev_crc_error,
  input  wire         ev_overrun,
  input  wire         ev_epoch_gap,
  input  wire         ev_frame_good,
  input  wire         ev_command_dropped,
  input  wire         commands_held,
  input  wire         engine_idle,
  input  wire         queue_empty,

  // MBIST
  output reg          mbist_start,
  input  wire         mbist_busy,
  input  wire         mbist_done,
  input  wire [8:0]   mbist_fail
);

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CONTROL      = 7'h01;
  localparam logic [6:0] ADDR_ACTION       = 7'h02;
  localparam logic [6:0] ADDR_STATUS       = 7'h03;
  localparam logic [6:0] ADDR_IRQ_MASK     = 7'h04;
  localparam logic [6:0] ADDR_MBIST_RESULT = 7'h05;
  localparam logic [6:0] ADDR_FRAME_COUNT  = 7'h06;
  localparam logic [6:0] ADDR_CLASS_LO     = 7'h08;
  localparam logic [6:0] ADDR_CLASS_HI     = 7'h09;

  // Chip and base layer revision in ID bits 31:8, metal revision in bits 7:4
  localparam logic [23:0] BASE_ID        = {16'h4254, 8'(baryte_pkg::BASE_LAYERS)};
  localparam logic [3:0]  METAL_REVISION = 4'd0;
  localparam logic [31:0] ID_VALUE       = {BASE_ID, METAL_REVISION, 4'(SURVIVORS)};

  // Gain reset values, K1 K2 K3 for classes 0 to 3
  localparam logic [15:0] GAIN_RESET [12] = '{
    16'h1000, 16'h0200, 16'h0010,
    16'h2000, 16'h0400, 16'h0020,
    16'h3000, 16'h0800, 16'h0040,
    16'h4000, 16'h1000, 16'h0080
  };

  // ===========================================================================
  // SPI requests
  // ===========================================================================

  wire write_toggle_sync;
  wire read_toggle_sync;
  reg  write_toggle_seen;
  reg  read_toggle_seen;

  sync_bit u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_write_toggle),
    .q     (write_toggle_sync)
  );

  sync_bit u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_read_toggle),
    .q     (read_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen  <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_sync;
      read_toggle_seen  <= read_toggle_sync;
    end
  end

  // The holding word is still from its toggle until the next transfer
  wire write_strobe = write_toggle_sync != write_toggle_seen;
  wire read_strobe  = read_toggle_sync != read_toggle_seen;

  wire write_control  = write_strobe && spi_write_addr == ADDR_CONTROL;
  wire write_action   = write_strobe && spi_write_addr == ADDR_ACTION;
  wire write_status   = write_strobe && spi_write_addr == ADDR_STATUS;
  wire write_irq_mask = write_strobe && spi_write_addr == ADDR_IRQ_MASK;
  wire write_class_lo = write_strobe && spi_write_addr == ADDR_CLASS_LO;
  wire write_class_hi = write_strobe && spi_write_addr == ADDR_CLASS_HI;
  wire write_gain     = write_strobe && spi_write_addr[6:4] == 3'b001 &&
                        spi_write_addr[1:0] != 2'b11;

  // ===========================================================================
  // Control, classes and masks
  // ===========================================================================

  // Gates of registers with a reset value also open while rst_n is low, so
  // that the reset meets a clock edge in simulation as it did before gating
  wire reset_open = !rst_n;

  reg [6:0]  irq_mask;
  reg [31:0] class_lo;
  reg [31:0] class_hi;
  wire       class_lo_clk;
  wire       class_hi_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset <= 1'b0;
      irq_mask   <= 7'd0;
    end else begin
      if (write_control) begin
        link_reset <= spi_write_data[0];
      end
      if (write_irq_mask) begin
        irq_mask <= spi_write_data[6:0];
      end
    end
  end

  clock_gate u_class_lo_gate (
    .clk_in  (clk),
    .enable  (write_class_lo || reset_open),
    .scan_en (scan_en),
    .clk_out (class_lo_clk)
  );

  clock_gate u_class_hi_gate (
    .clk_in  (clk),
    .enable  (write_class_hi || reset_open),
    .scan_en (scan_en),
    .clk_out (class_hi_clk)
  );

  always_ff @(posedge class_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      class_lo <= 32'd0;
    end else begin
      class_lo <= spi_write_data;
    end
  end

  always_ff @(posedge class_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      class_hi <= 32'd0;
    end else begin
      class_hi <= spi_write_data;
    end
  end

  assign channel_class = {class_hi, class_lo};

  // ===========================================================================
  // Gain banks
  // ===========================================================================

  wire [15:0] gain [2][12];
  reg  [6:0]  bank_windows [2];

  wire shadow_bank = !active_bank;
  wire shadow_busy = bank_windows[shadow_bank] != 7'd0;
  wire gain_commit = write_action && spi_write_data[1];
  wire gain_store  = write_gain && !shadow_busy;
  wire gain_drop   = write_gain && shadow_busy;

  // Class c, gain g at index 3c + g
  function automatic logic [3:0] gain_index(input logic [3:0] addr);
    return {1'b0, addr[3:2], 1'b0} + {2'd0, addr[3:2]} + {2'd0, addr[1:0]};
  endfunction

  wire [3:0] write_gain_index = gain_index(spi_write_addr[3:0]);
  wire [3:0] read_gain_index  = gain_index(spi_read_addr[3:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
    end else if (gain_commit) begin
      active_bank <= !active_bank;
    end
  end

  // One clock gate per gain word, open only for the SPI write that stores it
  for (genvar b = 0; b < 2; b++) begin : g_gain_bank
    for (genvar i = 0; i < 12; i++) begin : g_gain_word
      wire        word_clk;
      reg  [15:0] word;

      clock_gate u_gate (
        .clk_in  (clk),
        .enable  ((gain_store && shadow_bank == 1'(b) && write_gain_index == 4'(i)) || reset_open),
        .scan_en (scan_en),
        .clk_out (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= GAIN_RESET[i];
        end else begin
          word <= spi_write_data[15:0];
        end
      end

      assign gain[b][i] = word;
      assign gain_table[16 * (b * 12 + i) +: 16] = word;
    end
  end

  // Windows queued or in flight on each bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_windows[0] <= 7'd0;
      bank_windows[1] <= 7'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_windows[b] <= bank_windows[b] + 7'(bank_take && bank_take_id == 1'(b)) -
                           7'(bank_free && bank_free_id == 1'(b));
      end
    end
  end

  // ===========================================================================
  // MBIST start
  // ===========================================================================

  reg [9:0] mbist_result;

  wire lane_idle    = engine_idle && queue_empty;
  wire mbist_ask    = write_action && spi_write_data[0];
  wire mbist_accept = mbist_ask && link_reset && lane_idle && !mbist_busy;
  wire mbist_refuse = mbist_ask && !mbist_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start  <= 1'b0;
      mbist_result <= 10'd0;
    end else begin
      mbist_start <= mbist_accept;
      if (mbist_accept) begin
        mbist_result <= 10'd0;
      end else if (mbist_done) begin
        mbist_result <= {mbist_fail == 9'd0, mbist_fail};
      end
    end
  end

  // ===========================================================================
  // Status and interrupt
  // ===========================================================================

  reg  [6:0]  status;
  reg  [15:0] good_frames;
  reg  [15:0] bad_frames;

  // Commands still held on the core side are lost when LINK_RESET rises
  wire link_reset_rise = write_control && spi_write_data[0] && !link_reset;
  wire reset_drop      = link_reset_rise && commands_held;

  wire [6:0] status_event = {ev_command_dropped || reset_drop, gain_drop, mbist_done, mbist_refuse,
                             ev_epoch_gap, ev_overrun, ev_crc_error};
  wire [6:0] status_clear = write_status ? spi_write_data[6:0] : 7'd0;

  // An event in the cycle of its clear keeps the bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 7'd0;
      irq    <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_event;
      irq    <= (status & irq_mask) != 7'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_frames <= 16'd0;
      bad_frames  <= 16'd0;
    end else begin
      if (ev_frame_good) begin
        good_frames <= good_frames + 16'd1;
      end
      if (ev_crc_error) begin
        bad_frames <= bad_frames + 16'd1;
      end
    end
  end

  // ===========================================================================
  // Read word
  // ===========================================================================

  reg [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (spi_read_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {31'd0, link_reset};
      ADDR_STATUS:       read_value = {12'd0, active_bank, shadow_busy, lane_idle, mbist_busy,
                                       9'd0, status};
      ADDR_IRQ_MASK:     read_value = {25'd0, irq_mask};
      ADDR_MBIST_RESULT: read_value = {15'd0, mbist_result[9], 7'd0, mbist_result[8:0]};
      ADDR_FRAME_COUNT:  read_value = {bad_frames, good_frames};
      ADDR_CLASS_LO:     read_value = class_lo;
      ADDR_CLASS_HI:     read_value = class_hi;
      default: begin
        if (spi_read_addr[6:4] == 3'b001 && spi_read_addr[1:0] != 2'b11) begin
          read_value = {16'd0, gain[shadow_bank][read_gain_index]};
        end
      end
    endcase
  end

  // Held until the next read request, and shifted out by spi_slave
  wire read_word_clk;

  clock_gate u_read_gate (
    .clk_in  (clk),
    .enable  (read_strobe || reset_open),
    .scan_en (scan_en),
    .clk_out (read_word_clk)
  );

  always_ff @(posedge read_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 32'd0;
    end else begin
      read_word <= read_value;
    end
  end

endmodule
