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

  // SPI shift logic
  // spi_cs_n reaches the shift logic only through a synchronizer on clk. Its
  // rise clears edge_count at least two clk periods later, so a write whose
  // spi_cs_n rises at once after edge 40 is still taken at that edge. The shift
  // logic is released only after spi_cs_n has been seen high since rst_n, so the
  // rest of a transfer that a reset met is ignored.
  wire spi_cs_n_sync;
  reg  spi_armed;
  reg  spi_release;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_spi_cs_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (spi_cs_n),
    .q     (spi_cs_n_sync)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      spi_armed   <= 1'b0;
      spi_release <= 1'b0;
    end else begin
      if (spi_cs_n_sync) begin
        spi_armed <= 1'b1;
      end
      spi_release <= spi_armed && !spi_cs_n_sync;
    end
  end

  // Scan takes the pad reset here too, through one kept mux cell
  sg13g2_mux2_2 u_bypass (
    .A0 (spi_release),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (spi_shift_rst_n)
  );

endmodule
