// Reset synchronizer

module l1d_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta;
  logic held_n;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      held_n <= meta;
    end
  end

  // Pass the pin straight through in scan so that the tester controls the reset. A kit
  // multiplexer is placed here because synthesis would build this choice of gates, which
  // may pulse the reset when the select and an arm change together.
  sg13g2_mux2_1 u_bypass (
    .A0(held_n),
    .A1(rst_n),
    .S(scan_mode),
    .X(rst_sync_n)
  );

endmodule
