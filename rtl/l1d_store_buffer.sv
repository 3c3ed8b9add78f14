// Store buffer

module l1d_store_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sweep_busy,
  input  logic                 fwd_en,

  input  logic                 st_req_valid,
  output logic                 st_req_ready,
  input  logic [31:0]          st_req_vaddr,
  input  logic [7:0]           st_req_asid,
  input  logic [63:0]          st_req_data,
  input  logic [7:0]           st_req_be,
  output logic                 st_idle,
  output logic                 st_err_valid,
  output logic [1:0]           st_err_code,
  output logic [31:0]          st_err_addr,

  output logic [7:0]           store_valid,
  output logic [7:0]           store_allocate,
  output logic [7:0]           store_drain,
  input  logic [1:0][7:0]      store_blocked,
  input  logic [1:0]           store_waited,

  input  logic [1:0][31:3]     forward_vaddr,
  input  logic [1:0][7:0]      forward_asid,
  input  logic [1:0][7:0]      forward_older,
  output logic [1:0]           forward_match,
  output logic [1:0][63:0]     forward_data,
  output logic [1:0][7:0]      forward_mask,

  output logic                 lookup_request,
  output logic                 lookup_force,
  output logic [7:0]           lookup_set,
  input  logic [1:0]           lookup_slot,
  output logic [31:5]          lookup_vaddr,
  output logic [7:0]           lookup_asid,
  input  logic [1:0]           lookup_done,
  input  logic [1:0]           lookup_hit,
  input  logic [1:0]           lookup_way,
  input  logic [1:0]           lookup_writable,

  output logic                 store_request,
  output logic [7:0]           store_set,
  output logic                 store_way,
  output logic                 store_parity,
  output logic                 store_pair,
  output logic [63:0]          store_data,
  output logic [7:0]           store_mask,
  input  logic                 store_grant,
  input  logic                 tag_write_valid,
  input  logic [7:0]           tag_write_set,

  output logic                 fill_request,
  input  logic                 fill_grant,
  input  logic                 fill_refused,
  output logic                 head_clear,
  output logic [4:3]           head_dword,
  input  logic                 store_done,
  input  logic [1:0]           store_done_code,

  input  logic                 wb_error_valid,
  input  logic [31:0]          wb_error_addr,
  output logic                 wb_error_taken
);

  assign st_req_ready = 1'b0;
  assign st_idle = 1'b1;
  assign st_err_valid = 1'b0;
  assign st_err_code = '0;
  assign st_err_addr = '0;
  assign store_valid = '0;
  assign store_allocate = '0;
  assign store_drain = '0;
  assign forward_match = '0;
  assign forward_data = '0;
  assign forward_mask = '0;
  assign lookup_request = 1'b0;
  assign lookup_force = 1'b0;
  assign lookup_set = '0;
  assign lookup_vaddr = '0;
  assign lookup_asid = '0;
  assign store_request = 1'b0;
  assign store_set = '0;
  assign store_way = 1'b0;
  assign store_parity = 1'b0;
  assign store_pair = 1'b0;
  assign store_data = '0;
  assign store_mask = '0;
  assign fill_request = 1'b0;
  assign head_clear = 1'b0;
  assign head_dword = '0;
  assign wb_error_taken = 1'b0;

endmodule
