// =============================================================================
// lane_sched.sv : branch issue, sample fetch and context prefetch
// =============================================================================
module lane_sched #(
  parameter int SURVIVORS = baryte_pkg::SURVIVORS,
  localparam int SETS     = (SURVIVORS == 4) ? 4 : 3
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  // Ready queue
  input  wire                win_valid,
  output wire                win_ready,
  input  wire [4:0]          win_channel,
  input  wire                win_side,
  input  wire                win_coast,
  input  wire                win_overrun,
  input  wire                win_fresh,
  input  wire [4:0]          win_elapsed,
  input  wire [1:0]          win_class,
  input  wire                win_bank,

  // Sample fetch
  output wire                fetch_req,
  output wire                fetch_side,
  output wire [8:0]          fetch_addr,
  input  wire                fetch_grant,
  input  wire [63:0]         win0_rdata,
  input  wire [63:0]         win1_rdata,

  // Side release
  output reg                 release_valid,
  output reg  [4:0]          release_channel,
  output reg                 release_side,

  // Parent context read
  output wire                parent_read,
  output wire [4:0]          parent_channel,
  output wire [2:0]          parent_index,
  input  wire [31:0]         parent_phase,
  input  wire [31:0]         parent_freq,
  input  wire [31:0]         parent_rate,
  input  wire [26:0]         parent_metric,

  // Lane
  output wire                lane_clock_enable,
  output wire                start,
  output wire [1:0]          start_tag,
  output wire [3:0]          start_branch,
  output wire [31:0]         start_phase,
  output wire [31:0]         start_freq,
  output wire [31:0]         start_rate,
  output wire [26:0]         start_metric,
  output wire [63:0]         sample_pair,
  input  wire                loop_valid,
  input  wire [1:0]          loop_tag,
  input  wire [3:0]          loop_branch,
  input  wire [4:0]          loop_epoch,

  // Window table by tag
  output wire [SETS*5-1:0]   set_channel,
  output wire [SETS-1:0]     set_coast,
  output wire [SETS-1:0]     set_fresh,
  output wire [SETS*5-1:0]   set_elapsed,
  output wire [SETS*2-1:0]   set_class,
  output wire [SETS-1:0]     set_bank,

  // Selection and retirement
  input  wire                select_done,
  input  wire [1:0]          select_tag,
  input  wire                window_retire,
  output wire [1:0]          head_tag,
  output wire                head_final,
  output wire [4:0]          head_channel,
  output wire                head_coast,
  output wire                head_overrun,
  output wire                head_fresh,

  // Status
  input  wire                command_pending,
  output wire                engine_idle
);

  localparam int SLOTS       = baryte_pkg::SLOTS;
  localparam int LAST_EPOCH  = baryte_pkg::EPOCHS - 1;
  localparam int LAST_FULL   = 2 * SURVIVORS - 1;
  localparam int LAST_COAST  = SURVIVORS - 1;
  localparam logic [26:0] METRIC_FLOOR = 27'h4000000;

  function automatic [3:0] wrap_slot (input [4:0] value);
    if (value >= 5'd20) begin
      wrap_slot = 4'(value - 5'd20);
    end else if (value >= 5'd10) begin
      wrap_slot = 4'(value - 5'd10);
    end else begin
      wrap_slot = value[3:0];
    end
  endfunction

  // =========================================================================
  // Window table by tag
  // =========================================================================
  reg  [4:0]       tag_channel [SETS];
  reg              tag_side    [SETS];
  reg              tag_coast   [SETS];
  reg              tag_overrun [SETS];
  reg              tag_fresh   [SETS];
  reg  [4:0]       tag_elapsed [SETS];
  reg  [1:0]       tag_class   [SETS];
  reg              tag_bank    [SETS];
  reg  [SETS-1:0]  tag_busy;
  reg  [SETS-1:0]  tag_final;
  reg  [1:0]       alloc_ptr;
  reg  [1:0]       head_ptr;

  // Issue of the popped window
  reg              issue_valid;
  reg  [1:0]       issue_tag;
  reg  [3:0]       issue_branch;
  reg  [3:0]       issue_last;

  // Slots
  reg  [3:0]       turn;
  reg  [SLOTS-1:0] busy;
  reg  [SLOTS-1:0] armed;
  reg  [1:0]       arm_tag     [SLOTS];
  reg  [3:0]       arm_branch  [SLOTS];
  reg  [SLOTS-1:0] fetch_need;
  reg  [1:0]       fetch_tag   [SLOTS];
  reg  [3:0]       fetch_pair  [SLOTS];
  reg  [SLOTS-1:0] fetch_last;
  wire [63:0]      pair_data   [SLOTS];
  wire [15:0]      armed_by_slot;
  wire [15:0]      need_by_slot;

  // Fetch data in flight
  reg              grant_valid [2];
  reg  [3:0]       grant_slot  [2];
  reg              grant_side  [2];

  // Table fields padded to four tags for reads by tag
  wire [19:0]     channel_by_tag;
  wire [3:0]      side_by_tag;
  wire [3:0]      coast_by_tag;
  wire [3:0]      overrun_by_tag;
  wire [3:0]      fresh_by_tag;
  wire [3:0]      busy_by_tag;
  wire [3:0]      final_by_tag;

  wire            keep_going;
  wire [4:0]      entry_epoch;
  wire            start_now;
  wire            arm_now;
  wire            pair_request;
  wire [3:0]      request_pair;
  wire            request_last;
  wire            issue_done;
  wire            channel_busy;
  wire            pop;
  wire [3:0]      prefetch_slot;
  wire [1:0]      prefetch_tag;
  wire [3:0]      prefetch_branch;
  wire [2:0]      parent_of_start;
  logic [3:0]     fetch_pick;
  logic           fetch_any;
  logic           conflict;

  // =========================================================================
  // Ready queue pop and tag allocation
  // =========================================================================
  always_comb begin
    conflict = 1'b0;
    for (int t = 0; t < SETS; t++) begin
      if (tag_busy[t] && !tag_final[t] && tag_channel[t] == win_channel) begin
        conflict = 1'b1;
      end
    end
  end

  assign channel_busy = conflict;
  assign issue_done   = arm_now && issue_branch == issue_last;
  assign pop          = win_valid && !busy_by_tag[alloc_ptr] && !channel_busy && (!issue_valid || issue_done);
  assign win_ready    = pop;

  always_ff @(posedge clk) begin
    for (int t = 0; t < SETS; t++) begin
      if (pop && alloc_ptr == 2'(t)) begin
        tag_channel[t] <= win_channel;
        tag_side[t]    <= win_side;
        tag_coast[t]   <= win_coast;
        tag_overrun[t] <= win_overrun;
        tag_fresh[t]   <= win_fresh;
        tag_elapsed[t] <= win_elapsed;
        tag_class[t]   <= win_class;
        tag_bank[t]    <= win_bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_busy  <= '0;
      tag_final <= '0;
      alloc_ptr <= 2'd0;
      head_ptr  <= 2'd0;
    end else begin
      for (int t = 0; t < SETS; t++) begin
        if (pop && alloc_ptr == 2'(t)) begin
          tag_busy[t]  <= 1'b1;
          tag_final[t] <= 1'b0;
        end else if (window_retire && head_ptr == 2'(t)) begin
          tag_busy[t] <= 1'b0;
        end
        if (select_done && select_tag == 2'(t)) begin
          tag_final[t] <= 1'b1;
        end
      end
      if (pop) begin
        alloc_ptr <= (alloc_ptr == 2'(SETS - 1)) ? 2'd0 : alloc_ptr + 2'd1;
      end
      if (window_retire) begin
        head_ptr <= (head_ptr == 2'(SETS - 1)) ? 2'd0 : head_ptr + 2'd1;
      end
    end
  end

  // =========================================================================
  // Branch issue in order of branch number
  // =========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (pop) begin
      issue_valid <= 1'b1;
    end else if (issue_done) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      issue_tag    <= alloc_ptr;
      issue_branch <= 4'd0;
      issue_last   <= win_coast ? 4'(LAST_COAST) : 4'(LAST_FULL);
    end else if (arm_now) begin
      issue_branch <= issue_branch + 4'd1;
    end
  end

  // =========================================================================
  // Slot turn: the slot whose update enters L0 in this cycle
  // =========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 4'd0;
    end else begin
      turn <= (turn == 4'(SLOTS - 1)) ? 4'd0 : turn + 4'd1;
    end
  end

  // A slot is armed one turn before its branch starts, so that the first
  // sample pair and the parent context arrive in time.
  assign armed_by_slot = 16'(armed);
  assign need_by_slot  = 16'(fetch_need);

  assign keep_going  = loop_valid && loop_epoch != 5'(LAST_EPOCH);
  assign entry_epoch = loop_epoch + 5'd1;
  assign start_now   = armed_by_slot[turn];
  assign arm_now     = issue_valid && !start_now && (!keep_going || entry_epoch == 5'(LAST_EPOCH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= '0;
      armed <= '0;
    end else begin
      busy[turn]  <= start_now || keep_going;
      armed[turn] <= arm_now;

      // An armed slot is free when its turn comes
      assert (!start_now || !keep_going);

      // A pop never takes a tag in use
      assert (!pop || !busy_by_tag[alloc_ptr]);

      // A new pair is asked for only after the last one was fetched
      assert (!pair_request || !need_by_slot[turn]);

      // The pair of an even epoch was granted at least two cycles before its
      // update enters L0, so it lands in time for the L1 read
      assert (!(start_now || (keep_going && !entry_epoch[0]))
              || (!need_by_slot[turn] && !(grant_valid[0] && grant_slot[0] == turn)));
    end
  end

  always_ff @(posedge clk) begin
    if (arm_now) begin
      arm_tag[turn]    <= issue_tag;
      arm_branch[turn] <= issue_branch;
    end
  end

  // =========================================================================
  // Sample fetch, one pair ahead
  // =========================================================================
  // The pair register is free once the odd epoch of its pair enters L0, as the
  // new pair lands at least two cycles after the grant.
  assign pair_request = arm_now || (keep_going && entry_epoch[0] && entry_epoch != 5'(LAST_EPOCH));
  assign request_pair = arm_now ? 4'd0 : 4'((entry_epoch + 5'd1) >> 1);
  assign request_last = !arm_now && entry_epoch == 5'(LAST_EPOCH - 2)
                        && loop_branch == (coast_by_tag[loop_tag] ? 4'(LAST_COAST) : 4'(LAST_FULL));

  always_ff @(posedge clk) begin
    if (pair_request) begin
      fetch_tag[turn]  <= arm_now ? issue_tag : loop_tag;
      fetch_pair[turn] <= request_pair;
      fetch_last[turn] <= request_last;
    end
  end

  // Earliest deadline first: slot turn + 2 needs its pair soonest
  always_comb begin
    fetch_pick = 4'd0;
    fetch_any  = 1'b0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (need_by_slot[wrap_slot(5'(turn) + 5'(2 + k))]) begin
        fetch_pick = wrap_slot(5'(turn) + 5'(2 + k));
        fetch_any  = 1'b1;
      end
    end
  end

  assign fetch_req  = fetch_any;
  assign fetch_side = side_by_tag[fetch_tag[fetch_pick]];
  assign fetch_addr = {channel_by_tag[5*fetch_tag[fetch_pick] +: 5], fetch_pair[fetch_pick]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_need <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (pair_request && turn == 4'(s)) begin
          fetch_need[s] <= 1'b1;
        end else if (fetch_any && fetch_grant && fetch_pick == 4'(s)) begin
          fetch_need[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid[0] <= 1'b0;
      grant_valid[1] <= 1'b0;
    end else begin
      grant_valid[0] <= fetch_any && fetch_grant;
      grant_valid[1] <= grant_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    grant_slot[0] <= fetch_pick;
    grant_side[0] <= fetch_side;
    grant_slot[1] <= grant_slot[0];
    grant_side[1] <= grant_side[0];
  end

  // One clock gate per slot's pair buffer, open only for the word it takes
  wire [63:0] grant_word = grant_side[1] ? win1_rdata : win0_rdata;

  for (genvar s = 0; s < SLOTS; s++) begin : g_pair
    wire        pair_clk;
    reg  [63:0] pair;

    clock_gate u_gate (
      .clk_in  (clk),
      .enable  (grant_valid[1] && grant_slot[1] == 4'(s)),
      .scan_en (scan_en),
      .clk_out (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair <= grant_word;
    end

    assign pair_data[s] = pair;
  end

  assign sample_pair = pair_data[wrap_slot(5'(turn) + 5'd9)];

  // Side release after the last fetch of the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= fetch_any && fetch_grant && fetch_last[fetch_pick];
    end
  end

  always_ff @(posedge clk) begin
    release_channel <= channel_by_tag[5*fetch_tag[fetch_pick] +: 5];
    release_side    <= fetch_side;
  end

  // =========================================================================
  // Parent context, read two cycles before the branch starts
  // =========================================================================
  assign prefetch_slot   = wrap_slot(5'(turn) + 5'd2);
  assign prefetch_tag    = arm_tag[prefetch_slot];
  assign prefetch_branch = arm_branch[prefetch_slot];
  assign parent_read     = armed_by_slot[prefetch_slot] && !fresh_by_tag[prefetch_tag];
  assign parent_channel  = channel_by_tag[5*prefetch_tag +: 5];
  assign parent_index    = coast_by_tag[prefetch_tag] ? prefetch_branch[2:0] : prefetch_branch[3:1];

  // Fresh windows start from survivor 0 at zero and the others at the floor
  assign parent_of_start = coast_by_tag[start_tag] ? start_branch[2:0] : start_branch[3:1];
  assign start           = start_now;
  assign start_tag       = arm_tag[turn];
  assign start_branch    = arm_branch[turn];
  assign start_phase     = fresh_by_tag[start_tag] ? 32'd0 : parent_phase;
  assign start_freq      = fresh_by_tag[start_tag] ? 32'd0 : parent_freq;
  assign start_rate      = fresh_by_tag[start_tag] ? 32'd0 : parent_rate;
  assign start_metric    = !fresh_by_tag[start_tag] ? parent_metric :
                           (parent_of_start == 3'd0) ? 27'd0 : METRIC_FLOOR;

  assign lane_clock_enable = (|busy) || start_now;

  // =========================================================================
  // Window table outputs
  // =========================================================================
  wire [SETS-1:0] side_vector;
  wire [SETS-1:0] overrun_vector;

  generate
    for (genvar t = 0; t < SETS; t++) begin : g_table
      assign set_channel[5*t +: 5] = tag_channel[t];
      assign set_coast[t]          = tag_coast[t];
      assign set_fresh[t]          = tag_fresh[t];
      assign set_elapsed[5*t +: 5] = tag_elapsed[t];
      assign set_class[2*t +: 2]   = tag_class[t];
      assign set_bank[t]           = tag_bank[t];
      assign side_vector[t]        = tag_side[t];
      assign overrun_vector[t]     = tag_overrun[t];
    end
  endgenerate

  assign channel_by_tag = 20'(set_channel);
  assign side_by_tag    = 4'(side_vector);
  assign coast_by_tag   = 4'(set_coast);
  assign overrun_by_tag = 4'(overrun_vector);
  assign fresh_by_tag   = 4'(set_fresh);
  assign busy_by_tag    = 4'(tag_busy);
  assign final_by_tag   = 4'(tag_final);

  assign head_tag     = head_ptr;
  assign head_final   = busy_by_tag[head_ptr] && final_by_tag[head_ptr];
  assign head_channel = channel_by_tag[5*head_ptr +: 5];
  assign head_coast   = coast_by_tag[head_ptr];
  assign head_overrun = overrun_by_tag[head_ptr];
  assign head_fresh   = fresh_by_tag[head_ptr];

  assign engine_idle = !(|tag_busy) && !command_pending;

endmodule
