// =============================================================================
// link_fifo.sv : link records from the link clock to clk
// =============================================================================
module link_fifo (
  // Write side, link clock
  input  wire        link_clk,
  input  wire        rst_link_n,
  input  wire        rx_valid,
  input  wire [34:0] rx_record,

  // Read side, core clock
  input  wire        clk,
  input  wire        rst_link_core_n,
  output reg         record_valid,
  input  wire        record_ready,
  output reg  [34:0] record_data
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  reg  [34:0] entries [8];
  reg  [3:0]  write_bin;
  reg  [3:0]  write_gray;
  reg  [3:0]  read_bin;
  reg  [3:0]  read_gray;
  wire [3:0]  read_gray_link;
  wire [3:0]  write_gray_core;

  // ===========================================================================
  // Write side
  // ===========================================================================

  wire [3:0] write_next = write_bin + 4'd1;

  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
    end else if (rx_valid) begin
      write_bin  <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  always_ff @(posedge link_clk) begin
    if (rx_valid) begin
      entries[write_bin[2:0]] <= rx_record;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (link_clk),
      .rst_n (rst_link_n),
      .d     (read_gray[i]),
      .q     (read_gray_link[i])
    );
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_link_core_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  wire       fifo_empty = read_gray == write_gray_core;
  wire       read_load  = !fifo_empty && (!record_valid || record_ready);
  wire [3:0] read_next  = read_bin + 4'd1;

  always_ff @(posedge clk or negedge rst_link_core_n) begin
    if (!rst_link_core_n) begin
      read_bin     <= 4'd0;
      read_gray    <= 4'd0;
      record_valid <= 1'b0;
    end else begin
      if (read_load) begin
        read_bin  <= read_next;
        read_gray <= to_gray(read_next);
      end
      if (read_load) begin
        record_valid <= 1'b1;
      end else if (record_ready) begin
        record_valid <= 1'b0;
      end
    end
  end

  // The word is still until its pointer has passed the synchronizer
  always_ff @(posedge clk) begin
    if (read_load) begin
      record_data <= entries[read_bin[2:0]];
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Records arrive at most every four link cycles and are read at once
  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
    end else if (rst_link_n) begin
      assert (!(rx_valid && write_gray == {~read_gray_link[3:2], read_gray_link[1:0]}));
    end
  end

endmodule
