// Load pipe

module l1d_load_pipe #(
  parameter int NUM_FILL = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      sweep_busy,
  input  logic                      fwd_en,

  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [31:0]               req_vaddr,
  input  logic [7:0]                req_asid,
  input  logic [3:0]                req_tag,
  output logic                      rsp_valid,
  output logic [3:0]                rsp_tag,
  output logic [63:0]               rsp_data,
  output logic                      rsp_err,

  output logic                      load_request,
  output logic [7:0]                load_set,
  output logic                      load_pair,
  output logic                      load_parity,
  output logic                      slot_claimed,
  input  logic                      load_grant,
  input  logic                      lookup_slot,
  input  logic [31:5]               lookup_vaddr,
  input  logic [7:0]                lookup_asid,

  input  logic [63:0]               vtag_data,
  output logic                      hit_way,
  output logic                      touch_valid,
  output logic [7:0]                touch_set,
  output logic                      touch_way,
  input  logic [1:0][63:0]          bank_data,

  output logic                      lookup_done,
  output logic                      lookup_hit,
  output logic                      lookup_way,
  output logic                      lookup_writable,

  output logic [31:3]               forward_vaddr,
  output logic [7:0]                forward_asid,
  output logic [7:0]                forward_older,
  input  logic                      forward_match,
  input  logic [63:0]               forward_data,
  input  logic [7:0]                forward_mask,
  input  logic [7:0]                store_valid,
  input  logic [7:0]                store_allocate,
  input  logic [7:0]                store_drain,
  output logic [7:0]                store_blocked,
  output logic                      store_waited,

  output logic                      miss_request,
  output logic [31:5]               miss_vaddr,
  output logic [7:0]                miss_asid,
  input  logic                      miss_grant,
  input  logic                      miss_refused,
  input  logic [2:0]                miss_entry,
  input  logic [NUM_FILL-1:0]       fill_ready,
  input  logic [NUM_FILL-1:0]       fill_error,
  output logic [NUM_FILL-1:0]       fill_waiting,
  output logic [2:0]                answer_entry,
  output logic [1:0]                answer_dword,
  input  logic [63:0]               answer_data
);

  assign req_ready = 1'b0;
  assign rsp_valid = 1'b0;
  assign rsp_tag = '0;
  assign rsp_data = '0;
  assign rsp_err = 1'b0;
  assign load_request = 1'b0;
  assign load_set = '0;
  assign load_pair = 1'b0;
  assign load_parity = 1'b0;
  assign slot_claimed = 1'b0;
  assign hit_way = 1'b0;
  assign touch_valid = 1'b0;
  assign touch_set = '0;
  assign touch_way = 1'b0;
  assign lookup_done = 1'b0;
  assign lookup_hit = 1'b0;
  assign lookup_way = 1'b0;
  assign lookup_writable = 1'b0;
  assign forward_vaddr = '0;
  assign forward_asid = '0;
  assign forward_older = '0;
  assign store_blocked = '0;
  assign store_waited = 1'b0;
  assign miss_request = 1'b0;
  assign miss_vaddr = '0;
  assign miss_asid = '0;
  assign fill_waiting = '0;
  assign answer_entry = '0;
  assign answer_dword = '0;

endmodule
