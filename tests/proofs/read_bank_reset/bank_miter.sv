// Read bank reset miter

module bank_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture,
  input  logic [63:0] way0_data,
  input  logic [63:0] way1_data,
  input  logic        way_select
);

  logic [63:0] reference_data;
  logic [63:0] mutant_data;
  logic        first_cycle = 1'b1;
  logic        loaded;

  l1d_read_bank u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(capture),
    .way0_data(way0_data),
    .way1_data(way1_data),
    .way_select(way_select),
    .read_data(reference_data)
  );

  l1d_read_bank_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(capture),
    .way0_data(way0_data),
    .way1_data(way1_data),
    .way_select(way_select),
    .read_data(mutant_data)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Note a capture since the last reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (capture | scan_en) begin
      loaded <= 1'b1;
    end
  end

  // Compare the banks out of reset, or only once loaded
  always_comb begin
`ifdef ANY_CYCLE
    if (rst_n) begin
      assert (mutant_data == reference_data);
    end
`else
    if (loaded) begin
      assert (mutant_data == reference_data);
    end
`endif
  end

endmodule
