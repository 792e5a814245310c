// =============================================================================
// spi_slave.sv : SPI shift register and write holding register
// =============================================================================
module spi_slave (
  input  wire        spi_clk,
  input  wire        spi_shift_rst_n,
  input  wire        rst_n,

  // SPI pins
  input  wire        spi_mosi,
  output reg         spi_miso,

  // Write holding register
  output reg         spi_write_toggle,
  output reg  [6:0]  spi_write_addr,
  output reg  [31:0] spi_write_data,

  // Read request and read word
  output reg         spi_read_toggle,
  output reg  [6:0]  spi_read_addr,
  input  wire [31:0] read_word
);

  // ===========================================================================
  // Shift logic, cleared between transfers
  // ===========================================================================

  // Edges seen since spi_cs_n fell, held at 41
  reg  [5:0]  edge_count;
  reg         read_op;
  reg  [6:0]  address;
  reg  [30:0] shift;

  wire edge_first   = edge_count == 6'd0;
  wire edge_address = edge_count >= 6'd1 && edge_count <= 6'd7;
  wire edge_request = edge_count == 6'd7;
  wire edge_load    = edge_count == 6'd8;
  wire edge_data    = edge_count >= 6'd8 && edge_count <= 6'd39;
  wire edge_last    = edge_count == 6'd39;

  always_ff @(posedge spi_clk or negedge spi_shift_rst_n) begin
    if (!spi_shift_rst_n) begin
      edge_count <= 6'd0;
      read_op    <= 1'b0;
    end else begin
      if (edge_count != 6'd41) begin
        edge_count <= edge_count + 6'd1;
      end
      if (edge_first) begin
        read_op <= spi_mosi;
      end
    end
  end

  always_ff @(posedge spi_clk) begin
    if (edge_address) begin
      address <= {address[5:0], spi_mosi};
    end
    if (read_op && edge_load) begin
      shift <= read_word[30:0];
    end else if (edge_data) begin
      shift <= {shift[29:0], spi_mosi};
    end
  end

  // ===========================================================================
  // Holding registers, cleared by rst_n only
  // ===========================================================================

  // A write completed at edge 40 survives spi_cs_n rising right after it
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_write_toggle <= 1'b0;
      spi_write_addr   <= 7'd0;
      spi_write_data   <= 32'd0;
    end else if (!read_op && edge_last) begin
      spi_write_toggle <= !spi_write_toggle;
      spi_write_addr   <= address;
      spi_write_data   <= {shift, spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_read_toggle <= 1'b0;
      spi_read_addr   <= 7'd0;
    end else if (read_op && edge_request) begin
      spi_read_toggle <= !spi_read_toggle;
      spi_read_addr   <= {address[5:0], spi_mosi};
    end
  end

  // Driven only by this flop, so spi_cs_n has no path to the pin
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
    end else if (read_op && edge_load) begin
      spi_miso <= read_word[31];
    end else if (read_op && edge_data) begin
      spi_miso <= shift[30];
    end else begin
      spi_miso <= 1'b0;
    end
  end

endmodule
