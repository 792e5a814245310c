// =============================================================================
// mbist.sv : March C- controller for the nine SRAMs
// =============================================================================
module mbist (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // Run control
  input  wire        mbist_start,
  output reg         mbist_busy,
  output reg         mbist_done,
  output wire [8:0]  mbist_fail,

  // Test ports of the wrappers
  output reg         bist_en,
  output reg         bist_enable,
  output reg         bist_read,
  output reg         bist_write,
  output reg  [8:0]  bist_addr,
  output wire [63:0] bist_wdata,
  output reg         bist_check,
  output wire [63:0] bist_expect,
  output reg         bist_clear,
  input  wire [8:0]  bist_fail
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ENTER,
    PHASE_SETTLE,
    PHASE_MARCH,
    PHASE_DRAIN,
    PHASE_LEAVE
  } phase_t;

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Two quiet cycles on each side of a bist_en change. The drain is one cycle
  // longer because the last march step is still in the output registers.
  phase_t    phase;
  reg  [1:0] wait_count;
  reg  [2:0] element;
  reg  [8:0] address;
  reg        second_op;

  wire two_ops     = element != 3'd0 && element != 3'd5;
  wire going_down  = element == 3'd3 || element == 3'd4;
  wire last_addr   = going_down ? address == 9'd0 : address == 9'd511;
  wire op_read     = two_ops ? !second_op : element == 3'd5;
  wire op_value    = op_read ? element == 3'd2 || element == 3'd4 : element == 3'd1 || element == 3'd3;
  wire op_last     = element == 3'd5 && last_addr;
  wire element_end = last_addr && (!two_ops || second_op);
  wire wait_over   = wait_count == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= PHASE_IDLE;
      wait_count <= 2'd0;
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      bist_en    <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      mbist_done <= 1'b0;
      bist_clear <= 1'b0;
      if (!wait_over) begin
        wait_count <= wait_count - 2'd1;
      end
      case (phase)
        PHASE_IDLE: begin
          if (mbist_start) begin
            phase      <= PHASE_ENTER;
            wait_count <= 2'd1;
            mbist_busy <= 1'b1;
            bist_clear <= 1'b1;
          end
        end
        PHASE_ENTER: begin
          if (wait_over) begin
            phase      <= PHASE_SETTLE;
            wait_count <= 2'd1;
            bist_en    <= 1'b1;
          end
        end
        PHASE_SETTLE: begin
          if (wait_over) begin
            phase <= PHASE_MARCH;
          end
        end
        PHASE_MARCH: begin
          if (op_last) begin
            phase      <= PHASE_DRAIN;
            wait_count <= 2'd2;
          end
        end
        PHASE_DRAIN: begin
          if (wait_over) begin
            phase      <= PHASE_LEAVE;
            wait_count <= 2'd1;
            bist_en    <= 1'b0;
          end
        end
        PHASE_LEAVE: begin
          mbist_done <= wait_count == 2'd1;
          if (wait_over) begin
            phase      <= PHASE_IDLE;
            mbist_busy <= 1'b0;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Address and data generator
  // ===========================================================================

  // Clocked only while a run is busy, guard cycles included, and in reset so
  // that the reset meets a clock edge in simulation. Its registers keep their
  // own step and hold terms and are all 0 outside the march.
  wire generator_clk;

  clock_gate u_generator_gate (
    .clk_in  (clk),
    .enable  (mbist_busy || !rst_n),
    .scan_en (scan_en),
    .clk_out (generator_clk)
  );

  // March C-, up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      element   <= 3'd0;
      address   <= 9'd0;
      second_op <= 1'b0;
    end else if (phase != PHASE_MARCH) begin
      element   <= 3'd0;
      address   <= 9'd0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (element_end) begin
        element <= element + 3'd1;
        address <= element == 3'd2 || element == 3'd3 ? 9'd511 : 9'd0;
      end else if (going_down) begin
        address <= address - 9'd1;
      end else begin
        address <= address + 9'd1;
      end
    end
  end

  // ===========================================================================
  // Test port
  // ===========================================================================

  reg write_value;
  reg check_next;
  reg expect_next;
  reg expect_value;

  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable  <= 1'b0;
      bist_read    <= 1'b0;
      bist_write   <= 1'b0;
      bist_addr    <= 9'd0;
      write_value  <= 1'b0;
      check_next   <= 1'b0;
      expect_next  <= 1'b0;
      bist_check   <= 1'b0;
      expect_value <= 1'b0;
    end else begin
      bist_enable  <= phase == PHASE_MARCH;
      bist_read    <= phase == PHASE_MARCH && op_read;
      bist_write   <= phase == PHASE_MARCH && !op_read;
      bist_addr    <= address;
      write_value  <= op_value;
      check_next   <= bist_read;
      expect_next  <= write_value;
      bist_check   <= check_next;
      expect_value <= expect_next;
    end
  end

  // Solid backgrounds of all zeros and all ones
  assign bist_wdata  = {64{write_value}};
  assign bist_expect = {64{expect_value}};
  assign mbist_fail  = bist_fail;

endmodule
