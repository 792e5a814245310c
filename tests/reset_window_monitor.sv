// =============================================================================
// reset_window_monitor.sv : the lane's L2 stage at each fall of the core reset
// =============================================================================
// A second top beside the locked testbench on the RTL. At each fall of the
// lane's reset it prints what L2 holds: its valid bit (a branch update is in
// L2) and that update's tag, branch and epoch. The lane clears its valid bits
// in the same time step, after this block has read them.

module reset_window_monitor;

  wire       clk       = baryte_tb.dut.u_core.clk;
  wire       rst_n     = baryte_tb.dut.u_core.u_lane.rst_n;
  wire       l2_valid  = baryte_tb.dut.u_core.u_lane.valid[2];
  wire [1:0] l2_tag    = baryte_tb.dut.u_core.u_lane.tag[2];
  wire [3:0] l2_branch = baryte_tb.dut.u_core.u_lane.branch[2];
  wire [4:0] l2_epoch  = baryte_tb.dut.u_core.u_lane.epoch[2];

  longint cycle;
  int     falls;

  initial begin
    cycle = 0;
    falls = 0;
    $display("reset-window: lane survivors %0d epochs %0d", baryte_pkg::SURVIVORS, baryte_pkg::EPOCHS);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge rst_n) begin
    falls++;
    $display("reset-window: fall %0d at %0.3f ns, clk cycle %0d, L2 valid %b tag %0d branch %0d epoch %0d",
             falls, $realtime, cycle, l2_valid, l2_tag, l2_branch, l2_epoch);
  end

  final begin
    $display("reset-window: %0d falls of the lane's reset", falls);
  end

endmodule
