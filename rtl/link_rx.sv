// =============================================================================
// link_rx.sv : correlator link frames to records
// =============================================================================
module link_rx (
  input  wire        link_clk,
  input  wire        rst_link_n,

  // Correlator link
  input  wire        link_in_frame,
  input  wire [7:0]  link_in_data,

  // Records to link_fifo
  output reg         rx_valid,
  output reg  [34:0] rx_record
);

  localparam logic [2:0] KIND_EPOCH  = 3'd0;
  localparam logic [2:0] KIND_ACTIVE = 3'd1;
  localparam logic [2:0] KIND_CLOSE  = 3'd2;
  localparam logic [2:0] KIND_SAMPLE = 3'd3;
  localparam logic [2:0] KIND_END    = 3'd4;

  localparam logic [7:0] FRAME_BYTES = 8'd140;
  localparam logic [7:0] CRC_FIRST   = 8'd138;

  // ===========================================================================
  // Byte capture
  // ===========================================================================

  reg       frame_q;
  reg [7:0] data_q;
  reg       frame_prev;

  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      frame_q    <= 1'b0;
      frame_prev <= 1'b0;
    end else begin
      frame_q    <= link_in_frame;
      frame_prev <= frame_q;
    end
  end

  always_ff @(posedge link_clk) begin
    data_q <= link_in_data;
  end

  // ===========================================================================
  // Frame alignment and CRC
  // ===========================================================================

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'd0};
    for (int i = 0; i < 8; i++) begin
      value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    end
    return value;
  endfunction

  // Byte index within the frame, held at 141 for a long frame
  reg  [7:0]  byte_count;
  reg  [15:0] crc;
  reg  [23:0] gather;

  wire        frame_start = frame_q && !frame_prev;
  wire        frame_end   = !frame_q && frame_prev;
  wire [7:0]  byte_index  = frame_start ? 8'd0 : byte_count;
  wire [15:0] crc_before  = frame_start ? 16'hFFFF : crc;

  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      byte_count <= 8'd0;
      crc        <= 16'hFFFF;
    end else if (frame_q) begin
      byte_count <= byte_index > FRAME_BYTES ? byte_index : byte_index + 8'd1;
      crc        <= crc_byte(crc_before, data_q);
    end
  end

  always_ff @(posedge link_clk) begin
    if (frame_q) begin
      gather <= {gather[15:0], data_q};
    end
  end

  // ===========================================================================
  // Records
  // ===========================================================================

  // A record leaves at the last byte of each 4-byte field, bytes 1, 5, 9, 13 .. 137
  wire       field_last = frame_q && byte_index[1:0] == 2'd1 && byte_index < CRC_FIRST;
  wire       frame_good = byte_count == FRAME_BYTES && crc == 16'd0;
  reg  [2:0] field_kind;

  always_comb begin
    case (byte_index)
      8'd1:    field_kind = KIND_EPOCH;
      8'd5:    field_kind = KIND_ACTIVE;
      8'd9:    field_kind = KIND_CLOSE;
      default: field_kind = KIND_SAMPLE;
    endcase
  end

  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= field_last || frame_end;
    end
  end

  always_ff @(posedge link_clk) begin
    if (frame_end) begin
      rx_record <= {KIND_END, 31'd0, frame_good};
    end else if (field_last && byte_index == 8'd1) begin
      rx_record <= {KIND_EPOCH, 16'd0, gather[7:0], data_q};
    end else if (field_last) begin
      rx_record <= {field_kind, gather, data_q};
    end
  end

endmodule
