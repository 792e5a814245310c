// =============================================================================
// lane_discrim.sv : vectoring CORDIC phase discriminator
// =============================================================================
module lane_discrim (
  input  wire               lane_clk,

  // L4 input
  input  wire signed [15:0] signed_i,
  input  wire signed [15:0] signed_q,

  // L6 output, phase error with 2^16 = one cycle
  output reg  signed [15:0] error
);

  // round(65536 x atan(2^-i) / (2 x pi))
  localparam logic [15:0] ANGLE [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163,  16'd81,   16'd41,   16'd20,   16'd10,  16'd5
  };

  // One iteration, right-hand sides from before the step
  function automatic [51:0] iterate (input [51:0] state, input int i);
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic        [15:0] z;
    x = state[51:34];
    y = state[33:16];
    z = state[15:0];
    if (y >= 0) begin
      iterate = {x + (y >>> i), y - (x >>> i), z + ANGLE[i]};
    end else begin
      iterate = {x - (y >>> i), y + (x >>> i), z - ANGLE[i]};
    end
  endfunction

  reg  [51:0] state_l4;
  reg  [51:0] state_l5;
  logic [51:0] walk_l4;
  logic [51:0] walk_l5;
  logic [51:0] walk_l6;

  // L4 pre-rotation and iterations 0 to 3
  always_comb begin
    if (signed_i < 0) begin
      walk_l4 = {-18'(signed_i), -18'(signed_q), 16'd32768};
    end else begin
      walk_l4 = {18'(signed_i), 18'(signed_q), 16'd0};
    end
    for (int i = 0; i < 4; i++) begin
      walk_l4 = iterate(walk_l4, i);
    end
  end

  always_ff @(posedge lane_clk) begin
    state_l4 <= walk_l4;
  end

  // L5 iterations 4 to 7
  always_comb begin
    walk_l5 = state_l4;
    for (int i = 4; i < 8; i++) begin
      walk_l5 = iterate(walk_l5, i);
    end
  end

  always_ff @(posedge lane_clk) begin
    state_l5 <= walk_l5;
  end

  // L6 iterations 8 to 11
  always_comb begin
    walk_l6 = state_l5;
    for (int i = 8; i < 12; i++) begin
      walk_l6 = iterate(walk_l6, i);
    end
  end

  always_ff @(posedge lane_clk) begin
    error <= walk_l6[15:0];
  end

endmodule
