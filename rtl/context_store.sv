// =============================================================================
// context_store.sv : context SRAM ports and bank per channel
// =============================================================================
module context_store (
  input  wire                clk,
  input  wire                rst_n,

  // Parent read, ctx0 to ctx3
  input  wire                parent_read,
  input  wire [4:0]          parent_channel,
  input  wire [2:0]          parent_index,
  output wire [31:0]         parent_phase,
  output wire [31:0]         parent_freq,
  output wire [31:0]         parent_rate,
  output wire [26:0]         parent_metric,

  // Kept branch write, ctx0 to ctx2
  input  wire                kept_write,
  input  wire [4:0]          kept_channel,
  input  wire [2:0]          kept_index,
  input  wire [31:0]         kept_phase,
  input  wire [31:0]         kept_freq,
  input  wire [31:0]         kept_rate,

  // Metric write-out, ctx3
  input  wire                metric_write,
  input  wire [4:0]          metric_channel,
  input  wire [2:0]          metric_index,
  input  wire [26:0]         metric_value,

  // History read and write, ctx4
  input  wire                history_read,
  input  wire [4:0]          history_read_channel,
  input  wire [2:0]          history_read_index,
  output wire [31:0]         history_data,
  input  wire                history_write,
  input  wire [4:0]          history_write_channel,
  input  wire [2:0]          history_write_index,
  input  wire [31:0]         history_value,

  // Bank toggle at the end of selection
  input  wire                bank_toggle,
  input  wire [4:0]          bank_channel,

  // Context SRAM functional ports, u_ctxN on bits [9N+8:9N] and [32N+31:32N]
  output wire [4:0]          ctx_rd_enable,
  output wire [44:0]         ctx_rd_addr,
  input  wire [159:0]        ctx_rd_data,
  output wire [4:0]          ctx_wr_enable,
  output wire [44:0]         ctx_wr_addr,
  output wire [159:0]        ctx_wr_data
);

  reg  [31:0] bank;
  wire [8:0]  parent_addr;
  wire [8:0]  kept_addr;
  wire [8:0]  metric_addr;
  wire [8:0]  history_read_addr;
  wire [8:0]  history_write_addr;

  // Bank per channel, toggled when a window's selection is final
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= '0;
    end else begin
      if (bank_toggle) begin
        bank[bank_channel] <= !bank[bank_channel];
      end

      // The two ports of a context SRAM never meet on one word
      for (int n = 0; n < 5; n++) begin
        assert (!(ctx_rd_enable[n] && ctx_wr_enable[n]) || ctx_rd_addr[9*n +: 9] != ctx_wr_addr[9*n +: 9]);
      end
    end
  end

  // Parents in the channel's bank, kept branches in the other. The 256-word
  // macros of four survivors take {bank, channel, index[1:0]}.
  if (baryte_pkg::CTX_WORDS == 256) begin : g_short_address
    assign parent_addr        = {1'b0, bank[parent_channel], parent_channel, parent_index[1:0]};
    assign history_read_addr  = {1'b0, bank[history_read_channel], history_read_channel, history_read_index[1:0]};
    assign kept_addr          = {1'b0, !bank[kept_channel], kept_channel, kept_index[1:0]};
    assign metric_addr        = {1'b0, !bank[metric_channel], metric_channel, metric_index[1:0]};
    assign history_write_addr = {1'b0, !bank[history_write_channel], history_write_channel, history_write_index[1:0]};
  end else begin : g_address
    assign parent_addr        = {bank[parent_channel], parent_channel, parent_index};
    assign history_read_addr  = {bank[history_read_channel], history_read_channel, history_read_index};
    assign kept_addr          = {!bank[kept_channel], kept_channel, kept_index};
    assign metric_addr        = {!bank[metric_channel], metric_channel, metric_index};
    assign history_write_addr = {!bank[history_write_channel], history_write_channel, history_write_index};
  end

  // Read ports
  assign ctx_rd_enable = {history_read, {4{parent_read}}};
  assign ctx_rd_addr   = {history_read_addr, parent_addr, parent_addr, parent_addr, parent_addr};

  assign parent_phase  = ctx_rd_data[31:0];
  assign parent_freq   = ctx_rd_data[63:32];
  assign parent_rate   = ctx_rd_data[95:64];
  assign parent_metric = ctx_rd_data[122:96];
  assign history_data  = ctx_rd_data[159:128];

  // Write ports
  assign ctx_wr_enable = {history_write, metric_write, {3{kept_write}}};
  assign ctx_wr_addr   = {history_write_addr, metric_addr, kept_addr, kept_addr, kept_addr};
  assign ctx_wr_data   = {history_value, {{5{metric_value[26]}}, metric_value}, kept_rate, kept_freq, kept_phase};


endmodule
