// =============================================================================
// traceback.sv : decision words and 32-deep survivor walk
// =============================================================================
module traceback (
  input  wire                clk,
  input  wire                rst_n,

  // Oldest window
  input  wire                head_final,
  input  wire [4:0]          head_channel,
  input  wire [31:0]         head_decision,
  input  wire [2:0]          head_best,
  input  wire                head_erased,
  input  wire [4:0]          head_trace,
  input  wire                head_walk,

  // Decided bit to the command builder
  output wire                decided_valid,
  output wire                decided_bit,
  output wire                decided_bit_valid,
  output wire                decided_bit_erased,
  input  wire                window_retire,

  // Traceback SRAM functional ports, u_tb0 and u_tb1
  output wire                tb0_rd_enable,
  output wire [8:0]          tb0_rd_addr,
  input  wire [31:0]         tb0_rd_data,
  output wire                tb0_wr_enable,
  output wire [8:0]          tb0_wr_addr,
  output wire [31:0]         tb0_wr_data,
  output wire                tb1_rd_enable,
  output wire [8:0]          tb1_rd_addr,
  input  wire [31:0]         tb1_rd_data,
  output wire                tb1_wr_enable,
  output wire [8:0]          tb1_wr_addr,
  output wire [31:0]         tb1_wr_data
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] WALK  = 2'd2;
  localparam logic [1:0] DONE  = 2'd3;

  reg  [1:0]  state;
  reg  [5:0]  read_step;
  reg  [4:0]  use_step;
  reg         arriving [2];
  reg  [2:0]  survivor;
  reg         walk_bit;
  wire        upper;
  wire        reading;
  wire [8:0]  write_addr;
  wire [8:0]  read_addr;
  wire [31:0] word;
  wire [3:0]  nibble;

  // Channels 0 to 15 in u_tb0, 16 to 31 in u_tb1
  assign upper      = head_channel[4];
  assign write_addr = {head_channel[3:0], head_trace};
  assign read_addr  = {head_channel[3:0], head_trace - read_step[4:0]};
  assign reading    = state == WALK && !read_step[5];

  // The word addresses of a walk are fixed, so a read is issued every cycle
  // and the survivor index follows the words as they arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      read_step   <= 6'd0;
      use_step    <= 5'd0;
      arriving[0] <= 1'b0;
      arriving[1] <= 1'b0;
    end else begin
      // The decision write and the walk never overlap
      assert (!(tb0_rd_enable && tb0_wr_enable) && !(tb1_rd_enable && tb1_wr_enable));

      arriving[0] <= reading;
      arriving[1] <= arriving[0];
      case (state)
        IDLE : begin
          if (head_final) begin
            state <= WRITE;
          end
        end
        WRITE : begin
          read_step <= 6'd0;
          use_step  <= 5'd0;
          state     <= head_walk ? WALK : DONE;
        end
        WALK : begin
          if (reading) begin
            read_step <= read_step + 6'd1;
          end
          if (arriving[1]) begin
            use_step <= use_step + 5'd1;
            if (use_step == 5'd31) begin
              state <= DONE;
            end
          end
        end
        default : begin
          if (window_retire) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Survivor index and bit along the walk
  assign word   = upper ? tb1_rd_data : tb0_rd_data;
  assign nibble = word[4*survivor +: 4];

  always_ff @(posedge clk) begin
    if (state == WRITE) begin
      survivor <= head_best;
    end else if (arriving[1]) begin
      survivor <= nibble[3:1];
      walk_bit <= nibble[0];
    end
  end

  // SRAM ports
  assign tb0_wr_enable = state == WRITE && !upper;
  assign tb1_wr_enable = state == WRITE && upper;
  assign tb0_wr_addr   = write_addr;
  assign tb1_wr_addr   = write_addr;
  assign tb0_wr_data   = head_decision;
  assign tb1_wr_data   = head_decision;
  assign tb0_rd_enable = reading && !upper;
  assign tb1_rd_enable = reading && upper;
  assign tb0_rd_addr   = read_addr;
  assign tb1_rd_addr   = read_addr;

  // Decided bit, valid from 32 processed windows on
  assign decided_valid      = state == DONE;
  assign decided_bit        = head_walk && walk_bit;
  assign decided_bit_valid  = head_walk;
  assign decided_bit_erased = head_walk && head_erased;


endmodule
