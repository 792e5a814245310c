// =============================================================================
// lane_filter.sv : loop filter gains, state update and prediction
// =============================================================================
module lane_filter (
  input  wire               lane_clk,

  // L7 input, gains already zero for a coasted window
  input  wire signed [15:0] error,
  input  wire        [15:0] gain_k1,
  input  wire        [15:0] gain_k2,
  input  wire        [15:0] gain_k3,
  input  wire        [31:0] phase,
  input  wire        [31:0] freq,
  input  wire        [31:0] rate,

  // L8 input, coasted window at or past its elapsed epochs
  input  wire               hold,

  // L9 output, state for the next epoch
  output reg         [31:0] next_phase,
  output reg         [31:0] next_freq,
  output reg         [31:0] next_rate
);

  wire signed [31:0] product_k1;
  wire signed [31:0] product_k2;
  wire signed [31:0] product_k3;
  reg         [31:0] step_phase;
  reg         [23:0] step_freq;
  reg         [15:0] step_rate;
  reg         [31:0] phase_l7;
  reg         [31:0] freq_l7;
  reg         [31:0] rate_l7;
  reg         [31:0] phase_upd;
  reg         [31:0] freq_upd;
  reg         [31:0] rate_upd;
  reg                hold_l8;

  // L7 gain multiplies, error signed times gain unsigned
  assign product_k1 = error * signed'({1'b0, gain_k1});
  assign product_k2 = error * signed'({1'b0, gain_k2});
  assign product_k3 = error * signed'({1'b0, gain_k3});

  always_ff @(posedge lane_clk) begin
    step_phase <= product_k1;
    step_freq  <= 24'(product_k2 >>> 8);
    step_rate  <= 16'(product_k3 >>> 16);
    phase_l7   <= phase;
    freq_l7    <= freq;
    rate_l7    <= rate;
  end

  // L8 state update modulo 2^32
  always_ff @(posedge lane_clk) begin
    phase_upd <= phase_l7 + step_phase;
    freq_upd  <= freq_l7 + {{8{step_freq[23]}}, step_freq};
    rate_upd  <= rate_l7 + {{16{step_rate[15]}}, step_rate};
    hold_l8   <= hold;
  end

  // L9 prediction, or the held state past a coasted window's elapsed epochs
  always_ff @(posedge lane_clk) begin
    if (hold_l8) begin
      next_phase <= phase_upd;
      next_freq  <= freq_upd;
    end else begin
      next_phase <= phase_upd + freq_upd;
      next_freq  <= freq_upd + rate_upd;
    end
    next_rate <= rate_upd;
  end

endmodule
