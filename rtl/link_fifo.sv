// =============================================================================
// link_fifo.sv : link records from the link clock to clk
// =============================================================================
module link_fifo (
  input  wire        scan_en,

  // Write side, link clock
  input  wire        link_clk,
  input  wire        rst_link_n,
  input  wire        rx_valid,
  input  wire [34:0] rx_record,

  // Read side, core clock
  input  wire        clk,
  input  wire        rst_link_core_n,
  output wire        record_valid,
  input  wire        record_ready,
  output wire [34:0] record_data
);

  wire fifo_full;

  gray_fifo #(
    .WIDTH     (35),
    .ADDR_BITS (3)
  ) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (link_clk),
    .write_rst_n (rst_link_n),
    .write_valid (rx_valid),
    .write_full  (fifo_full),
    .write_data  (rx_record),
    .read_clk    (clk),
    .read_rst_n  (rst_link_core_n),
    .read_valid  (record_valid),
    .read_ready  (record_ready),
    .read_data   (record_data),
    .read_release (1'b0)
  );

  // Records arrive at most every four link cycles and are read at once
  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
    end else if (rst_link_n) begin
      assert (!(rx_valid && fifo_full));
    end
  end

endmodule
