// =============================================================================
// lane_equiv_top.sv : reference and design lane arithmetic, L2 to L6
// =============================================================================

// Release 1.0 rotate and discriminator without their registers
module reference_top (
  input  wire signed [15:0] sample_i,
  input  wire signed [15:0] sample_q,
  input  wire signed [13:0] sin_value,
  input  wire signed [13:0] cos_value,
  input  wire               hypothesis,
  output wire signed [15:0] signed_i,
  output wire signed [15:0] error
);

  wire signed [15:0] signed_q;

  reference_lane_rotate u_rotate (
    .lane_clk   (1'b0),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .sin_value  (sin_value),
    .cos_value  (cos_value),
    .hypothesis (hypothesis),
    .signed_i   (signed_i),
    .signed_q   (signed_q)
  );

  reference_lane_discrim u_discrim (
    .lane_clk (1'b0),
    .signed_i (signed_i),
    .signed_q (signed_q),
    .error    (error)
  );

endmodule

// Revision 2.0 rotate and discriminator without their registers
module design_top (
  input  wire signed [15:0] sample_i,
  input  wire signed [15:0] sample_q,
  input  wire signed [13:0] sin_value,
  input  wire signed [13:0] cos_value,
  input  wire               hypothesis,
  output wire signed [15:0] signed_i,
  output wire signed [15:0] error
);

  wire        [15:0] vector_x;
  wire signed [16:0] vector_y;
  wire               vector_half;

  design_lane_rotate u_rotate (
    .lane_clk    (1'b0),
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

  design_lane_discrim u_discrim (
    .lane_clk    (1'b0),
    .vector_x    (vector_x),
    .vector_y    (vector_y),
    .vector_half (vector_half),
    .error       (error)
  );

endmodule
