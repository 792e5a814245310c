// =============================================================================
// walk_monitor.sv : survivor indices taken by the traceback walks
// =============================================================================
// A second top beside the locked testbench, on the RTL or (with WALK_NETLIST
// defined) on a flat netlist that keeps the traceback registers' names. At
// each walk step the traceback takes the nibble of the survivor index held in
// u_traceback.survivor when the step's word arrives (arriving[1]), and
// use_step numbers the steps 0 to 31 (specification, section 6.5). For each
// index n from 0 to 7 the monitor counts the walks that start at n (step 0,
// the best entry), the steps 1 to 30 that take nibble n, and the last steps
// (step 31, whose nibble gives the decided bit) that take it. A step whose
// index or step number holds an unknown bit is counted apart.
module walk_monitor;

  // The bench's clock at the chip's pin: in zero-delay runs the registers take
  // their new values after this edge, so the values seen are those of the cycle
  wire       clk      = baryte_tb.clk;

`ifdef WALK_NETLIST
  wire       arriving = baryte_tb.dut.\u_core.u_traceback.arriving[1] ;
  wire [2:0] survivor = {baryte_tb.dut.\u_core.u_traceback.survivor[2] ,
                         baryte_tb.dut.\u_core.u_traceback.survivor[1] ,
                         baryte_tb.dut.\u_core.u_traceback.survivor[0] };
  wire [4:0] use_step = {baryte_tb.dut.\u_core.u_traceback.use_step[4] ,
                         baryte_tb.dut.\u_core.u_traceback.use_step[3] ,
                         baryte_tb.dut.\u_core.u_traceback.use_step[2] ,
                         baryte_tb.dut.\u_core.u_traceback.use_step[1] ,
                         baryte_tb.dut.\u_core.u_traceback.use_step[0] };
`else
  wire       arriving = baryte_tb.dut.u_core.u_traceback.arriving[1];
  wire [2:0] survivor = baryte_tb.dut.u_core.u_traceback.survivor;
  wire [4:0] use_step = baryte_tb.dut.u_core.u_traceback.use_step;
`endif

  int starts [8];
  int middle [8];
  int lasts [8];
  int unknown;
  bit known;

  initial begin
    for (int n = 0; n < 8; n++) begin
      starts[n] = 0;
      middle[n] = 0;
      lasts[n]  = 0;
    end
    unknown = 0;
    known   = 1'b0;
  end

  always @(posedge clk) begin
    if (arriving === 1'b1) begin
      if (^survivor === 1'bx || ^use_step === 1'bx) begin
        unknown = unknown + 1;
      end else if (use_step == 5'd0) begin
        starts[survivor] = starts[survivor] + 1;
      end else if (use_step == 5'd31) begin
        lasts[survivor] = lasts[survivor] + 1;
      end else begin
        middle[survivor] = middle[survivor] + 1;
      end
    end else if (arriving === 1'b0) begin
      known = 1'b1;
    end else if (known) begin
      // Unknown once reset has set it
      unknown = unknown + 1;
    end
  end

  final begin
    for (int n = 0; n < 8; n++) begin
      $display("walk: index %0d start %0d inside %0d last %0d", n, starts[n], middle[n], lasts[n]);
    end
    $display("walk: steps with an unknown index or step %0d", unknown);
  end

endmodule
