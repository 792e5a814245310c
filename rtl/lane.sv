// =============================================================================
// lane.sv : ten-stage epoch update loop
// =============================================================================
module lane #(
  parameter int SURVIVORS = baryte_pkg::SURVIVORS,
  localparam int SETS     = (SURVIVORS == 4) ? 4 : 3
) (
  input  wire                lane_clk,
  input  wire                rst_n,

  // Branch start into L0
  input  wire                start,
  input  wire [1:0]          start_tag,
  input  wire [3:0]          start_branch,
  input  wire [31:0]         start_phase,
  input  wire [31:0]         start_freq,
  input  wire [31:0]         start_rate,
  input  wire [26:0]         start_metric,

  // Sample pair of the slot in L1
  input  wire [63:0]         sample_pair,

  // Window attributes by tag
  input  wire [SETS-1:0]     set_coast,
  input  wire [SETS*5-1:0]   set_elapsed,
  input  wire [SETS*2-1:0]   set_class,
  input  wire [SETS-1:0]     set_bank,
  input  wire [383:0]        gain_table,

  // Update leaving L9
  output wire                loop_valid,
  output wire [1:0]          loop_tag,
  output wire [3:0]          loop_branch,
  output wire [4:0]          loop_epoch,
  output wire                done,
  output wire [31:0]         done_phase,
  output wire [31:0]         done_freq,
  output wire [31:0]         done_rate,
  output wire [26:0]         done_metric
);

  localparam int LAST_EPOCH = baryte_pkg::EPOCHS - 1;

  // Slot control riding with each update
  reg         valid  [10];
  reg  [1:0]  tag    [10];
  reg  [3:0]  branch [10];
  reg  [4:0]  epoch  [10];

  // Branch state riding to L7
  reg  [31:0] phase  [7];
  reg  [31:0] freq   [7];
  reg  [31:0] rate   [7];

  wire        keep_going;
  wire        entry_valid;
  wire [1:0]  entry_tag;
  wire [3:0]  entry_branch;
  wire [4:0]  entry_epoch;
  wire [31:0] entry_phase;
  wire [31:0] entry_freq;
  wire [31:0] entry_rate;
  wire [31:0] loop_phase;
  wire [31:0] loop_freq;
  wire [31:0] loop_rate;
  wire [26:0] loop_metric;

  reg  signed [15:0] sample_i;
  reg  signed [15:0] sample_q;
  wire signed [13:0] sin_value;
  wire signed [13:0] cos_value;
  wire signed [15:0] signed_i;
  wire        [15:0] vector_x;
  wire signed [16:0] vector_y;
  wire               vector_half;
  wire signed [15:0] error;
  reg         [15:0] gain_k1;
  reg         [15:0] gain_k2;
  reg         [15:0] gain_k3;
  wire               hypothesis;
  wire               accumulate;
  wire               hold;
  wire        [2:0]  gain_set;
  wire        [4:0]  elapsed_l8;

  // Window attributes padded to four tags
  wire        [3:0]  coast_by_tag;
  wire        [19:0] elapsed_by_tag;
  wire        [7:0]  class_by_tag;
  wire        [3:0]  bank_by_tag;

  assign coast_by_tag   = 4'(set_coast);
  assign elapsed_by_tag = 20'(set_elapsed);
  assign class_by_tag   = 8'(set_class);
  assign bank_by_tag    = 4'(set_bank);

  // L0 entry, a new branch or the next epoch of the running one
  assign keep_going   = valid[9] && epoch[9] != 5'(LAST_EPOCH);
  assign entry_valid  = start || keep_going;
  assign entry_tag    = start ? start_tag : tag[9];
  assign entry_branch = start ? start_branch : branch[9];
  assign entry_epoch  = start ? 5'd0 : epoch[9] + 5'd1;
  assign entry_phase  = start ? start_phase : loop_phase;
  assign entry_freq   = start ? start_freq : loop_freq;
  assign entry_rate   = start ? start_rate : loop_rate;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 10; k++) begin
        valid[k] <= 1'b0;
      end
    end else begin
      valid[0] <= entry_valid;
      for (int k = 1; k < 10; k++) begin
        valid[k] <= valid[k-1];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    tag[0]    <= entry_tag;
    branch[0] <= entry_branch;
    epoch[0]  <= entry_epoch;
    phase[0]  <= entry_phase;
    freq[0]   <= entry_freq;
    rate[0]   <= entry_rate;
    for (int k = 1; k < 10; k++) begin
      tag[k]    <= tag[k-1];
      branch[k] <= branch[k-1];
      epoch[k]  <= epoch[k-1];
    end
    for (int k = 1; k < 7; k++) begin
      phase[k] <= phase[k-1];
      freq[k]  <= freq[k-1];
      rate[k]  <= rate[k-1];
    end
  end

  // L0 and L1 sine and cosine
  lane_sincos u_sincos (
    .lane_clk  (lane_clk),
    .angle     (entry_phase[31:22]),
    .sin_value (sin_value),
    .cos_value (cos_value)
  );

  // L1 sample of this epoch, I in the upper half
  always_ff @(posedge lane_clk) begin
    if (epoch[0][0]) begin
      sample_i <= sample_pair[63:48];
      sample_q <= sample_pair[47:32];
    end else begin
      sample_i <= sample_pair[31:16];
      sample_q <= sample_pair[15:0];
    end
  end

  // L2 and L3 rotate
  assign hypothesis = branch[2][0] && !coast_by_tag[tag[2]];

  lane_rotate u_rotate (
    .lane_clk    (lane_clk),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .sin_value   (sin_value),
    .cos_value   (cos_value),
    .hypothesis  (hypothesis),
    .signed_i    (signed_i),
    .vector_x    (vector_x),
    .vector_y    (vector_y),
    .vector_half (vector_half)
  );

  // L4 to L6 discriminator
  lane_discrim u_discrim (
    .lane_clk    (lane_clk),
    .vector_x    (vector_x),
    .vector_y    (vector_y),
    .vector_half (vector_half),
    .error       (error)
  );

  // L6 gain set of the window, zero when coasting
  assign gain_set = {bank_by_tag[tag[5]], class_by_tag[2*tag[5] +: 2]};

  always_ff @(posedge lane_clk) begin
    if (coast_by_tag[tag[5]]) begin
      gain_k1 <= 16'd0;
      gain_k2 <= 16'd0;
      gain_k3 <= 16'd0;
    end else begin
      gain_k1 <= gain_table[16*(3*gain_set + 0) +: 16];
      gain_k2 <= gain_table[16*(3*gain_set + 1) +: 16];
      gain_k3 <= gain_table[16*(3*gain_set + 2) +: 16];
    end
  end

  // L7 to L9 filter, hold flag for the update entering L8
  assign elapsed_l8 = elapsed_by_tag[5*tag[7] +: 5];
  assign hold       = coast_by_tag[tag[7]] && epoch[7] >= elapsed_l8;

  lane_filter u_filter (
    .lane_clk   (lane_clk),
    .error      (error),
    .gain_k1    (gain_k1),
    .gain_k2    (gain_k2),
    .gain_k3    (gain_k3),
    .phase      (phase[6]),
    .freq       (freq[6]),
    .rate       (rate[6]),
    .hold       (hold),
    .next_phase (loop_phase),
    .next_freq  (loop_freq),
    .next_rate  (loop_rate)
  );

  // Metric beside the loop, summed in L4
  assign accumulate = !coast_by_tag[tag[3]];

  lane_metric u_metric (
    .lane_clk     (lane_clk),
    .start        (start),
    .start_metric (start_metric),
    .signed_i     (signed_i),
    .accumulate   (accumulate),
    .metric       (loop_metric)
  );

  // Loop outputs
  assign loop_valid  = valid[9];
  assign loop_tag    = tag[9];
  assign loop_branch = branch[9];
  assign loop_epoch  = epoch[9];
  assign done        = valid[9] && epoch[9] == 5'(LAST_EPOCH);
  assign done_phase  = loop_phase;
  assign done_freq   = loop_freq;
  assign done_rate   = loop_rate;
  assign done_metric = loop_metric;

endmodule
