// =============================================================================
// clock_ctrl.sv : test-mode clock selection and lane clock gate
// =============================================================================
module clock_ctrl (
  input  wire clk,
  input  wire link_in_clk,
  input  wire spi_sclk,
  input  wire test_mode,
  input  wire scan_en,
  input  wire lane_clock_enable,

  output wire link_clk,
  output wire spi_clk,
  output wire cmd_out_clk,
  output wire lane_clk
);

  // Link and SPI registers move to clk in test mode
  clock_mux u_link_mux (
    .clk_func    (link_in_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (link_clk)
  );

  clock_mux u_spi_mux (
    .clk_func    (spi_sclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (spi_clk)
  );

  // Forwarded from the root of the link clock tree
  assign cmd_out_clk = link_clk;

  // Lane pipeline registers
  clock_gate u_lane_gate (
    .clk_in  (clk),
    .enable  (lane_clock_enable),
    .scan_en (scan_en),
    .clk_out (lane_clk)
  );

endmodule
