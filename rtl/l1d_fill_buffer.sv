// Line-fill buffer

module l1d_fill_buffer #(
  parameter int NUM_FILL = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        sweep_busy,
  input  logic                        alloc_en,
  input  logic [1:0]                  way_lock,

  input  logic [1:0]                  miss_request,
  input  logic [1:0][31:5]            miss_vaddr,
  input  logic [1:0][7:0]             miss_asid,
  output logic [1:0]                  miss_grant,
  output logic [1:0]                  miss_refused,
  output logic [1:0][2:0]             miss_entry,
  input  logic                        store_fill_request,
  input  logic [31:5]                 store_vaddr,
  input  logic [7:0]                  store_asid,
  output logic                        store_fill_grant,
  output logic                        store_fill_refused,
  input  logic                        head_clear,
  input  logic [1:0][NUM_FILL-1:0]    head_parked,
  input  logic [4:3]                  head_dword,
  input  logic [63:0]                 head_data,
  input  logic [7:0]                  head_mask,
  output logic                        store_done,
  output logic [1:0]                  store_done_code,

  output logic [NUM_FILL-1:0]         fill_ready,
  output logic [NUM_FILL-1:0]         fill_error,
  input  logic [1:0][NUM_FILL-1:0]    fill_waiting,
  input  logic [1:0][2:0]             answer_entry,
  input  logic [1:0][1:0]             answer_dword,
  output logic [1:0][63:0]            answer_data,

  output logic                        mmu_req_valid,
  input  logic                        mmu_req_ready,
  output logic [19:0]                 mmu_req_vpn,
  output logic [7:0]                  mmu_req_asid,
  output logic                        mmu_req_write,
  input  logic                        mmu_rsp_valid,
  input  logic [19:0]                 mmu_rsp_ppn,
  input  logic                        mmu_rsp_writable,
  input  logic                        mmu_rsp_fault,

  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  output logic [2:0]                  axi_arid,
  output logic [31:0]                 axi_araddr,
  output logic [7:0]                  axi_arlen,
  output logic [2:0]                  axi_arsize,
  output logic [1:0]                  axi_arburst,
  output logic [3:0]                  axi_arcache,
  output logic [2:0]                  axi_arprot,
  output logic [1:0]                  axi_aruser,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  input  logic [2:0]                  axi_rid,
  input  logic [63:0]                 axi_rdata,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast,
  input  logic [0:0]                  axi_ruser,

  output logic                        array_request,
  output logic [1:0]                  array_op,
  output logic [7:0]                  array_set,
  output logic                        array_way,
  output logic                        array_pair,
  output logic [127:0]                array_data,
  output logic [31:0]                 array_vtag,
  output logic [23:0]                 array_ptag,
  input  logic                        array_grant,
  input  logic [47:0]                 ptag_data,
  input  logic [1:0][63:0]            bank_data,
  input  logic                        tag_write_valid,
  input  logic [7:0]                  tag_write_set,
  input  logic [1:0]                  tag_write_source,
  output logic [7:0]                  victim_set,
  input  logic                        victim_lru,

  input  logic                        wb_free_valid,
  input  logic                        wb_free_entry,
  output logic                        wb_reserve,
  output logic [31:5]                 wb_reserve_line,
  output logic                        wb_write,
  output logic                        wb_write_pair,
  output logic [127:0]                wb_write_data,
  output logic                        wb_commit,
  output logic                        wb_release,
  output logic                        wb_entry,
  input  logic [1:0]                  wb_valid,
  input  logic [1:0][31:5]            wb_line,

  output logic [NUM_FILL-1:0]         fill_valid,
  output logic [NUM_FILL-1:0][31:5]   fill_line,
  output logic [NUM_FILL-1:0]         fill_receiving
);

  assign miss_grant = '0;
  assign miss_refused = '0;
  assign miss_entry = '0;
  assign store_fill_grant = 1'b0;
  assign store_fill_refused = 1'b0;
  assign store_done = 1'b0;
  assign store_done_code = '0;
  assign fill_ready = '0;
  assign fill_error = '0;
  assign answer_data = '0;
  assign mmu_req_valid = 1'b0;
  assign mmu_req_vpn = '0;
  assign mmu_req_asid = '0;
  assign mmu_req_write = 1'b0;
  assign axi_arvalid = 1'b0;
  assign axi_arid = '0;
  assign axi_araddr = '0;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b10;
  assign axi_arcache = 4'b1111;
  assign axi_arprot = 3'd0;
  assign axi_aruser = '0;
  assign axi_rready = 1'b0;
  assign array_request = 1'b0;
  assign array_op = '0;
  assign array_set = '0;
  assign array_way = 1'b0;
  assign array_pair = 1'b0;
  assign array_data = '0;
  assign array_vtag = '0;
  assign array_ptag = '0;
  assign victim_set = '0;
  assign wb_reserve = 1'b0;
  assign wb_reserve_line = '0;
  assign wb_write = 1'b0;
  assign wb_write_pair = 1'b0;
  assign wb_write_data = '0;
  assign wb_commit = 1'b0;
  assign wb_release = 1'b0;
  assign wb_entry = 1'b0;
  assign fill_valid = '0;
  assign fill_line = '0;
  assign fill_receiving = '0;

endmodule
