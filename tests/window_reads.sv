// =============================================================================
// window_reads.sv : window SRAM reads that return unknown halves
// =============================================================================
// window_read_watch is bound into every 512x64 window SRAM macro, so that it
// watches the kit model's pins alike in the RTL and in a netlist, where the
// hierarchy survives in escaped names. Word W of channel C (address C * 16 + W)
// holds the samples of epochs 2W (lower half) and 2W + 1 (upper half) of the
// channel's window on the macro's side. window_reads_rtl, a second top for runs
// of the RTL only, names the window of the lane that read an unknown word.

module window_read_watch (
  input wire        clk,
  input wire        bist_en,
  input wire        men,
  input wire        wen,
  input wire        ren,
  input wire [8:0]  addr,
  input wire [63:0] dout
);

  localparam int REPORT_LIMIT = 5;

  bit        pending;
  logic [8:0] address;
  int        reads;
  int        unknown;

  initial begin
    pending = 1'b0;
    reads   = 0;
    unknown = 0;
  end

  // A functional read at one rising edge shows its word on dout until the next
  function automatic string halves(input logic [63:0] value);
    if ($isunknown(value[31:0]) && $isunknown(value[63:32])) return "both halves";
    if ($isunknown(value[31:0])) return "lower half";
    return "upper half";
  endfunction

  always @(posedge clk) begin
    if (pending) begin
      reads++;
      if ($isunknown(dout)) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("window-reads: %m read channel %0d word %0d unknown %s at %0.1f ns", address[8:4], address[3:0],
                   halves(dout), $realtime);
        end
      end
    end
    pending = bist_en === 1'b0 && men === 1'b1 && ren === 1'b1 && wen === 1'b0;
    address = addr;
  end

  final begin
    $display("window-reads: %m %0d reads, %0d unknown", reads, unknown);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist window_read_watch u_window_reads (
  .clk     (A_CLK),
  .bist_en (A_BIST_EN),
  .men     (A_MEN),
  .wen     (A_WEN),
  .ren     (A_REN),
  .addr    (A_ADDR),
  .dout    (A_DOUT)
);

// =============================================================================
// Windows of the lane, RTL only
// =============================================================================

module window_reads_rtl;

  localparam int REPORT_LIMIT = 40;

  wire        clk          = baryte_tb.dut.u_core.clk;
  wire        rst_n        = baryte_tb.dut.u_core.u_lane_sched.rst_n;
  wire        take_end     = baryte_tb.dut.u_core.u_window_buffer.take_end;
  wire        queue_push   = baryte_tb.dut.u_core.u_window_buffer.queue_push;
  wire [16:0] back_entry   = baryte_tb.dut.u_core.u_window_buffer.back_entry;
  wire        pop          = baryte_tb.dut.u_core.u_lane_sched.pop;
  wire [1:0]  alloc_ptr    = baryte_tb.dut.u_core.u_lane_sched.alloc_ptr;
  wire [4:0]  win_channel  = baryte_tb.dut.u_core.u_lane_sched.win_channel;
  wire        win_side     = baryte_tb.dut.u_core.u_lane_sched.win_side;
  wire        win_coast    = baryte_tb.dut.u_core.u_lane_sched.win_coast;
  wire [4:0]  win_elapsed  = baryte_tb.dut.u_core.u_lane_sched.win_elapsed;
  wire        fetch_any    = baryte_tb.dut.u_core.u_lane_sched.fetch_any;
  wire        fetch_grant  = baryte_tb.dut.u_core.u_lane_sched.fetch_grant;
  wire [3:0]  fetch_pick   = baryte_tb.dut.u_core.u_lane_sched.fetch_pick;
  wire        grant_valid  = baryte_tb.dut.u_core.u_lane_sched.grant_valid[1];
  wire [63:0] grant_word   = baryte_tb.dut.u_core.u_lane_sched.grant_word;

  // Frame count since reset when each channel's side was last queued
  int         frames;
  int         queued_frame [64];
  real        queued_time  [64];

  // Window of each tag as popped, and the tag and pair of each fetch in flight
  logic [4:0] tag_channel  [4];
  logic       tag_side     [4];
  logic       tag_coast    [4];
  logic [4:0] tag_elapsed  [4];
  bit         tag_reported [4];
  logic [1:0] flight_tag   [2];
  logic [3:0] flight_pair  [2];
  int         windows;

  initial begin
    frames  = 0;
    windows = 0;
    for (int t = 0; t < 4; t++) tag_reported[t] = 1'b0;
  end

  always @(posedge clk) begin
    logic [1:0] tag;
    if (rst_n !== 1'b1) begin
      frames = 0;
    end else begin
      if (take_end === 1'b1) frames++;
      if (queue_push === 1'b1) begin
        queued_frame[{back_entry[4:0], back_entry[5]}] = frames;
        queued_time[{back_entry[4:0], back_entry[5]}]  = $realtime;
      end
      if (pop === 1'b1) begin
        tag_channel[alloc_ptr]  = win_channel;
        tag_side[alloc_ptr]     = win_side;
        tag_coast[alloc_ptr]    = win_coast;
        tag_elapsed[alloc_ptr]  = win_elapsed;
        tag_reported[alloc_ptr] = 1'b0;
      end
      tag = flight_tag[1];
      if (grant_valid === 1'b1 && $isunknown(grant_word) && !tag_reported[tag]) begin
        tag_reported[tag] = 1'b1;
        windows++;
        if (windows <= REPORT_LIMIT) begin
          $display("window-reads: window channel %0d side %0d %s elapsed %0d, queued after frame %0d since reset at %0.1f ns, first unknown word %0d at %0.1f ns",
                   tag_channel[tag], tag_side[tag], tag_coast[tag] ? "coasted" : "good", tag_elapsed[tag],
                   queued_frame[{tag_channel[tag], tag_side[tag]}], queued_time[{tag_channel[tag], tag_side[tag]}],
                   flight_pair[1], $realtime);
        end
      end
    end
    flight_tag[1]  = flight_tag[0];
    flight_pair[1] = flight_pair[0];
    flight_tag[0]  = baryte_tb.dut.u_core.u_lane_sched.fetch_tag[fetch_pick];
    flight_pair[0] = baryte_tb.dut.u_core.u_lane_sched.fetch_pair[fetch_pick];
  end

  final begin
    $display("window-reads: %0d windows of the lane read an unknown word", windows);
  end

endmodule
