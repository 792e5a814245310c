// =============================================================================
// window_buffer.sv : channel windows, sample writes and ready queue
// =============================================================================
module window_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // Link records
  input  wire        record_valid,
  output wire        record_ready,
  input  wire [34:0] record_data,
  input  wire        link_reset,

  // Ready queue
  output wire        win_valid,
  input  wire        win_ready,
  output wire [4:0]  win_channel,
  output wire        win_side,
  output wire        win_coast,
  output wire        win_overrun,
  output wire        win_fresh,
  output wire [4:0]  win_elapsed,
  output wire [1:0]  win_class,
  output wire        win_bank,
  output wire        queue_empty,

  // Sample fetch
  input  wire        fetch_req,
  input  wire        fetch_side,
  input  wire [8:0]  fetch_addr,
  output wire        fetch_grant,

  // Side release
  input  wire        release_valid,
  input  wire [4:0]  release_channel,
  input  wire        release_side,

  // Window SRAMs
  output wire        win0_enable,
  output wire        win0_write,
  output wire [8:0]  win0_addr,
  output wire [63:0] win0_wdata,
  output wire [63:0] win0_wmask,
  output wire        win1_enable,
  output wire        win1_write,
  output wire [8:0]  win1_addr,
  output wire [63:0] win1_wdata,
  output wire [63:0] win1_wmask,

  // Classes and gain banks
  input  wire [63:0] channel_class,
  input  wire        active_bank,
  output reg         bank_take,
  output reg         bank_take_id,

  // Events
  output reg         ev_crc_error,
  output reg         ev_overrun,
  output reg         ev_epoch_gap,
  output reg         ev_frame_good,

  // MBIST
  input  wire        mbist_busy,
  input  wire        mbist_done
);

  localparam logic [2:0] KIND_EPOCH  = 3'd0;
  localparam logic [2:0] KIND_ACTIVE = 3'd1;
  localparam logic [2:0] KIND_CLOSE  = 3'd2;
  localparam logic [2:0] KIND_SAMPLE = 3'd3;
  localparam logic [2:0] KIND_END    = 3'd4;

  localparam int QUEUE_DEPTH = 64;
  localparam int ENTRY_BITS  = 17;

  // ===========================================================================
  // Per-channel state
  // ===========================================================================

  reg [31:0] active;
  reg [4:0]  count [32];
  reg [31:0] side;
  reg [31:0] held0;
  reg [31:0] held1;
  reg [31:0] damaged;
  reg [31:0] overrun;
  reg [31:0] fresh;
  reg [31:0] dropped;

  // Frame header and epoch
  reg [15:0] epoch_field;
  reg [31:0] active_field;
  reg [31:0] close_field;
  reg [15:0] last_epoch;
  reg        last_epoch_valid;
  reg [4:0]  sample_index;
  reg        discarding;

  // Frame-end sequencer
  reg        proc_run;
  reg [4:0]  proc_channel;
  reg        frame_bad;
  reg [5:0]  gap_low;
  reg        gap_big;
  reg        gap_many;

  // Write-back stage of the frame end
  reg        back_valid;
  reg [4:0]  back_channel;
  reg        back_active;
  reg [4:0]  back_count;
  reg        back_side;
  reg        back_damaged;
  reg        back_overrun;
  reg        back_fresh;
  reg        back_push;
  reg        back_overrun_event;
  reg [ENTRY_BITS-1:0] back_entry;

  // Sample write stage
  reg        write_valid;
  reg        write_side;
  reg [8:0]  write_addr;
  reg        write_upper;
  reg [31:0] write_data;

  // Ready queue
  wire [ENTRY_BITS-1:0] queue_mem [QUEUE_DEPTH];
  reg [5:0]            queue_write;
  reg [5:0]            queue_read;
  reg [6:0]            queue_fill;
  reg                  head_valid;
  reg [ENTRY_BITS-1:0] head_entry;

  wire queue_full = queue_fill[6];
  wire queue_push = back_push && !queue_full;
  wire head_pop   = head_valid && win_ready;
  wire head_load  = queue_fill != 7'd0 && (!head_valid || head_pop);

  // ===========================================================================
  // Record intake
  // ===========================================================================

  wire [2:0]  record_kind = record_data[34:32];
  wire [31:0] record_word = record_data[31:0];

  assign record_ready = !proc_run && !back_valid;

  wire record_take = record_valid && record_ready;
  wire record_use  = record_take && !mbist_busy && !discarding;
  wire take_epoch  = record_use && record_kind == KIND_EPOCH;
  wire take_active = record_use && record_kind == KIND_ACTIVE;
  wire take_close  = record_use && record_kind == KIND_CLOSE;
  wire take_sample = record_use && record_kind == KIND_SAMPLE;
  wire take_end    = record_use && record_kind == KIND_END;

  // A frame whose start fell into an MBIST run is skipped up to its END record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (link_reset) begin
      discarding <= 1'b0;
    end else if (record_take && (mbist_busy || discarding)) begin
      discarding <= record_kind != KIND_END;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_field  <= 16'd0;
      active_field <= 32'd0;
      close_field  <= 32'd0;
    end else begin
      if (take_epoch) begin
        epoch_field <= record_word[15:0];
      end
      if (take_active) begin
        active_field <= record_word;
      end else if (proc_run) begin
        active_field <= {1'b0, active_field[31:1]};
      end
      if (take_close) begin
        close_field <= record_word;
      end else if (proc_run) begin
        close_field <= {1'b0, close_field[31:1]};
      end
    end
  end

  // Samples arrive in channel order. A cut frame starts over at channel 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 5'd0;
    end else if (mbist_done || take_end || (link_reset && !proc_run)) begin
      sample_index <= 5'd0;
    end else if (take_sample) begin
      sample_index <= sample_index + 5'd1;
    end
  end

  // ===========================================================================
  // Sample writes
  // ===========================================================================

  wire       sample_side  = side[sample_index];
  wire [4:0] sample_count = count[sample_index];
  wire       sample_held  = sample_side ? held1[sample_index] : held0[sample_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take_sample && !sample_held;
    end
  end

  always_ff @(posedge clk) begin
    if (take_sample) begin
      write_side  <= sample_side;
      write_addr  <= {sample_index, sample_count[4:1]};
      write_upper <= sample_count[0];
      write_data  <= record_word;
    end
  end

  // The link write wins the port of its side and the fetch retries
  wire link_write0 = write_valid && !write_side && !mbist_busy;
  wire link_write1 = write_valid &&  write_side && !mbist_busy;

  assign fetch_grant = fetch_req && !mbist_busy &&
                       !(write_valid && write_side == fetch_side);

  wire fetch0 = fetch_grant && !fetch_side;
  wire fetch1 = fetch_grant &&  fetch_side;

  wire [63:0] write_word = {write_data, write_data};
  wire [63:0] write_mask = write_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  assign win0_enable = link_write0 || fetch0;
  assign win0_write  = link_write0;
  assign win0_addr   = link_write0 ? write_addr : fetch_addr;
  assign win0_wdata  = write_word;
  assign win0_wmask  = write_mask;

  assign win1_enable = link_write1 || fetch1;
  assign win1_write  = link_write1;
  assign win1_addr   = link_write1 ? write_addr : fetch_addr;
  assign win1_wdata  = write_word;
  assign win1_wmask  = write_mask;

  // ===========================================================================
  // Frame end
  // ===========================================================================

  // Epoch distance, taken when the END record is read
  wire [15:0] epoch_step = last_epoch_valid ? epoch_field - last_epoch : 16'd1;
  wire        frame_good = record_word[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bad        <= 1'b0;
      gap_low          <= 6'd0;
      gap_big          <= 1'b0;
      gap_many         <= 1'b0;
      last_epoch       <= 16'd0;
      last_epoch_valid <= 1'b0;
      ev_frame_good    <= 1'b0;
      ev_crc_error     <= 1'b0;
      ev_epoch_gap     <= 1'b0;
    end else begin
      ev_frame_good <= take_end && frame_good;
      ev_crc_error  <= take_end && !frame_good;
      ev_epoch_gap  <= take_end && frame_good && last_epoch_valid && epoch_step != 16'd1;
      if (mbist_done) begin
        last_epoch_valid <= 1'b0;
      end else if (take_end) begin
        frame_bad <= !frame_good;
        if (frame_good) begin
          gap_low          <= epoch_step[5:0];
          gap_big          <= epoch_step == 16'd0 || epoch_step[15:6] != 10'd0;
          gap_many         <= epoch_step != 16'd1;
          last_epoch       <= epoch_field;
          last_epoch_valid <= 1'b1;
        end else begin
          gap_low    <= 6'd1;
          gap_big    <= 1'b0;
          gap_many   <= 1'b0;
          last_epoch <= last_epoch + 16'd1;
        end
      end
    end
  end

  // One channel a cycle, 0 to 31
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_run     <= 1'b0;
      proc_channel <= 5'd0;
    end else if (take_end) begin
      proc_run     <= 1'b1;
      proc_channel <= 5'd0;
    end else if (proc_run) begin
      proc_run     <= proc_channel != 5'd31;
      proc_channel <= proc_channel + 5'd1;
    end
  end

  // Visited channel
  wire       cur_active  = active[proc_channel];
  wire [4:0] cur_count   = count[proc_channel];
  wire       cur_side    = side[proc_channel];
  wire       cur_damaged = damaged[proc_channel];
  wire       cur_overrun = overrun[proc_channel];
  wire       cur_fresh   = fresh[proc_channel];
  wire       cur_dropped = dropped[proc_channel];
  wire [1:0] cur_class   = channel_class[{proc_channel, 1'b0} +: 2];
  wire       cur_held    = cur_side ? held1[proc_channel] : held0[proc_channel];

  // A bad frame counts as the next epoch with no close bit
  wire bit_active = frame_bad ? cur_active : active_field[0];
  wire bit_close  = !frame_bad && close_field[0];

  wire [6:0] span       = gap_big ? 7'd64 : {2'd0, cur_count} + {1'b0, gap_low};
  wire       span_short = span <= 7'd20;
  wire       span_one   = span <= 7'd39;
  wire       span_full  = span == 7'd20;

  // Next state and close entry of the visited channel
  reg        next_active;
  reg [4:0]  next_count;
  reg        next_side;
  reg        next_damaged;
  reg        next_overrun;
  reg        next_fresh;
  reg        next_push;
  reg        next_overrun_event;
  reg        entry_coast;
  reg        entry_overrun;
  reg        entry_fresh;
  reg [4:0]  entry_elapsed;

  always_comb begin
    next_active        = cur_active;
    next_count         = cur_count;
    next_side          = cur_side;
    next_damaged       = cur_damaged;
    next_overrun       = cur_overrun;
    next_fresh         = cur_fresh;
    next_push          = 1'b0;
    next_overrun_event = 1'b0;
    entry_coast        = 1'b1;
    entry_overrun      = cur_overrun || cur_dropped;
    entry_fresh        = cur_fresh;
    entry_elapsed      = 5'd20;

    if (!bit_active) begin
      // Channel off, open window dropped without a command
      next_active  = 1'b0;
      next_count   = 5'd0;
      next_damaged = 1'b0;
      next_overrun = 1'b0;
      next_fresh   = 1'b0;
    end else if (!cur_active) begin
      // Channel on, fresh window holding this sample
      next_active        = 1'b1;
      next_count         = 5'd1;
      next_damaged       = cur_dropped;
      next_overrun       = cur_dropped;
      next_fresh         = 1'b1;
      next_overrun_event = cur_dropped;
      entry_overrun      = cur_dropped;
      entry_fresh        = 1'b1;
      entry_elapsed      = 5'd1;
      if (bit_close) begin
        next_push    = 1'b1;
        next_side    = !cur_side;
        next_count   = 5'd0;
        next_damaged = 1'b0;
        next_overrun = 1'b0;
        next_fresh   = 1'b0;
      end
    end else if (span_short) begin
      next_count         = span[4:0];
      next_damaged       = cur_damaged || gap_many || frame_bad || cur_dropped;
      next_overrun       = cur_overrun || cur_dropped;
      next_overrun_event = cur_dropped;
      entry_elapsed      = span[4:0];
      entry_coast        = next_damaged || (bit_close != span_full);
      if (bit_close || span_full) begin
        next_push    = 1'b1;
        next_side    = !cur_side;
        next_count   = 5'd0;
        next_damaged = 1'b0;
        next_overrun = 1'b0;
        next_fresh   = 1'b0;
      end
    end else begin
      // Gap across a window end, closed and reopened damaged
      next_push          = 1'b1;
      next_side          = !cur_side;
      next_damaged       = 1'b1;
      next_overrun       = 1'b0;
      next_overrun_event = cur_dropped;
      if (span_one) begin
        next_count = span[4:0] - 5'd20;
        next_fresh = 1'b0;
      end else begin
        next_count = 5'd1;
        next_fresh = 1'b1;
      end
    end

    // A close into a side that is still held would queue a third window of
    // the channel, so the window is discarded and the channel restarts.
    if (next_push && cur_held) begin
      next_push          = 1'b0;
      next_side          = cur_side;
      next_damaged       = 1'b1;
      next_overrun       = 1'b1;
      next_fresh         = 1'b1;
      next_overrun_event = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_valid         <= 1'b0;
      back_push          <= 1'b0;
      back_overrun_event <= 1'b0;
    end else begin
      back_valid         <= proc_run;
      back_push          <= proc_run && next_push;
      back_overrun_event <= proc_run && next_overrun_event;
    end
  end

  always_ff @(posedge clk) begin
    if (proc_run) begin
      back_channel <= proc_channel;
      back_active  <= next_active;
      back_count   <= next_count;
      back_side    <= next_side;
      back_damaged <= next_damaged;
      back_overrun <= next_overrun;
      back_fresh   <= next_fresh;
      back_entry   <= {active_bank, cur_class, entry_elapsed, entry_fresh,
                       entry_overrun, entry_coast, cur_side, proc_channel};
    end
  end

  wire       back_entry_side = back_entry[5];
  wire       back_entry_bank = back_entry[16];

  // ===========================================================================
  // Per-channel state update
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 32'd0;
      side    <= 32'd0;
      damaged <= 32'd0;
      overrun <= 32'd0;
      fresh   <= 32'd0;
      dropped <= 32'd0;
      for (int c = 0; c < 32; c++) begin
        count[c] <= 5'd0;
      end
    end else if (mbist_done) begin
      active  <= 32'd0;
      side    <= 32'd0;
      damaged <= 32'd0;
      overrun <= 32'd0;
      fresh   <= 32'd0;
      dropped <= 32'd0;
      for (int c = 0; c < 32; c++) begin
        count[c] <= 5'd0;
      end
    end else begin
      if (back_valid) begin
        active[back_channel]  <= back_active;
        count[back_channel]   <= back_count;
        side[back_channel]    <= back_side;
        damaged[back_channel] <= back_damaged;
        overrun[back_channel] <= back_overrun;
        fresh[back_channel]   <= back_fresh;
        dropped[back_channel] <= 1'b0;
      end else if (link_reset && !proc_run) begin
        dropped <= 32'd0;
      end else if (take_sample && sample_held) begin
        dropped[sample_index] <= 1'b1;
      end
    end
  end

  // A close and a release of the same side in one cycle leave it held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held0 <= 32'd0;
      held1 <= 32'd0;
    end else if (mbist_done) begin
      held0 <= 32'd0;
      held1 <= 32'd0;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (queue_push && back_channel == 5'(c) && !back_entry_side) begin
          held0[c] <= 1'b1;
        end else if (release_valid && release_channel == 5'(c) && !release_side) begin
          held0[c] <= 1'b0;
        end
        if (queue_push && back_channel == 5'(c) && back_entry_side) begin
          held1[c] <= 1'b1;
        end else if (release_valid && release_channel == 5'(c) && release_side) begin
          held1[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overrun   <= 1'b0;
      bank_take    <= 1'b0;
      bank_take_id <= 1'b0;
    end else begin
      ev_overrun   <= back_overrun_event;
      bank_take    <= queue_push;
      bank_take_id <= back_entry_bank;
    end
  end

  // ===========================================================================
  // Ready queue
  // ===========================================================================

  // One clock gate per entry, open only for the push that writes it
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    wire                 entry_clk;
    reg [ENTRY_BITS-1:0] entry;

    clock_gate u_gate (
      .clk_in  (clk),
      .enable  (queue_push && queue_write == 6'(e)),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= back_entry;
    end

    assign queue_mem[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 6'd0;
      queue_read  <= 6'd0;
      queue_fill  <= 7'd0;
      head_valid  <= 1'b0;
    end else if (mbist_done) begin
      queue_write <= 6'd0;
      queue_read  <= 6'd0;
      queue_fill  <= 7'd0;
      head_valid  <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 6'd1;
      end
      if (head_load) begin
        queue_read <= queue_read + 6'd1;
      end
      queue_fill <= queue_fill + 7'(queue_push) - 7'(head_load);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= queue_mem[queue_read];
    end
  end

  assign win_valid   = head_valid;
  assign win_channel = head_entry[4:0];
  assign win_side    = head_entry[5];
  assign win_coast   = head_entry[6];
  assign win_overrun = head_entry[7];
  assign win_fresh   = head_entry[8];
  assign win_elapsed = head_entry[13:9];
  assign win_class   = head_entry[15:14];
  assign win_bank    = head_entry[16];

  assign queue_empty = !head_valid && queue_fill == 7'd0 && !proc_run && !back_valid;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (rst_n) begin
      // The ready queue holds every closed window that is not yet taken
      assert (!(back_push && queue_full));
      // A sample write never reaches a side that the lane holds
      assert (!(write_valid && (write_side ? held1[write_addr[8:4]] : held0[write_addr[8:4]])));
      // No SRAM access while MBIST owns the macros
      assert (!(mbist_busy && (win0_enable || win1_enable)));
    end
  end

endmodule
