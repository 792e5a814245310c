// =============================================================================
// lane_discrim.sv : vectoring CORDIC phase discriminator
// =============================================================================
module lane_discrim (
  input  wire               lane_clk,

  // L4 input, start vector in the right half plane
  input  wire        [15:0] vector_x,
  input  wire signed [16:0] vector_y,
  input  wire               vector_half,

  // L6 output, phase error with 2^16 = one cycle
  output reg  signed [15:0] error
);

  // round(65536 x atan(2^-i) / (2 x pi))
  localparam logic [15:0] ANGLE [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163,  16'd81,   16'd41,   16'd20,   16'd10,  16'd5
  };

  // Bits of y before each step and after the last
  // Over all start vectors (x0 from 0 to 32768, y0 from -32768 to 32768) y
  // shrinks from -32768..32768 to -77..76 before step 11, and x stays within
  // 0..76312. Each step sums y only to the width of its range, which keeps the
  // carry chains that set the next direction short.
  localparam int Y_BITS [13] = '{17, 17, 16, 15, 14, 14, 13, 12, 11, 10, 9, 8, 7};
  localparam int X_BITS      = 17;

  // One step on {x, y}, right-hand sides from before the step
  function automatic [35:0] iterate (input [35:0] vector, input int i);
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [17:0] x_next;
    logic signed [17:0] y_next;
    x = vector[35:18];
    y = vector[17:0];
    if (y >= 0) begin
      x_next = x + (y >>> i);
      y_next = y - (x >>> i);
    end else begin
      x_next = x - (y >>> i);
      y_next = y + (x >>> i);
    end
    x_next = x_next & ((18'sd1 <<< X_BITS) - 18'sd1);
    y_next = (y_next <<< (18 - Y_BITS[i+1])) >>> (18 - Y_BITS[i+1]);
    iterate = {x_next, y_next};
  endfunction

  // Angle sum of four steps, by the steps that turned up
  function automatic [15:0] turned (input [3:0] up, input int first);
    turned = 16'd0;
    for (int k = 0; k < 4; k++) begin
      if (up[k]) begin
        turned = turned + ANGLE[first + k];
      end
    end
  endfunction

  // Stage registers
  // Each step records whether it turned up (y < 0), and L6 forms the angle
  // from these bits, so no angle is summed in L4 and L5.
  reg         [X_BITS-1:0]    x_l4;
  reg  signed [Y_BITS[4]-1:0] y_l4;
  reg         [3:0]           up_l4;
  reg                         half_l4;
  reg         [X_BITS-1:0]    x_l5;
  reg  signed [Y_BITS[8]-1:0] y_l5;
  reg         [7:0]           up_l5;
  reg                         half_l5;
  logic       [35:0]          walk_l4;
  logic       [3:0]           up_walk_l4;
  logic       [35:0]          walk_l5;
  logic       [3:0]           up_walk_l5;
  logic       [35:0]          walk_l6;
  logic       [3:0]           up_walk_l6;
  logic       [15:0]          angle;

  // L4 iterations 0 to 3
  always_comb begin
    walk_l4 = {18'(vector_x), 18'(vector_y)};
    for (int i = 0; i < 4; i++) begin
      up_walk_l4[i] = walk_l4[17];
      walk_l4       = iterate(walk_l4, i);
    end
  end

  always_ff @(posedge lane_clk) begin
    x_l4    <= walk_l4[18 +: X_BITS];
    y_l4    <= walk_l4[0 +: Y_BITS[4]];
    up_l4   <= up_walk_l4;
    half_l4 <= vector_half;
  end

  // L5 iterations 4 to 7
  always_comb begin
    walk_l5 = {18'(x_l4), 18'(y_l4)};
    for (int i = 4; i < 8; i++) begin
      up_walk_l5[i-4] = walk_l5[17];
      walk_l5         = iterate(walk_l5, i);
    end
  end

  always_ff @(posedge lane_clk) begin
    x_l5    <= walk_l5[18 +: X_BITS];
    y_l5    <= walk_l5[0 +: Y_BITS[8]];
    up_l5   <= {up_walk_l5, up_l4};
    half_l5 <= half_l4;
  end

  // L6 iterations 8 to 11, of which only the signs of y count
  always_comb begin
    walk_l6 = {18'(x_l5), 18'(y_l5)};
    for (int i = 8; i < 12; i++) begin
      up_walk_l6[i-8] = walk_l6[17];
      walk_l6         = iterate(walk_l6, i);
    end
  end

  // L6 phase error
  // Every step adds its angle when it turns down and takes it away when it
  // turns up, so the error is the sum of all angles, less twice those of the
  // steps that turned up, plus half a cycle for a start in the left half.
  always_comb begin
    angle = {half_l5, 15'd0};
    for (int i = 0; i < 12; i++) begin
      angle = angle + ANGLE[i];
    end
    angle = angle - 16'(turned(up_l5[3:0], 0) << 1);
    angle = angle - 16'(turned(up_l5[7:4], 4) << 1);
    angle = angle - 16'(turned(up_walk_l6, 8) << 1);
  end

  always_ff @(posedge lane_clk) begin
    error <= angle;
  end

endmodule
