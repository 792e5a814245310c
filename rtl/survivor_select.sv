// =============================================================================
// survivor_select.sv : kept set insertion, metric write-out, results
// =============================================================================
module survivor_select #(
  parameter int SURVIVORS = baryte_pkg::SURVIVORS,
  localparam int SETS     = (SURVIVORS == 4) ? 4 : 3
) (
  input  wire                clk,
  input  wire                rst_n,

  // Finished branch from the lane
  input  wire                done,
  input  wire [1:0]          done_tag,
  input  wire [3:0]          done_branch,
  input  wire [31:0]         done_phase,
  input  wire [31:0]         done_freq,
  input  wire [31:0]         done_rate,
  input  wire [26:0]         done_metric,

  // Window table by tag
  input  wire [SETS*5-1:0]   set_channel,
  input  wire [SETS-1:0]     set_coast,
  input  wire [SETS-1:0]     set_fresh,
  input  wire [SETS-1:0]     set_bank,

  // Context writes and history read
  output wire                kept_write,
  output wire [4:0]          kept_channel,
  output wire [2:0]          kept_index,
  output wire [31:0]         kept_phase,
  output wire [31:0]         kept_freq,
  output wire [31:0]         kept_rate,
  output wire                metric_write,
  output wire [4:0]          metric_channel,
  output wire [2:0]          metric_index,
  output wire [26:0]         metric_value,
  output wire                history_read,
  output wire [4:0]          history_read_channel,
  output wire [2:0]          history_read_index,
  input  wire [31:0]         history_data,
  output wire                history_write,
  output wire [4:0]          history_write_channel,
  output wire [2:0]          history_write_index,
  output wire [31:0]         history_value,
  output wire                bank_toggle,
  output wire [4:0]          bank_channel,

  // Selection final
  output wire                select_done,
  output wire [1:0]          select_tag,
  output wire                bank_free,
  output wire                bank_free_id,

  // Result of the oldest window
  input  wire [1:0]          head_tag,
  output wire [31:0]         head_phase,
  output wire [31:0]         head_freq,
  output wire [31:0]         head_decision,
  output wire [2:0]          head_best,
  output wire                head_erased,
  output wire [4:0]          head_trace,
  output wire                head_walk
);

  localparam int LAST_FULL  = 2 * SURVIVORS - 1;
  localparam int LAST_COAST = SURVIVORS - 1;
  localparam int DECISION   = 4 * SURVIVORS;

  // Window attributes padded to four tags
  wire [19:0] channel_by_tag;
  wire [3:0]  coast_by_tag;
  wire [3:0]  fresh_by_tag;
  wire [3:0]  bank_by_tag;

  assign channel_by_tag = 20'(set_channel);
  assign coast_by_tag   = 4'(set_coast);
  assign fresh_by_tag   = 4'(set_fresh);
  assign bank_by_tag    = 4'(set_bank);

  // =========================================================================
  // Kept set of the window receiving branches, best first
  // =========================================================================
  // Entries are held in rank order (metric high to low, branch number low to
  // high), each with the context index it owns, so the worst entry is always
  // the last and the best the first.
  reg  signed [26:0] entry_metric [SURVIVORS];
  reg         [3:0]  entry_branch [SURVIVORS];
  reg         [2:0]  entry_index  [SURVIVORS];
  reg         [3:0]  filled;

  wire        [4:0]  arrival_channel;
  wire               arrival_coast;
  wire               arrival_fresh;
  wire               arrival_last;
  wire               set_full;
  wire               kept;
  wire               became_best;
  wire        [2:0]  arrival_index;
  wire        [2:0]  arrival_parent;
  logic [SURVIVORS-1:0] ranks_above;

  assign arrival_channel = channel_by_tag[5*done_tag +: 5];
  assign arrival_coast   = coast_by_tag[done_tag];
  assign arrival_fresh   = fresh_by_tag[done_tag];
  assign arrival_last    = done_branch == (arrival_coast ? 4'(LAST_COAST) : 4'(LAST_FULL));
  assign arrival_parent  = arrival_coast ? done_branch[2:0] : done_branch[3:1];

  // An equal metric ranks above the arrival, whose branch number is higher
  always_comb begin
    for (int j = 0; j < SURVIVORS; j++) begin
      ranks_above[j] = 4'(j) < filled && entry_metric[j] >= signed'(done_metric);
    end
  end

  assign set_full      = filled == 4'(SURVIVORS);
  assign kept          = done && !(set_full && ranks_above[SURVIVORS-1]);
  assign became_best   = kept && !ranks_above[0];
  assign arrival_index = set_full ? entry_index[SURVIVORS-1] : filled[2:0];

  always_ff @(posedge clk) begin
    if (kept) begin
      for (int j = 0; j < SURVIVORS; j++) begin
        if (!ranks_above[j]) begin
          if (j == 0 || ranks_above[j > 0 ? j - 1 : 0]) begin
            entry_metric[j] <= signed'(done_metric);
            entry_branch[j] <= done_branch;
            entry_index[j]  <= arrival_index;
          end else begin
            entry_metric[j] <= entry_metric[j > 0 ? j - 1 : 0];
            entry_branch[j] <= entry_branch[j > 0 ? j - 1 : 0];
            entry_index[j]  <= entry_index[j > 0 ? j - 1 : 0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 4'd0;
    end else begin
      if (done && arrival_last) begin
        filled <= 4'd0;
      end else if (kept && !set_full) begin
        filled <= filled + 4'd1;
      end

      // Branches of a window arrive in order of branch number, one window at a time
      if (done) begin
        assert (filled == ((done_branch > 4'(SURVIVORS)) ? 4'(SURVIVORS) : done_branch));
      end
    end
  end

  // Branch words of a kept branch go to its index in the other bank at once
  assign kept_write   = kept;
  assign kept_channel = arrival_channel;
  assign kept_index   = arrival_index;
  assign kept_phase   = done_phase;
  assign kept_freq    = done_freq;
  assign kept_rate    = done_rate;

  // =========================================================================
  // History: the parent's word shifted, bit 0 set for a coasted window
  // =========================================================================
  reg         history_valid   [2];
  reg         history_last    [2];
  reg         history_kept    [2];
  reg         history_best    [2];
  reg  [4:0]  history_channel [2];
  reg  [2:0]  history_index   [2];
  reg         history_coast   [2];
  reg         history_fresh   [2];
  reg  [1:0]  history_tag     [2];
  reg         best_erased;
  wire [30:0] parent_history;

  assign history_read         = kept && !arrival_fresh;
  assign history_read_channel = arrival_channel;
  assign history_read_index   = arrival_parent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else begin
      history_valid[0] <= done;
      history_valid[1] <= history_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    history_last[0]    <= arrival_last;
    history_kept[0]    <= kept;
    history_best[0]    <= became_best;
    history_channel[0] <= arrival_channel;
    history_index[0]   <= arrival_index;
    history_coast[0]   <= arrival_coast;
    history_fresh[0]   <= arrival_fresh;
    history_tag[0]     <= done_tag;
    history_last[1]    <= history_last[0];
    history_kept[1]    <= history_kept[0];
    history_best[1]    <= history_best[0];
    history_channel[1] <= history_channel[0];
    history_index[1]   <= history_index[0];
    history_coast[1]   <= history_coast[0];
    history_fresh[1]   <= history_fresh[0];
    history_tag[1]     <= history_tag[0];
  end

  assign parent_history        = history_fresh[1] ? 31'd0 : history_data[30:0];
  assign history_write         = history_valid[1] && history_kept[1];
  assign history_write_channel = history_channel[1];
  assign history_write_index   = history_index[1];
  assign history_value         = {parent_history, history_coast[1]};

  // Erased flag of the decided bit, bit 31 of the best entry's history
  always_ff @(posedge clk) begin
    if (history_write && history_best[1]) begin
      best_erased <= parent_history[30];
    end
  end

  // =========================================================================
  // Final set: metric write-out relative to the best entry
  // =========================================================================
  // The set is copied one cycle after its last branch, while the next window
  // may already insert, and written out over SURVIVORS cycles.
  reg                closing;
  reg         [1:0]  closing_tag;
  reg  signed [26:0] final_metric [SURVIVORS];
  reg         [2:0]  final_index  [SURVIVORS];
  reg  signed [26:0] final_best;
  reg         [1:0]  writeout_tag;
  reg                writeout;
  reg         [2:0]  writeout_step;
  wire               writeout_end;
  wire        [4:0]  writeout_channel;
  wire signed [27:0] relative;
  logic [DECISION-1:0] decision;

  always_ff @(posedge clk) begin
    if (done && arrival_last) begin
      closing_tag <= done_tag;
    end
    if (closing) begin
      for (int j = 0; j < SURVIVORS; j++) begin
        final_metric[j] <= entry_metric[j];
        final_index[j]  <= entry_index[j];
      end
      final_best   <= entry_metric[0];
      writeout_tag <= closing_tag;
    end else if (writeout) begin
      for (int j = 0; j < SURVIVORS - 1; j++) begin
        final_metric[j] <= final_metric[j+1];
        final_index[j]  <= final_index[j+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing       <= 1'b0;
      writeout      <= 1'b0;
      writeout_step <= 3'd0;
    end else begin
      closing <= done && arrival_last;
      if (closing) begin
        writeout      <= 1'b1;
        writeout_step <= 3'd0;
      end else if (writeout_end) begin
        writeout <= 1'b0;
      end else if (writeout) begin
        writeout_step <= writeout_step + 3'd1;
      end

      // A write-out ends before the next set is copied
      if (closing) begin
        assert (!writeout || writeout_end);
      end

      // Only an entry that descends from a parent at the floor saturates when
      // taken relative to the best
      if (writeout && relative < -28'sd67108864) begin
        assert (final_metric[0] < -27'sd67108864 + 27'sd655360);
      end
    end
  end

  assign writeout_end     = writeout && writeout_step == 3'(SURVIVORS - 1);
  assign writeout_channel = channel_by_tag[5*writeout_tag +: 5];
  assign relative         = 28'(final_metric[0]) - 28'(final_best);

  assign metric_write   = writeout;
  assign metric_channel = writeout_channel;
  assign metric_index   = final_index[0];
  assign metric_value   = (relative < -28'sd67108864) ? 27'h4000000 : relative[26:0];

  // The last write-out ends the selection: the bank toggles
  assign select_done  = writeout_end;
  assign select_tag   = writeout_tag;
  assign bank_toggle  = writeout_end;
  assign bank_channel = writeout_channel;
  assign bank_free    = writeout_end;
  assign bank_free_id = bank_by_tag[writeout_tag];

  // Decision word, parent index and hypothesis of each entry at its index
  // Each nibble is selected at a constant position, because a part-select at
  // a variable base is simulated wrongly by the mutant flow's simulator.
  always_comb begin
    decision = '0;
    for (int n = 0; n < SURVIVORS; n++) begin
      for (int j = 0; j < SURVIVORS; j++) begin
        if (entry_index[j] == 3'(n)) begin
          decision[4*n +: 4] = coast_by_tag[closing_tag] ? {entry_branch[j][2:0], 1'b0} : entry_branch[j];
        end
      end
    end
  end

  // =========================================================================
  // Processed windows and trace index per channel
  // =========================================================================
  reg  [4:0]  next_trace [32];
  reg  [31:0] trace_full;
  wire [4:0]  window_trace;
  wire        window_walk;

  assign window_trace = fresh_by_tag[writeout_tag] ? 5'd0 : next_trace[writeout_channel];
  assign window_walk  = !fresh_by_tag[writeout_tag] && (trace_full[writeout_channel] || window_trace == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        next_trace[c] <= 5'd0;
      end
      trace_full <= '0;
    end else if (writeout_end) begin
      next_trace[writeout_channel] <= window_trace + 5'd1;
      trace_full[writeout_channel] <= window_walk;
    end
  end

  // =========================================================================
  // Results by tag, read by traceback and the command builder
  // =========================================================================
  reg  [31:0]         result_phase    [SETS];
  reg  [31:0]         result_freq     [SETS];
  reg  [DECISION-1:0] result_decision [SETS];
  reg  [2:0]          result_best     [SETS];
  reg                 result_erased   [SETS];
  reg  [4:0]          result_trace    [SETS];
  reg                 result_walk     [SETS];

  always_ff @(posedge clk) begin
    for (int t = 0; t < SETS; t++) begin
      if (became_best && done_tag == 2'(t)) begin
        result_phase[t] <= done_phase;
        result_freq[t]  <= done_freq;
      end
      if (history_valid[1] && history_last[1] && history_tag[1] == 2'(t)) begin
        result_erased[t] <= (history_write && history_best[1]) ? parent_history[30] : best_erased;
      end
      if (closing && closing_tag == 2'(t)) begin
        result_decision[t] <= decision;
        result_best[t]     <= entry_index[0];
      end
      if (writeout_end && writeout_tag == 2'(t)) begin
        result_trace[t] <= window_trace;
        result_walk[t]  <= window_walk;
      end
    end
  end

  logic [31:0] head_phase_pick;
  logic [31:0] head_freq_pick;
  logic [31:0] head_decision_pick;
  logic [2:0]  head_best_pick;
  logic        head_erased_pick;
  logic [4:0]  head_trace_pick;
  logic        head_walk_pick;

  always_comb begin
    head_phase_pick    = result_phase[0];
    head_freq_pick     = result_freq[0];
    head_decision_pick = 32'(result_decision[0]);
    head_best_pick     = result_best[0];
    head_erased_pick   = result_erased[0];
    head_trace_pick    = result_trace[0];
    head_walk_pick     = result_walk[0];
    for (int t = 1; t < SETS; t++) begin
      if (head_tag == 2'(t)) begin
        head_phase_pick    = result_phase[t];
        head_freq_pick     = result_freq[t];
        head_decision_pick = 32'(result_decision[t]);
        head_best_pick     = result_best[t];
        head_erased_pick   = result_erased[t];
        head_trace_pick    = result_trace[t];
        head_walk_pick     = result_walk[t];
      end
    end
  end

  assign head_phase    = head_phase_pick;
  assign head_freq     = head_freq_pick;
  assign head_decision = head_decision_pick;
  assign head_best     = head_best_pick;
  assign head_erased   = head_erased_pick;
  assign head_trace    = head_trace_pick;
  assign head_walk     = head_walk_pick;

endmodule
