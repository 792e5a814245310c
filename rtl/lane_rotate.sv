// =============================================================================
// lane_rotate.sv : carrier wipe-off multiplies
// =============================================================================
module lane_rotate (
  input  wire               lane_clk,

  // L2 input
  input  wire signed [15:0] sample_i,
  input  wire signed [15:0] sample_q,
  input  wire signed [13:0] sin_value,
  input  wire signed [13:0] cos_value,

  // L3 input, data bit 1 of the branch
  input  wire               hypothesis,

  // L3 output, the in-phase value for the metric and the discriminator's
  // start vector in the right half plane
  output reg  signed [15:0] signed_i,
  output reg         [15:0] vector_x,
  output reg  signed [16:0] vector_y,
  output reg                vector_half
);

  reg  signed [29:0] i_cos;
  reg  signed [29:0] q_sin;
  reg  signed [29:0] q_cos;
  reg  signed [29:0] i_sin;
  wire signed [30:0] sum_i;
  wire signed [30:0] sum_q;
  wire signed [17:0] scaled_i;
  wire signed [17:0] scaled_q;
  wire signed [15:0] limited_i;
  wire signed [15:0] limited_q;
  wire               left_half;
  wire               flip;

  // Saturation, down to -32767 only where the value is negated next
  function automatic signed [15:0] saturate (input signed [17:0] value, input logic negated);
    if (value > 18'sd32767) begin
      saturate = 16'sd32767;
    end else if (negated && value < -18'sd32767) begin
      saturate = -16'sd32767;
    end else if (value < -18'sd32768) begin
      saturate = -16'sd32768;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // L2 multiplies
  always_ff @(posedge lane_clk) begin
    i_cos <= sample_i * cos_value;
    q_sin <= sample_q * sin_value;
    q_cos <= sample_q * cos_value;
    i_sin <= sample_i * sin_value;
  end

  // L3 sums, rounding and saturation
  assign sum_i     = 31'(i_cos) + 31'(q_sin) + 31'sd4096;
  assign sum_q     = 31'(q_cos) - 31'(i_sin) + 31'sd4096;
  assign scaled_i  = 18'(sum_i >>> 13);
  assign scaled_q  = 18'(sum_q >>> 13);
  assign limited_i = saturate(scaled_i, hypothesis);
  assign limited_q = saturate(scaled_q, hypothesis);

  // L3 hypothesis sign and the discriminator's turn into the right half plane
  // The hypothesis negates both values. A negative signed_i turns the vector
  // by half a cycle, which negates them again, so one conditional negation of
  // the limited values gives the start vector. Limiting to -32767 before the
  // negation equals the clamp of 32768 to 32767 after it.
  assign left_half = hypothesis ? limited_i > 16'sd0 : limited_i < 16'sd0;
  assign flip      = hypothesis ^ left_half;

  always_ff @(posedge lane_clk) begin
    signed_i   <= hypothesis ? -limited_i : limited_i;
    vector_x    <= flip ? 16'(-limited_i) : 16'(limited_i);
    vector_y    <= flip ? -17'(limited_q) : 17'(limited_q);
    vector_half <= left_half;
  end

endmodule
