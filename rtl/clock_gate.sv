// =============================================================================
// clock_gate.sv : latch-based clock gate with scan enable
// =============================================================================
module clock_gate (
  input  wire clk_in,
  input  wire enable,
  input  wire scan_en,
  output wire clk_out
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk_in),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (clk_out)
  );

endmodule
