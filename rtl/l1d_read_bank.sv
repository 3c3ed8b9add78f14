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

  assign read_data = '0;

endmodule
