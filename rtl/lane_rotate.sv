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

  // L3 output
  output reg  signed [15:0] signed_i,
  output reg  signed [15:0] signed_q
);

  reg  signed [29:0] i_cos;
  reg  signed [29:0] q_sin;
  reg  signed [29:0] q_cos;
  reg  signed [29:0] i_sin;
  wire signed [30:0] sum_i;
  wire signed [30:0] sum_q;
  wire signed [17:0] scaled_i;
  wire signed [17:0] scaled_q;
  wire signed [15:0] rotated_i;
  wire signed [15:0] rotated_q;

  function automatic signed [15:0] saturate (input signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'sd32767;
    end else if (value < -18'sd32768) begin
      saturate = -16'sd32768;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Only -32768 needs the clamp when negated
  function automatic signed [15:0] negate (input signed [15:0] value);
    if (value == -16'sd32768) begin
      negate = 16'sd32767;
    end else begin
      negate = -value;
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
  assign rotated_i = saturate(scaled_i);
  assign rotated_q = saturate(scaled_q);

  // L3 hypothesis sign
  always_ff @(posedge lane_clk) begin
    signed_i <= hypothesis ? negate(rotated_i) : rotated_i;
    signed_q <= hypothesis ? negate(rotated_q) : rotated_q;
  end

endmodule
