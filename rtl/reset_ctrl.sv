// =============================================================================
// reset_ctrl.sv : reset synchronizers and link reset
// =============================================================================
module reset_ctrl (
  input  wire clk,
  input  wire link_clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire link_reset,
  input  wire spi_cs_n,

  output wire rst_core_n,
  output wire rst_link_n,
  output wire rst_link_core_n,
  output wire spi_shift_rst_n
);

  // In test mode only the pad reset reaches the registers
  wire link_hold = link_reset && !test_mode;
  wire spi_hold  = spi_cs_n && !test_mode;

  // Core clock
  reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // Link clock, also held by LINK_RESET
  reset_sync u_link_sync (
    .clk       (link_clk),
    .rst_in_n  (rst_n && !link_hold),
    .test_mode (test_mode),
    .rst_out_n (rst_link_n)
  );

  // Core side of both FIFOs
  assign rst_link_core_n = rst_core_n && !link_hold;

  // SPI shift logic, released when spi_cs_n falls
  assign spi_shift_rst_n = rst_n && !spi_hold;

endmodule
