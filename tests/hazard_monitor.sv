// =============================================================================
// hazard_monitor.sv : lane slot turns, full memories and drops
// =============================================================================
module hazard_monitor;

  // Watched signals
  wire        clk          = baryte_tb.dut.u_core.clk;
  wire        rst_n        = baryte_tb.dut.u_core.u_lane_sched.rst_n;
  wire [3:0]  turn         = baryte_tb.dut.u_core.u_lane_sched.turn;
  wire        start_now    = baryte_tb.dut.u_core.u_lane_sched.start_now;
  wire        keep_going   = baryte_tb.dut.u_core.u_lane_sched.keep_going;
  wire        win_valid    = baryte_tb.dut.u_core.u_lane_sched.win_valid;
  wire        issue_valid  = baryte_tb.dut.u_core.u_lane_sched.issue_valid;
  wire        pop          = baryte_tb.dut.u_core.u_lane_sched.pop;
  wire        channel_busy = baryte_tb.dut.u_core.u_lane_sched.channel_busy;
  wire [4:0]  win_channel  = baryte_tb.dut.u_core.u_lane_sched.win_channel;
  wire        win_coast    = baryte_tb.dut.u_core.u_lane_sched.win_coast;
  wire [3:0]  tags_busy    = baryte_tb.dut.u_core.u_lane_sched.busy_by_tag;
  wire [4:0]  ctx_rd_en    = baryte_tb.dut.u_core.ctx_rd_enable;
  wire [44:0] ctx_rd_addr  = baryte_tb.dut.u_core.ctx_rd_addr;
  wire [4:0]  ctx_wr_en    = baryte_tb.dut.u_core.ctx_wr_enable;
  wire [44:0] ctx_wr_addr  = baryte_tb.dut.u_core.ctx_wr_addr;
  wire        tb0_wr       = baryte_tb.dut.u_core.u_traceback.tb0_wr_enable;
  wire        tb1_wr       = baryte_tb.dut.u_core.u_traceback.tb1_wr_enable;
  wire [8:0]  tb_wr_addr   = baryte_tb.dut.u_core.u_traceback.tb0_wr_addr;
  wire [31:0] tb_wr_data   = baryte_tb.dut.u_core.u_traceback.tb0_wr_data;
  wire [4:0]  head_channel = baryte_tb.dut.u_core.u_traceback.head_channel;
  wire        arriving     = baryte_tb.dut.u_core.u_traceback.arriving[1];
  wire [2:0]  survivor     = baryte_tb.dut.u_core.u_traceback.survivor;
  wire [4:0]  use_step     = baryte_tb.dut.u_core.u_traceback.use_step;
  wire        take_sample  = baryte_tb.dut.u_core.u_window_buffer.take_sample;
  wire        sample_held  = baryte_tb.dut.u_core.u_window_buffer.sample_held;
  wire [4:0]  sample_index = baryte_tb.dut.u_core.u_window_buffer.sample_index;

  // Run counters
  longint cycle;
  longint first_start;
  longint last_start;
  int     run;
  int     running;
  int     starts;
  int     idle_turns;
  int     pending_idle;
  int     stall_turns;
  int     pending_stall;
  int     tag_waits;
  int     channel_waits;
  int     slot_stalls [10];
  int     pending_slot [10];
  int     ctx_reads_511;
  int     ctx_writes_511;
  int     nibble7_reads;
  int     nibble7_last;
  int     drops [32];

  initial begin
    cycle          = 0;
    run            = 0;
    running        = 0;
    ctx_reads_511  = 0;
    ctx_writes_511 = 0;
    nibble7_reads  = 0;
    nibble7_last   = 0;
    for (int c = 0; c < 32; c++) drops[c] = 0;
  end

  task automatic run_clear;
    starts        = 0;
    idle_turns    = 0;
    pending_idle  = 0;
    stall_turns   = 0;
    pending_stall = 0;
    tag_waits     = 0;
    channel_waits = 0;
    for (int s = 0; s < 10; s++) begin
      slot_stalls[s]  = 0;
      pending_slot[s] = 0;
    end
  endtask

  task automatic run_report;
    string slots;
    slots = "";
    for (int s = 0; s < 10; s++) slots = {slots, $sformatf(" %0d", slot_stalls[s])};
    $display("hazard: run %0d starts %0d first %0d last %0d span %0d idle_turns %0d stall_turns %0d tag_wait_cycles %0d channel_wait_cycles %0d slots%s",
             run, starts, first_start, last_start, last_start - first_start, idle_turns, stall_turns,
             tag_waits, channel_waits, slots);
  endtask

  // Slot turns: a run lasts from the first branch start with no window in
  // flight until every tag is free again. Idle turns after the last start of a
  // run are not counted.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1) begin
      if (!running && start_now) begin
        running = 1;
        run     = run + 1;
        run_clear();
        first_start = cycle;
      end
      if (running) begin
        if (start_now) begin
          starts        = starts + 1;
          last_start    = cycle;
          idle_turns    = idle_turns + pending_idle;
          stall_turns   = stall_turns + pending_stall;
          pending_idle  = 0;
          pending_stall = 0;
          for (int s = 0; s < 10; s++) begin
            slot_stalls[s]  = slot_stalls[s] + pending_slot[s];
            pending_slot[s] = 0;
          end
        end else if (!keep_going) begin
          pending_idle = pending_idle + 1;
          if (win_valid || issue_valid) begin
            pending_stall      = pending_stall + 1;
            pending_slot[turn] = pending_slot[turn] + 1;
          end
        end
        if (win_valid && !pop && !issue_valid) begin
          if (channel_busy) channel_waits = channel_waits + 1;
          else if (tags_busy != 4'd0) tag_waits = tag_waits + 1;
        end
        if (tags_busy == 4'd0 && !issue_valid && !start_now && !win_valid) begin
          run_report();
          running = 0;
        end
      end
    end else if (running) begin
      run_report();
      running = 0;
    end
  end

  // Context word 511, traceback words and nibble 7, dropped samples
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int n = 0; n < 5; n++) begin
        if (ctx_rd_en[n] && ctx_rd_addr[9*n +: 9] == 9'd511) ctx_reads_511 = ctx_reads_511 + 1;
        if (ctx_wr_en[n] && ctx_wr_addr[9*n +: 9] == 9'd511) ctx_writes_511 = ctx_writes_511 + 1;
      end
      if (tb0_wr || tb1_wr) begin
        $display("hazard: decision channel %0d trace %0d word %08x", head_channel, tb_wr_addr[4:0], tb_wr_data);
      end
      if (arriving && survivor == 3'd7) begin
        nibble7_reads = nibble7_reads + 1;
        if (use_step == 5'd31) nibble7_last = nibble7_last + 1;
      end
      if (take_sample && sample_held) begin
        drops[sample_index] = drops[sample_index] + 1;
        $display("hazard: drop channel %0d cycle %0d", sample_index, cycle);
      end
    end
  end

  final begin
    if (running) run_report();
    $display("hazard: context word 511 reads %0d writes %0d", ctx_reads_511, ctx_writes_511);
    $display("hazard: nibble 7 reads %0d, at the last step %0d", nibble7_reads, nibble7_last);
  end

endmodule
