// =============================================================================
// lane_metric.sv : branch metric ring beside the loop
// =============================================================================
module lane_metric (
  input  wire               lane_clk,

  // L0 input
  input  wire               start,
  input  wire        [26:0] start_metric,

  // L4 input, the in-phase value of the update in L4
  input  wire signed [15:0] signed_i,
  input  wire               accumulate,

  // L9 output
  output wire        [26:0] metric
);

  reg  [26:0] ring [10];
  wire signed [27:0] sum;
  wire signed [26:0] clamped;

  assign sum     = 28'(signed'(ring[3])) + 28'(signed_i);
  assign clamped = (sum > 28'sd67108863)  ? 27'sh3ffffff :
                   (sum < -28'sd67108864) ? 27'sh4000000 :
                   sum[26:0];

  // L0 entry from a new branch or around the loop, the saturating sum in L4
  always_ff @(posedge lane_clk) begin
    ring[0] <= start ? start_metric : ring[9];
    for (int k = 1; k < 10; k++) begin
      if (k == 4) begin
        ring[k] <= accumulate ? clamped : ring[k-1];
      end else begin
        ring[k] <= ring[k-1];
      end
    end
  end

  assign metric = ring[9];

endmodule
