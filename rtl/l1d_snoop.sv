// Snoop unit

module l1d_snoop (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sweep_busy,

  input  logic                 ace_acvalid,
  output logic                 ace_acready,
  input  logic [31:0]          ace_acaddr,
  input  logic [3:0]           ace_acsnoop,
  input  logic [2:0]           ace_acprot,
  output logic                 ace_crvalid,
  input  logic                 ace_crready,
  output logic [4:0]           ace_crresp,
  output logic                 ace_cdvalid,
  input  logic                 ace_cdready,
  output logic [63:0]          ace_cddata,
  output logic                 ace_cdlast,

  output logic                 tag_read,
  output logic [7:0]           tag_read_set,
  output logic                 hold,
  output logic [6:0]           hold_index,
  output logic                 tag_write,
  output logic [7:0]           tag_write_set,
  output logic                 tag_write_way,
  output logic                 tag_write_invalidate,
  output logic                 data_read,
  output logic [7:0]           data_read_set,
  output logic                 data_read_way,
  output logic                 data_read_pair,
  input  logic [47:0]          ptag_data,
  input  logic [1:0][63:0]     bank_data,

  output logic                 snoop_active,
  output logic [31:5]          snoop_line,
  input  logic                 race_fill_wait,
  input  logic                 race_wb_hit,
  input  logic                 race_wb_entry,
  input  logic                 race_wb_pass_dirty,

  output logic                 wb_cancel,
  output logic                 wb_entry,
  output logic                 wb_read,
  output logic [1:0]           wb_dword,
  input  logic [63:0]          wb_data,

  output logic                 snoop_hit
);

  assign ace_acready = 1'b0;
  assign ace_crvalid = 1'b0;
  assign ace_crresp = '0;
  assign ace_cdvalid = 1'b0;
  assign ace_cddata = '0;
  assign ace_cdlast = 1'b0;
  assign tag_read = 1'b0;
  assign tag_read_set = '0;
  assign hold = 1'b0;
  assign hold_index = '0;
  assign tag_write = 1'b0;
  assign tag_write_set = '0;
  assign tag_write_way = 1'b0;
  assign tag_write_invalidate = 1'b0;
  assign data_read = 1'b0;
  assign data_read_set = '0;
  assign data_read_way = 1'b0;
  assign data_read_pair = 1'b0;
  assign snoop_active = 1'b0;
  assign snoop_line = '0;
  assign wb_cancel = 1'b0;
  assign wb_entry = 1'b0;
  assign wb_read = 1'b0;
  assign wb_dword = '0;
  assign snoop_hit = 1'b0;

endmodule
