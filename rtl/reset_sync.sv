// =============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// =============================================================================
module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan needs the pad reset straight through, not the synchronizer. The
  // bypass is one mux cell, kept as instantiated, so that no gate mixes the
  // raw reset into the released one and glitches it.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
