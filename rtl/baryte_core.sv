// =============================================================================
// baryte_core.sv : tracking core, units and SRAMs
// =============================================================================
module baryte_core #(
  parameter int SURVIVORS = baryte_pkg::SURVIVORS
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       link_in_clk,
  input  wire       link_in_frame,
  input  wire [7:0] link_in_data,
  output wire       cmd_out_clk,
  output wire       cmd_out_frame,
  output wire [7:0] cmd_out_data,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  localparam int SETS = (SURVIVORS == 4) ? 4 : 3;

  // Memory sizes of the part
  localparam int CTX_WORDS = baryte_pkg::CTX_WORDS;
  localparam int TB_BITS   = baryte_pkg::TB_BITS;

  if (CTX_WORDS < 64 * SURVIVORS) begin : g_ctx_size
    $error("%0d context words cannot hold two banks of 32 channels of %0d survivors", CTX_WORDS, SURVIVORS);
  end
  if (TB_BITS < 4 * SURVIVORS) begin : g_tb_size
    $error("a %0d-bit decision word cannot hold %0d survivors", TB_BITS, SURVIVORS);
  end

  // Clocks and resets
  wire         link_clk;
  wire         spi_clk;
  wire         lane_clk;
  wire         lane_clock_enable;
  wire         rst_core_n;
  wire         rst_link_n;
  wire         rst_link_core_n;
  wire         spi_shift_rst_n;
  wire         link_reset;

  // Link records
  wire         rx_valid;
  wire [34:0]  rx_record;
  wire         record_valid;
  wire         record_ready;
  wire [34:0]  record_data;

  // Ready queue, fetch and release
  wire         win_valid;
  wire         win_ready;
  wire [4:0]   win_channel;
  wire         win_side;
  wire         win_coast;
  wire         win_overrun;
  wire         win_fresh;
  wire [4:0]   win_elapsed;
  wire [1:0]   win_class;
  wire         win_bank;
  wire         queue_empty;
  wire         fetch_req;
  wire         fetch_side;
  wire [8:0]   fetch_addr;
  wire         fetch_grant;
  wire         release_valid;
  wire [4:0]   release_channel;
  wire         release_side;

  // Window SRAM ports
  wire         win0_enable;
  wire         win0_write;
  wire [8:0]   win0_addr;
  wire [63:0]  win0_wdata;
  wire [63:0]  win0_wmask;
  wire [63:0]  win0_rdata;
  wire         win1_enable;
  wire         win1_write;
  wire [8:0]   win1_addr;
  wire [63:0]  win1_wdata;
  wire [63:0]  win1_wmask;
  wire [63:0]  win1_rdata;

  // Registers
  wire [63:0]  channel_class;
  wire [383:0] gain_table;
  wire         active_bank;
  wire         bank_take;
  wire         bank_take_id;
  wire         bank_free;
  wire         bank_free_id;
  wire         ev_crc_error;
  wire         ev_overrun;
  wire         ev_epoch_gap;
  wire         ev_frame_good;
  wire         ev_command_dropped;
  wire         commands_held;
  wire         engine_idle;
  wire         spi_write_toggle;
  wire [6:0]   spi_write_addr;
  wire [31:0]  spi_write_data;
  wire         spi_read_toggle;
  wire [6:0]   spi_read_addr;
  wire [31:0]  read_word;

  // Lane loop
  wire         parent_read;
  wire [4:0]   parent_channel;
  wire [2:0]   parent_index;
  wire [31:0]  parent_phase;
  wire [31:0]  parent_freq;
  wire [31:0]  parent_rate;
  wire [26:0]  parent_metric;
  wire         start;
  wire [1:0]   start_tag;
  wire [3:0]   start_branch;
  wire [31:0]  start_phase;
  wire [31:0]  start_freq;
  wire [31:0]  start_rate;
  wire [26:0]  start_metric;
  wire [63:0]  sample_pair;
  wire         loop_valid;
  wire [1:0]   loop_tag;
  wire [3:0]   loop_branch;
  wire [4:0]   loop_epoch;
  wire         done;
  wire [31:0]  done_phase;
  wire [31:0]  done_freq;
  wire [31:0]  done_rate;
  wire [26:0]  done_metric;

  // Kept sets
  wire [SETS*5-1:0] set_channel;
  wire [SETS-1:0]   set_coast;
  wire [SETS-1:0]   set_fresh;
  wire [SETS*5-1:0] set_elapsed;
  wire [SETS*2-1:0] set_class;
  wire [SETS-1:0]   set_bank;
  wire         select_done;
  wire [1:0]   select_tag;
  wire         kept_write;
  wire [4:0]   kept_channel;
  wire [2:0]   kept_index;
  wire [31:0]  kept_phase;
  wire [31:0]  kept_freq;
  wire [31:0]  kept_rate;
  wire         metric_write;
  wire [4:0]   metric_channel;
  wire [2:0]   metric_index;
  wire [26:0]  metric_value;
  wire         history_read;
  wire [4:0]   history_read_channel;
  wire [2:0]   history_read_index;
  wire [31:0]  history_data;
  wire         history_write;
  wire [4:0]   history_write_channel;
  wire [2:0]   history_write_index;
  wire [31:0]  history_value;
  wire         bank_toggle;
  wire [4:0]   bank_channel;

  // Window retirement
  wire [1:0]   head_tag;
  wire         head_final;
  wire [4:0]   head_channel;
  wire         head_coast;
  wire         head_overrun;
  wire         head_fresh;
  wire [31:0]  head_phase;
  wire [31:0]  head_freq;
  wire [31:0]  head_decision;
  wire [2:0]   head_best;
  wire         head_erased;
  wire [4:0]   head_trace;
  wire         head_walk;
  wire         decided_valid;
  wire         decided_bit;
  wire         decided_bit_valid;
  wire         decided_bit_erased;
  wire         window_retire;
  wire         cmd_valid;
  wire         cmd_ready;
  wire [79:0]  cmd_word;
  wire         tx_valid;
  wire         tx_ready;
  wire [79:0]  tx_word;
  wire         tx_frame_end;

  // Context and traceback SRAM ports
  wire [4:0]   ctx_rd_enable;
  wire [44:0]  ctx_rd_addr;
  wire [159:0] ctx_rd_data;
  wire [4:0]   ctx_wr_enable;
  wire [44:0]  ctx_wr_addr;
  wire [159:0] ctx_wr_data;
  wire         tb0_rd_enable;
  wire [8:0]   tb0_rd_addr;
  wire [31:0]  tb0_rd_data;
  wire         tb0_wr_enable;
  wire [8:0]   tb0_wr_addr;
  wire [31:0]  tb0_wr_data;
  wire         tb1_rd_enable;
  wire [8:0]   tb1_rd_addr;
  wire [31:0]  tb1_rd_data;
  wire         tb1_wr_enable;
  wire [8:0]   tb1_wr_addr;
  wire [31:0]  tb1_wr_data;

  // MBIST
  wire         mbist_start;
  wire         mbist_busy;
  wire         mbist_done;
  wire [8:0]   mbist_fail;
  wire         bist_en;
  wire         bist_enable;
  wire         bist_read;
  wire         bist_write;
  wire [8:0]   bist_addr;
  wire [63:0]  bist_wdata;
  wire         bist_check;
  wire [63:0]  bist_expect;
  wire         bist_clear;
  wire [8:0]   bist_fail;

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // =============================================================================
  // Clocks and resets
  // =============================================================================
  clock_ctrl u_clock_ctrl (
    .clk               (clk),
    .link_in_clk       (link_in_clk),
    .spi_sclk          (spi_sclk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .lane_clock_enable (lane_clock_enable),
    .link_clk          (link_clk),
    .spi_clk           (spi_clk),
    .cmd_out_clk       (cmd_out_clk),
    .lane_clk          (lane_clk)
  );

  reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .link_clk        (link_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .link_reset      (link_reset),
    .spi_cs_n        (spi_cs_n),
    .rst_core_n      (rst_core_n),
    .rst_link_n      (rst_link_n),
    .rst_link_core_n (rst_link_core_n),
    .spi_shift_rst_n (spi_shift_rst_n)
  );

  // =============================================================================
  // Correlator link in
  // =============================================================================
  link_rx u_link_rx (
    .link_clk      (link_clk),
    .rst_link_n    (rst_link_n),
    .link_in_frame (link_in_frame),
    .link_in_data  (link_in_data),
    .rx_valid      (rx_valid),
    .rx_record     (rx_record)
  );

  link_fifo u_link_fifo (
    .scan_en         (scan_en),
    .link_clk        (link_clk),
    .rst_link_n      (rst_link_n),
    .rx_valid        (rx_valid),
    .rx_record       (rx_record),
    .clk             (clk),
    .rst_link_core_n (rst_link_core_n),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_data     (record_data)
  );

  window_buffer u_window_buffer (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_data     (record_data),
    .link_reset      (link_reset),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_channel     (win_channel),
    .win_side        (win_side),
    .win_coast       (win_coast),
    .win_overrun     (win_overrun),
    .win_fresh       (win_fresh),
    .win_elapsed     (win_elapsed),
    .win_class       (win_class),
    .win_bank        (win_bank),
    .queue_empty     (queue_empty),
    .fetch_req       (fetch_req),
    .fetch_side      (fetch_side),
    .fetch_addr      (fetch_addr),
    .fetch_grant     (fetch_grant),
    .release_valid   (release_valid),
    .release_channel (release_channel),
    .release_side    (release_side),
    .win0_enable     (win0_enable),
    .win0_write      (win0_write),
    .win0_addr       (win0_addr),
    .win0_wdata      (win0_wdata),
    .win0_wmask      (win0_wmask),
    .win1_enable     (win1_enable),
    .win1_write      (win1_write),
    .win1_addr       (win1_addr),
    .win1_wdata      (win1_wdata),
    .win1_wmask      (win1_wmask),
    .channel_class   (channel_class),
    .active_bank     (active_bank),
    .bank_take       (bank_take),
    .bank_take_id    (bank_take_id),
    .ev_crc_error    (ev_crc_error),
    .ev_overrun      (ev_overrun),
    .ev_epoch_gap    (ev_epoch_gap),
    .ev_frame_good   (ev_frame_good),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done)
  );

  // =============================================================================
  // Window SRAMs
  // =============================================================================
  sram_1p_512x64 u_win0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .enable      (win0_enable),
    .write       (win0_write),
    .addr        (win0_addr),
    .wdata       (win0_wdata),
    .wmask       (win0_wmask),
    .rdata       (win0_rdata),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_1p_512x64 u_win1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .enable      (win1_enable),
    .write       (win1_write),
    .addr        (win1_addr),
    .wdata       (win1_wdata),
    .wmask       (win1_wmask),
    .rdata       (win1_rdata),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // =============================================================================
  // Update lane and scheduler
  // =============================================================================
  lane_sched #(
    .SURVIVORS (SURVIVORS)
  ) u_lane_sched (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .win_valid         (win_valid),
    .win_ready         (win_ready),
    .win_channel       (win_channel),
    .win_side          (win_side),
    .win_coast         (win_coast),
    .win_overrun       (win_overrun),
    .win_fresh         (win_fresh),
    .win_elapsed       (win_elapsed),
    .win_class         (win_class),
    .win_bank          (win_bank),
    .fetch_req         (fetch_req),
    .fetch_side        (fetch_side),
    .fetch_addr        (fetch_addr),
    .fetch_grant       (fetch_grant),
    .win0_rdata        (win0_rdata),
    .win1_rdata        (win1_rdata),
    .release_valid     (release_valid),
    .release_channel   (release_channel),
    .release_side      (release_side),
    .parent_read       (parent_read),
    .parent_channel    (parent_channel),
    .parent_index      (parent_index),
    .parent_phase      (parent_phase),
    .parent_freq       (parent_freq),
    .parent_rate       (parent_rate),
    .parent_metric     (parent_metric),
    .lane_clock_enable (lane_clock_enable),
    .start             (start),
    .start_tag         (start_tag),
    .start_branch      (start_branch),
    .start_phase       (start_phase),
    .start_freq        (start_freq),
    .start_rate        (start_rate),
    .start_metric      (start_metric),
    .sample_pair       (sample_pair),
    .loop_valid        (loop_valid),
    .loop_tag          (loop_tag),
    .loop_branch       (loop_branch),
    .loop_epoch        (loop_epoch),
    .set_channel       (set_channel),
    .set_coast         (set_coast),
    .set_fresh         (set_fresh),
    .set_elapsed       (set_elapsed),
    .set_class         (set_class),
    .set_bank          (set_bank),
    .select_done       (select_done),
    .select_tag        (select_tag),
    .window_retire     (window_retire),
    .head_tag          (head_tag),
    .head_final        (head_final),
    .head_channel      (head_channel),
    .head_coast        (head_coast),
    .head_overrun      (head_overrun),
    .head_fresh        (head_fresh),
    .command_pending   (cmd_valid),
    .engine_idle       (engine_idle)
  );

  lane #(
    .SURVIVORS (SURVIVORS)
  ) u_lane (
    .lane_clk     (lane_clk),
    .rst_n        (rst_core_n),
    .start        (start),
    .start_tag    (start_tag),
    .start_branch (start_branch),
    .start_phase  (start_phase),
    .start_freq   (start_freq),
    .start_rate   (start_rate),
    .start_metric (start_metric),
    .sample_pair  (sample_pair),
    .set_coast    (set_coast),
    .set_elapsed  (set_elapsed),
    .set_class    (set_class),
    .set_bank     (set_bank),
    .gain_table   (gain_table),
    .loop_valid   (loop_valid),
    .loop_tag     (loop_tag),
    .loop_branch  (loop_branch),
    .loop_epoch   (loop_epoch),
    .done         (done),
    .done_phase   (done_phase),
    .done_freq    (done_freq),
    .done_rate    (done_rate),
    .done_metric  (done_metric)
  );

  // =============================================================================
  // Contexts and selection
  // =============================================================================
  context_store u_context_store (
    .clk                   (clk),
    .rst_n                 (rst_core_n),
    .parent_read           (parent_read),
    .parent_channel        (parent_channel),
    .parent_index          (parent_index),
    .parent_phase          (parent_phase),
    .parent_freq           (parent_freq),
    .parent_rate           (parent_rate),
    .parent_metric         (parent_metric),
    .kept_write            (kept_write),
    .kept_channel          (kept_channel),
    .kept_index            (kept_index),
    .kept_phase            (kept_phase),
    .kept_freq             (kept_freq),
    .kept_rate             (kept_rate),
    .metric_write          (metric_write),
    .metric_channel        (metric_channel),
    .metric_index          (metric_index),
    .metric_value          (metric_value),
    .history_read          (history_read),
    .history_read_channel  (history_read_channel),
    .history_read_index    (history_read_index),
    .history_data          (history_data),
    .history_write         (history_write),
    .history_write_channel (history_write_channel),
    .history_write_index   (history_write_index),
    .history_value         (history_value),
    .bank_toggle           (bank_toggle),
    .bank_channel          (bank_channel),
    .ctx_rd_enable         (ctx_rd_enable),
    .ctx_rd_addr           (ctx_rd_addr),
    .ctx_rd_data           (ctx_rd_data),
    .ctx_wr_enable         (ctx_wr_enable),
    .ctx_wr_addr           (ctx_wr_addr),
    .ctx_wr_data           (ctx_wr_data)
  );

  survivor_select #(
    .SURVIVORS (SURVIVORS)
  ) u_survivor_select (
    .clk                   (clk),
    .rst_n                 (rst_core_n),
    .done                  (done),
    .done_tag              (loop_tag),
    .done_branch           (loop_branch),
    .done_phase            (done_phase),
    .done_freq             (done_freq),
    .done_rate             (done_rate),
    .done_metric           (done_metric),
    .set_channel           (set_channel),
    .set_coast             (set_coast),
    .set_fresh             (set_fresh),
    .set_bank              (set_bank),
    .kept_write            (kept_write),
    .kept_channel          (kept_channel),
    .kept_index            (kept_index),
    .kept_phase            (kept_phase),
    .kept_freq             (kept_freq),
    .kept_rate             (kept_rate),
    .metric_write          (metric_write),
    .metric_channel        (metric_channel),
    .metric_index          (metric_index),
    .metric_value          (metric_value),
    .history_read          (history_read),
    .history_read_channel  (history_read_channel),
    .history_read_index    (history_read_index),
    .history_data          (history_data),
    .history_write         (history_write),
    .history_write_channel (history_write_channel),
    .history_write_index   (history_write_index),
    .history_value         (history_value),
    .bank_toggle           (bank_toggle),
    .bank_channel          (bank_channel),
    .select_done           (select_done),
    .select_tag            (select_tag),
    .bank_free             (bank_free),
    .bank_free_id          (bank_free_id),
    .head_tag              (head_tag),
    .head_phase            (head_phase),
    .head_freq             (head_freq),
    .head_decision         (head_decision),
    .head_best             (head_best),
    .head_erased           (head_erased),
    .head_trace            (head_trace),
    .head_walk             (head_walk)
  );

  // =============================================================================
  // Context SRAMs: phase, frequency, rate, metric, history
  // =============================================================================

  // The smaller macros are chosen with their sizes at the top of the build.
  // Each wrapper stops elaboration on a size that it does not hold.
`ifdef BARYTE_CTX_WORDS
  `define BARYTE_CTX_SRAM sram_2p_256x32
`else
  `define BARYTE_CTX_SRAM sram_2p_512x32
`endif
`ifdef BARYTE_TB_BITS
  `define BARYTE_TB_SRAM sram_2p_512x16
`else
  `define BARYTE_TB_SRAM sram_2p_512x32
`endif

  `BARYTE_CTX_SRAM #(
    .WORDS (CTX_WORDS)
  ) u_ctx0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .rd_enable   (ctx_rd_enable[0]),
    .rd_addr     (ctx_rd_addr[8:0]),
    .rd_data     (ctx_rd_data[31:0]),
    .wr_enable   (ctx_wr_enable[0]),
    .wr_addr     (ctx_wr_addr[8:0]),
    .wr_data     (ctx_wr_data[31:0]),
    .bist_en     (bist_en),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[31:0]),
    .bist_check  (bist_check),
    .bist_expect (bist_expect[31:0]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  `BARYTE_CTX_SRAM #(
    .WORDS (CTX_WORDS)
  ) u_ctx1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .rd_enable   (ctx_rd_enable[1]),
    .rd_addr     (ctx_rd_addr[17:9]),
    .rd_data     (ctx_rd_data[63:32]),
    .wr_enable   (ctx_wr_enable[1]),
    .wr_addr     (ctx_wr_addr[17:9]),
    .wr_data     (ctx_wr_data[63:32]),
    .bist_en     (bist_en),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[31:0]),
    .bist_check  (bist_check),
    .bist_expect (bist_expect[31:0]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  `BARYTE_CTX_SRAM #(
    .WORDS (CTX_WORDS)
  ) u_ctx2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .rd_enable   (ctx_rd_enable[2]),
    .rd_addr     (ctx_rd_addr[26:18]),
    .rd_data     (ctx_rd_data[95:64]),
    .wr_enable   (ctx_wr_enable[2]),
    .wr_addr     (ctx_wr_addr[26:18]),
    .wr_data     (ctx_wr_data[95:64]),
    .bist_en     (bist_en),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[31:0]),
    .bist_check  (bist_check),
    .bist_expect (bist_expect[31:0]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  `BARYTE_CTX_SRAM #(
    .WORDS (CTX_WORDS)
  ) u_ctx3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .rd_enable   (ctx_rd_enable[3]),
    .rd_addr     (ctx_rd_addr[35:27]),
    .rd_data     (ctx_rd_data[127:96]),
    .wr_enable   (ctx_wr_enable[3]),
    .wr_addr     (ctx_wr_addr[35:27]),
    .wr_data     (ctx_wr_data[127:96]),
    .bist_en     (bist_en),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[31:0]),
    .bist_check  (bist_check),
    .bist_expect (bist_expect[31:0]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  `BARYTE_CTX_SRAM #(
    .WORDS (CTX_WORDS)
  ) u_ctx4 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .rd_enable   (ctx_rd_enable[4]),
    .rd_addr     (ctx_rd_addr[44:36]),
    .rd_data     (ctx_rd_data[159:128]),
    .wr_enable   (ctx_wr_enable[4]),
    .wr_addr     (ctx_wr_addr[44:36]),
    .wr_data     (ctx_wr_data[159:128]),
    .bist_en     (bist_en),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[31:0]),
    .bist_check  (bist_check),
    .bist_expect (bist_expect[31:0]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  // =============================================================================
  // Traceback and commands
  // =============================================================================
  traceback u_traceback (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .head_final         (head_final),
    .head_channel       (head_channel),
    .head_decision      (head_decision),
    .head_best          (head_best),
    .head_erased        (head_erased),
    .head_trace         (head_trace),
    .head_walk          (head_walk),
    .decided_valid      (decided_valid),
    .decided_bit        (decided_bit),
    .decided_bit_valid  (decided_bit_valid),
    .decided_bit_erased (decided_bit_erased),
    .window_retire      (window_retire),
    .tb0_rd_enable      (tb0_rd_enable),
    .tb0_rd_addr        (tb0_rd_addr),
    .tb0_rd_data        (tb0_rd_data),
    .tb0_wr_enable      (tb0_wr_enable),
    .tb0_wr_addr        (tb0_wr_addr),
    .tb0_wr_data        (tb0_wr_data),
    .tb1_rd_enable      (tb1_rd_enable),
    .tb1_rd_addr        (tb1_rd_addr),
    .tb1_rd_data        (tb1_rd_data),
    .tb1_wr_enable      (tb1_wr_enable),
    .tb1_wr_addr        (tb1_wr_addr),
    .tb1_wr_data        (tb1_wr_data)
  );

  `BARYTE_TB_SRAM #(
    .BITS (TB_BITS)
  ) u_tb0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .rd_enable   (tb0_rd_enable),
    .rd_addr     (tb0_rd_addr),
    .rd_data     (tb0_rd_data),
    .wr_enable   (tb0_wr_enable),
    .wr_addr     (tb0_wr_addr),
    .wr_data     (tb0_wr_data),
    .bist_en     (bist_en),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[31:0]),
    .bist_check  (bist_check),
    .bist_expect (bist_expect[31:0]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

  `BARYTE_TB_SRAM #(
    .BITS (TB_BITS)
  ) u_tb1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .rd_enable   (tb1_rd_enable),
    .rd_addr     (tb1_rd_addr),
    .rd_data     (tb1_rd_data),
    .wr_enable   (tb1_wr_enable),
    .wr_addr     (tb1_wr_addr),
    .wr_data     (tb1_wr_data),
    .bist_en     (bist_en),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[31:0]),
    .bist_check  (bist_check),
    .bist_expect (bist_expect[31:0]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8])
  );

  cmd_builder u_cmd_builder (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .decided_valid      (decided_valid),
    .decided_bit        (decided_bit),
    .decided_bit_valid  (decided_bit_valid),
    .decided_bit_erased (decided_bit_erased),
    .head_channel       (head_channel),
    .head_coast         (head_coast),
    .head_overrun       (head_overrun),
    .head_fresh         (head_fresh),
    .head_phase         (head_phase),
    .head_freq          (head_freq),
    .window_retire      (window_retire),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_word           (cmd_word)
  );

  // =============================================================================
  // Command link out
  // =============================================================================
  cmd_fifo u_cmd_fifo (
    .scan_en            (scan_en),
    .clk                (clk),
    .rst_link_core_n    (rst_link_core_n),
    .link_reset         (link_reset),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_word           (cmd_word),
    .ev_command_dropped (ev_command_dropped),
    .commands_held      (commands_held),
    .link_clk           (link_clk),
    .rst_link_n         (rst_link_n),
    .tx_valid           (tx_valid),
    .tx_ready           (tx_ready),
    .tx_word            (tx_word),
    .tx_frame_end       (tx_frame_end)
  );

  cmd_tx u_cmd_tx (
    .link_clk      (link_clk),
    .rst_link_n    (rst_link_n),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_word       (tx_word),
    .frame_end     (tx_frame_end),
    .cmd_out_frame (cmd_out_frame),
    .cmd_out_data  (cmd_out_data)
  );

  // =============================================================================
  // SPI and registers
  // =============================================================================
  spi_slave u_spi_slave (
    .spi_clk          (spi_clk),
    .spi_shift_rst_n  (spi_shift_rst_n),
    .rst_n            (rst_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .spi_write_toggle (spi_write_toggle),
    .spi_write_addr   (spi_write_addr),
    .spi_write_data   (spi_write_data),
    .spi_read_toggle  (spi_read_toggle),
    .spi_read_addr    (spi_read_addr),
    .read_word        (read_word)
  );

  reg_file #(
    .SURVIVORS (SURVIVORS)
  ) u_reg_file (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .spi_write_toggle   (spi_write_toggle),
    .spi_write_addr     (spi_write_addr),
    .spi_write_data     (spi_write_data),
    .spi_read_toggle    (spi_read_toggle),
    .spi_read_addr      (spi_read_addr),
    .read_word          (read_word),
    .link_reset         (link_reset),
    .irq                (irq),
    .active_bank        (active_bank),
    .channel_class      (channel_class),
    .gain_table         (gain_table),
    .bank_take          (bank_take),
    .bank_take_id       (bank_take_id),
    .bank_free          (bank_free),
    .bank_free_id       (bank_free_id),
    .ev_crc_error       (ev_crc_error),
    .ev_overrun         (ev_overrun),
    .ev_epoch_gap       (ev_epoch_gap),
    .ev_frame_good      (ev_frame_good),
    .ev_command_dropped (ev_command_dropped),
    .commands_held      (commands_held),
    .engine_idle        (engine_idle),
    .queue_empty        (queue_empty),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // =============================================================================
  // Memory test
  // =============================================================================
  mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .mbist_start (mbist_start),
    .mbist_busy  (mbist_busy),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

endmodule

`undef BARYTE_CTX_SRAM
`undef BARYTE_TB_SRAM
