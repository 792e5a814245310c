// =============================================================================
// gray_fifo.sv : asynchronous FIFO with Gray-coded pointers
// =============================================================================
module gray_fifo #(
  parameter int WIDTH      = 32,
  parameter int ADDR_BITS  = 3,
  parameter bit LATE_RELEASE = 1'b0
) (
  input  wire             scan_en,

  // Write side
  input  wire             write_clk,
  input  wire             write_rst_n,
  input  wire             write_valid,
  output wire             write_full,
  output wire             write_pending,
  input  wire [WIDTH-1:0] write_data,

  // Read side
  input  wire             read_clk,
  input  wire             read_rst_n,
  output reg              read_valid,
  input  wire             read_ready,
  output reg  [WIDTH-1:0] read_data,
  input  wire             read_release
);

  localparam int PTR_BITS = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] gray_step(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return to_gray(value + 1'b1);
  endfunction

  wire [WIDTH-1:0]    entries [2**ADDR_BITS];
  reg  [PTR_BITS-1:0] write_bin;
  reg  [PTR_BITS-1:0] write_gray;
  reg  [PTR_BITS-1:0] read_bin;
  reg  [PTR_BITS-1:0] read_gray;
  wire [PTR_BITS-1:0] read_gray_synced;
  wire [PTR_BITS-1:0] write_gray_synced;

  // ===========================================================================
  // Write side
  // ===========================================================================

  wire                write_take = write_valid && !write_full;
  wire [PTR_BITS-1:0] write_next = write_bin + 1'b1;

  assign write_full = write_gray == {~read_gray_synced[PTR_BITS-1 -: 2], read_gray_synced[PTR_BITS-3:0]};

  // Words that the read side has not yet been seen to take
  assign write_pending = write_gray != read_gray_synced;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_take) begin
      write_bin  <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // One clock gate per entry, open only for the write that fills it
  for (genvar e = 0; e < 2**ADDR_BITS; e++) begin : g_entry
    wire             entry_clk;
    reg  [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk_in  (write_clk),
      .enable  (write_take && write_bin[ADDR_BITS-1:0] == ADDR_BITS'(e)),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entries[e] = word;
  end

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );
  end

  // With LATE_RELEASE, read_bin is the load pointer, which addresses the entry
  // and decides emptiness here, and read_gray the release pointer, which steps
  // on read_release and alone crosses to the write side
  wire [PTR_BITS-1:0] load_gray  = LATE_RELEASE ? to_gray(read_bin) : read_gray;
  wire                fifo_empty = load_gray == write_gray_synced;
  wire                read_load  = !fifo_empty && (!read_valid || read_ready);
  wire [PTR_BITS-1:0] read_next  = read_bin + 1'b1;
  wire                read_step  = LATE_RELEASE ? read_release : read_load;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin   <= '0;
      read_gray  <= '0;
      read_valid <= 1'b0;
    end else begin
      if (read_load) begin
        read_bin <= read_next;
      end
      if (read_step) begin
        read_gray <= LATE_RELEASE ? gray_step(read_gray) : to_gray(read_next);
      end
      if (read_load) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // The word is still until its pointer has passed the synchronizer
  wire read_data_clk;

  clock_gate u_read_gate (
    .clk_in  (read_clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .clk_out (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= entries[read_bin[ADDR_BITS-1:0]];
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // The write side sees the read pointer only after its synchronizer. The bench
  // cannot tell a flag that follows read_gray itself, because it masks
  // COMMAND_DROPPED in the synchronizer's window.
  always_ff @(posedge write_clk) begin
    if (write_rst_n) begin
      assert (write_full
              == (write_gray == {~read_gray_synced[PTR_BITS-1 -: 2], read_gray_synced[PTR_BITS-3:0]}));
      assert (write_pending == (write_gray != read_gray_synced));
    end
  end

endmodule
