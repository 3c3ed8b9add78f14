// Array controller

module l1d_array_ctrl (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  sweep_busy,

  input  logic [1:0]            load_request,
  input  logic [1:0][7:0]       load_set,
  input  logic [1:0]            load_pair,
  input  logic [1:0]            load_parity,
  input  logic [1:0]            slot_claimed,
  output logic [1:0]            load_grant,
  input  logic [1:0]            hit_way,
  input  logic [1:0]            touch_valid,
  input  logic [1:0][7:0]       touch_set,
  input  logic [1:0]            touch_way,

  input  logic                  lookup_request,
  input  logic                  lookup_force,
  input  logic [7:0]            lookup_set,
  output logic [1:0]            lookup_slot,
  input  logic                  store_request,
  input  logic [7:0]            store_set,
  input  logic                  store_way,
  input  logic                  store_parity,
  input  logic                  store_pair,
  input  logic [63:0]           store_data,
  input  logic [7:0]            store_mask,
  output logic                  store_grant,

  input  logic                  fill_request,
  input  logic [1:0]            fill_op,
  input  logic [7:0]            fill_set,
  input  logic                  fill_way,
  input  logic                  fill_pair,
  input  logic [127:0]          fill_data,
  input  logic [31:0]           fill_vtag,
  input  logic [23:0]           fill_ptag,
  output logic                  fill_grant,
  input  logic [7:0]            victim_set,
  output logic                  victim_lru,

  input  logic                  snoop_tag_read,
  input  logic [7:0]            snoop_read_set,
  input  logic                  snoop_hold,
  input  logic [6:0]            snoop_hold_index,
  input  logic                  snoop_tag_write,
  input  logic [7:0]            snoop_write_set,
  input  logic                  snoop_write_way,
  input  logic                  snoop_write_invalidate,
  input  logic                  snoop_data_read,
  input  logic [7:0]            snoop_data_set,
  input  logic                  snoop_data_way,
  input  logic                  snoop_data_pair,

  output logic                  tag_write_valid,
  output logic [7:0]            tag_write_set,
  output logic [1:0]            tag_write_source,

  output logic [1:0]            bank_capture,
  output logic [1:0]            bank_way,

  output logic [1:0]            vtag_enable,
  output logic [1:0]            vtag_write,
  output logic [1:0][7:0]       vtag_address,
  output logic [1:0][63:0]      vtag_write_data,
  output logic [1:0][63:0]      vtag_write_mask,
  output logic                  ptag_enable,
  output logic                  ptag_write,
  output logic [7:0]            ptag_address,
  output logic [47:0]           ptag_write_data,
  output logic [47:0]           ptag_write_mask,
  output logic [3:0]            data_enable,
  output logic [3:0]            data_write,
  output logic [3:0][8:0]       data_address,
  output logic [3:0][63:0]      data_write_data,
  output logic [3:0][63:0]      data_write_mask
);

  assign sweep_busy = 1'b0;
  assign load_grant = '0;
  assign lookup_slot = '0;
  assign store_grant = 1'b0;
  assign fill_grant = 1'b0;
  assign victim_lru = 1'b0;
  assign tag_write_valid = 1'b0;
  assign tag_write_set = '0;
  assign tag_write_source = '0;
  assign bank_capture = '0;
  assign bank_way = '0;
  assign vtag_enable = '0;
  assign vtag_write = '0;
  assign vtag_address = '0;
  assign vtag_write_data = '0;
  assign vtag_write_mask = '0;
  assign ptag_enable = 1'b0;
  assign ptag_write = 1'b0;
  assign ptag_address = '0;
  assign ptag_write_data = '0;
  assign ptag_write_mask = '0;
  assign data_enable = '0;
  assign data_write = '0;
  assign data_address = '0;
  assign data_write_data = '0;
  assign data_write_mask = '0;

endmodule
