// Read bank

module l1d_read_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture,
  input  logic [63:0] way0_data,
  input  logic [63:0] way1_data,
  input  logic        way_select,
  output logic [63:0] read_data
);

  logic        gated_clk;
  logic [63:0] way0_held;
  logic [63:0] way1_held;

  l1d_clock_gate u_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Register the macro outputs with no logic in front
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      way0_held <= '0;
      way1_held <= '0;
    end else begin
      way0_held <= way0_data;
      way1_held <= way1_data;
    end
  end

  assign read_data = way_select ? way1_held : way0_held;

endmodule
