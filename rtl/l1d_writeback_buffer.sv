// Write-back buffer

module l1d_writeback_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sweep_busy,

  output logic                 free_valid,
  output logic                 free_entry,
  input  logic                 reserve,
  input  logic [31:5]          reserve_line,
  input  logic                 write,
  input  logic                 write_pair,
  input  logic [127:0]         write_data,
  input  logic                 commit,
  input  logic                 release_entry,
  input  logic                 entry_select,

  output logic [1:0]           entry_valid,
  output logic [1:0][31:5]     entry_line,
  output logic [1:0]           entry_aw_pending,
  output logic [1:0]           entry_aw_done,

  input  logic                 snoop_active,
  input  logic [31:5]          snoop_line,
  input  logic                 snoop_cancel,
  input  logic                 snoop_entry,
  input  logic                 snoop_read,
  input  logic [1:0]           snoop_dword,
  output logic [63:0]          snoop_data,

  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [2:0]           axi_awid,
  output logic [31:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic [1:0]           axi_awburst,
  output logic [3:0]           axi_awcache,
  output logic [2:0]           axi_awprot,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [63:0]          axi_wdata,
  output logic [7:0]           axi_wstrb,
  output logic                 axi_wlast,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  input  logic [2:0]           axi_bid,
  input  logic [1:0]           axi_bresp,

  output logic                 error_valid,
  output logic [31:0]          error_addr,
  input  logic                 error_taken
);

  assign free_valid = 1'b0;
  assign free_entry = 1'b0;
  assign entry_valid = '0;
  assign entry_line = '0;
  assign entry_aw_pending = '0;
  assign entry_aw_done = '0;
  assign snoop_data = '0;
  assign axi_awvalid = 1'b0;
  assign axi_awid = '0;
  assign axi_awaddr = '0;
  assign axi_awlen = 8'd3;
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b1111;
  assign axi_awprot = 3'd0;
  assign axi_wvalid = 1'b0;
  assign axi_wdata = '0;
  assign axi_wstrb = 8'hff;
  assign axi_wlast = 1'b0;
  assign axi_bready = 1'b0;
  assign error_valid = 1'b0;
  assign error_addr = '0;

endmodule
