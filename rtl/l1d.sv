// Balmhorn-L1D data cache

module l1d #(
  parameter int NUM_FILL = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ld0_req_valid,
  output logic        ld0_req_ready,
  input  logic [31:0] ld0_req_vaddr,
  input  logic [7:0]  ld0_req_asid,
  input  logic [3:0]  ld0_req_tag,
  output logic        ld0_rsp_valid,
  output logic [3:0]  ld0_rsp_tag,
  output logic [63:0] ld0_rsp_data,
  output logic        ld0_rsp_err,

  input  logic        ld1_req_valid,
  output logic        ld1_req_ready,
  input  logic [31:0] ld1_req_vaddr,
  input  logic [7:0]  ld1_req_asid,
  input  logic [3:0]  ld1_req_tag,
  output logic        ld1_rsp_valid,
  output logic [3:0]  ld1_rsp_tag,
  output logic [63:0] ld1_rsp_data,
  output logic        ld1_rsp_err,

  input  logic        st_req_valid,
  output logic        st_req_ready,
  input  logic [31:0] st_req_vaddr,
  input  logic [7:0]  st_req_asid,
  input  logic [63:0] st_req_data,
  input  logic [7:0]  st_req_be,
  output logic        st_idle,
  output logic        st_err_valid,
  output logic [1:0]  st_err_code,
  output logic [31:0] st_err_addr,

  output logic        mmu_req_valid,
  input  logic        mmu_req_ready,
  output logic [19:0] mmu_req_vpn,
  output logic [7:0]  mmu_req_asid,
  output logic        mmu_req_write,
  input  logic        mmu_rsp_valid,
  input  logic [19:0] mmu_rsp_ppn,
  input  logic        mmu_rsp_writable,
  input  logic        mmu_rsp_fault,

  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [2:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  output logic [1:0]  axi_aruser,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [2:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic [0:0]  axi_ruser,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [2:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic [3:0]  axi_awcache,
  output logic [2:0]  axi_awprot,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [2:0]  axi_bid,
  input  logic [1:0]  axi_bresp,

  input  logic        ace_acvalid,
  output logic        ace_acready,
  input  logic [31:0] ace_acaddr,
  input  logic [3:0]  ace_acsnoop,
  input  logic [2:0]  ace_acprot,
  output logic        ace_crvalid,
  input  logic        ace_crready,
  output logic [4:0]  ace_crresp,
  output logic        ace_cdvalid,
  input  logic        ace_cdready,
  output logic [63:0] ace_cddata,
  output logic        ace_cdlast,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  input  logic        ring_in,
  output logic        ring_out,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset and ring
  logic core_rst_n;
  logic alloc_en;
  logic fwd_en;
  logic count_en;
  logic [1:0] way_lock;
  logic sync_req;
  logic sync_ack;
  logic [31:0] counter_payload;
  logic [4:0] field_payload;
  logic snoop_hit;

  // Array controller
  logic sweep_busy;
  logic [1:0] load_request;
  logic [1:0][7:0] load_set;
  logic [1:0] load_pair;
  logic [1:0] load_parity;
  logic [1:0] slot_claimed;
  logic [1:0] load_grant;
  logic [1:0] hit_way;
  logic [1:0] touch_valid;
  logic [1:0][7:0] touch_set;
  logic [1:0] touch_way;
  logic tag_write_valid;
  logic [7:0] tag_write_set;
  logic [1:0] tag_write_source;
  logic [1:0] bank_capture;
  logic [1:0] bank_way;
  logic [1:0][63:0] bank_data;
  logic [7:0] victim_set;
  logic victim_lru;

  // Macro pins
  logic [1:0] vtag_enable;
  logic [1:0] vtag_write;
  logic [1:0][7:0] vtag_address;
  logic [1:0][63:0] vtag_write_data;
  logic [1:0][63:0] vtag_write_mask;
  logic [1:0][63:0] vtag_read_data;
  logic ptag_enable;
  logic ptag_write;
  logic [7:0] ptag_address;
  logic [47:0] ptag_write_data;
  logic [47:0] ptag_write_mask;
  logic [47:0] ptag_read_data;
  logic [3:0] data_enable;
  logic [3:0] data_write;
  logic [3:0][8:0] data_address;
  logic [3:0][63:0] data_write_data;
  logic [3:0][63:0] data_write_mask;
  logic [3:0][63:0] data_read_data;

  // Store buffer
  logic [7:0] store_valid;
  logic [7:0] store_allocate;
  logic [7:0] store_drain;
  logic [7:0] store_head;
  logic [1:0] head_blocked;
  logic [1:0] head_merge_blocked;
  logic [NUM_FILL-1:0] store_lines;
  logic [1:0] store_waited;
  logic [1:0][31:3] forward_vaddr;
  logic [1:0][7:0] forward_asid;
  logic [1:0][7:0] forward_older;
  logic [1:0] forward_match;
  logic [1:0][63:0] forward_data;
  logic [1:0][7:0] forward_mask;
  logic lookup_request;
  logic lookup_force;
  logic [7:0] lookup_set;
  logic [1:0] lookup_slot;
  logic [31:5] lookup_vaddr;
  logic [7:0] lookup_asid;
  logic [1:0] lookup_done;
  logic [1:0] lookup_hit;
  logic [1:0] lookup_way;
  logic [1:0] lookup_writable;
  logic store_request;
  logic [7:0] store_set;
  logic store_way;
  logic store_parity;
  logic store_pair;
  logic [63:0] store_data;
  logic [7:0] store_mask;
  logic store_grant;
  logic store_fill_request;
  logic store_fill_upgrade;
  logic store_fill_grant;
  logic store_fill_refused;
  logic head_clear;
  logic [4:3] head_dword;
  logic store_done;
  logic [1:0] store_done_code;

  // Fill buffer
  logic [1:0] miss_request;
  logic [1:0][31:3] miss_vaddr;
  logic [1:0][7:0] miss_asid;
  logic [1:0] miss_grant;
  logic [1:0] miss_refused;
  logic [1:0][2:0] miss_entry;
  logic [NUM_FILL-1:0] fill_ready;
  logic [NUM_FILL-1:0] fill_error;
  logic [1:0][NUM_FILL-1:0] fill_waiting;
  logic [1:0] answer_valid;
  logic [1:0][2:0] answer_entry;
  logic [1:0][1:0] answer_dword;
  logic [63:0] answer_data;
  logic fill_request;
  logic [1:0] fill_op;
  logic [7:0] fill_set;
  logic fill_way;
  logic fill_pair;
  logic [127:0] fill_data;
  logic [31:0] fill_vtag;
  logic [23:0] fill_ptag;
  logic fill_grant;
  logic [NUM_FILL-1:0] fill_valid;
  logic [NUM_FILL-1:0][31:5] fill_line;
  logic [NUM_FILL-1:0] fill_receiving;

  // Write-back buffer
  logic wb_free_valid;
  logic wb_free_entry;
  logic wb_reserve;
  logic [31:5] wb_reserve_line;
  logic wb_write;
  logic wb_write_pair;
  logic [127:0] wb_write_data;
  logic wb_commit;
  logic wb_release;
  logic wb_entry;
  logic [1:0] wb_valid;
  logic [1:0][31:5] wb_line;
  logic [1:0] wb_aw_pending;
  logic [1:0] wb_aw_done;
  logic wb_error_valid;
  logic [31:0] wb_error_addr;
  logic wb_error_taken;

  // Snoop and race tracker
  logic snoop_tag_read;
  logic [7:0] snoop_read_set;
  logic snoop_hold;
  logic [6:0] snoop_hold_index;
  logic snoop_tag_write;
  logic [7:0] snoop_write_set;
  logic snoop_write_way;
  logic snoop_write_invalidate;
  logic snoop_data_read;
  logic [7:0] snoop_data_set;
  logic snoop_data_way;
  logic snoop_data_pair;
  logic snoop_active;
  logic [31:5] snoop_line;
  logic race_fill_wait;
  logic race_wb_hit;
  logic race_wb_entry;
  logic race_wb_pass_dirty;
  logic snoop_wb_cancel;
  logic snoop_wb_entry;
  logic snoop_wb_read;
  logic [1:0] snoop_wb_dword;
  logic [63:0] snoop_wb_data;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  l1d_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_n)
  );

  l1d_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .sync_req(sync_req),
    .counter_payload(counter_payload),
    .sync_ack(sync_ack),
    .field_payload(field_payload)
  );

  l1d_ring_sync u_ring_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .snoop_hit(snoop_hit),
    .alloc_en(alloc_en),
    .fwd_en(fwd_en),
    .count_en(count_en),
    .way_lock(way_lock),
    .sync_req(sync_req),
    .counter_payload(counter_payload),
    .sync_ack(sync_ack),
    .field_payload(field_payload)
  );

  // Tag and data macros
  l1d_sram_256x64 u_vtag0 (
    .clk(clk),
    .enable(vtag_enable[0]),
    .write(vtag_write[0]),
    .address(vtag_address[0]),
    .write_data(vtag_write_data[0]),
    .write_mask(vtag_write_mask[0]),
    .read_data(vtag_read_data[0])
  );

  l1d_sram_256x64 u_vtag1 (
    .clk(clk),
    .enable(vtag_enable[1]),
    .write(vtag_write[1]),
    .address(vtag_address[1]),
    .write_data(vtag_write_data[1]),
    .write_mask(vtag_write_mask[1]),
    .read_data(vtag_read_data[1])
  );

  l1d_sram_256x48 u_ptag (
    .clk(clk),
    .enable(ptag_enable),
    .write(ptag_write),
    .address(ptag_address),
    .write_data(ptag_write_data),
    .write_mask(ptag_write_mask),
    .read_data(ptag_read_data)
  );

  l1d_sram_512x64 u_data_way0_even (
    .clk(clk),
    .enable(data_enable[0]),
    .write(data_write[0]),
    .address(data_address[0]),
    .write_data(data_write_data[0]),
    .write_mask(data_write_mask[0]),
    .read_data(data_read_data[0])
  );

  l1d_sram_512x64 u_data_way0_odd (
    .clk(clk),
    .enable(data_enable[1]),
    .write(data_write[1]),
    .address(data_address[1]),
    .write_data(data_write_data[1]),
    .write_mask(data_write_mask[1]),
    .read_data(data_read_data[1])
  );

  l1d_sram_512x64 u_data_way1_even (
    .clk(clk),
    .enable(data_enable[2]),
    .write(data_write[2]),
    .address(data_address[2]),
    .write_data(data_write_data[2]),
    .write_mask(data_write_mask[2]),
    .read_data(data_read_data[2])
  );

  l1d_sram_512x64 u_data_way1_odd (
    .clk(clk),
    .enable(data_enable[3]),
    .write(data_write[3]),
    .address(data_address[3]),
    .write_data(data_write_data[3]),
    .write_mask(data_write_mask[3]),
    .read_data(data_read_data[3])
  );

  l1d_read_bank u_read_bank_even (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .capture(bank_capture[0]),
    .way0_data(data_read_data[0]),
    .way1_data(data_read_data[2]),
    .way_select(bank_way[0]),
    .read_data(bank_data[0])
  );

  l1d_read_bank u_read_bank_odd (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .capture(bank_capture[1]),
    .way0_data(data_read_data[1]),
    .way1_data(data_read_data[3]),
    .way_select(bank_way[1]),
    .read_data(bank_data[1])
  );

  l1d_array_ctrl u_array_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sweep_busy(sweep_busy),
    .load_request(load_request),
    .load_set(load_set),
    .load_pair(load_pair),
    .load_parity(load_parity),
    .slot_claimed(slot_claimed),
    .load_grant(load_grant),
    .hit_way(hit_way),
    .touch_valid(touch_valid),
    .touch_set(touch_set),
    .touch_way(touch_way),
    .lookup_request(lookup_request),
    .lookup_force(lookup_force),
    .lookup_set(lookup_set),
    .lookup_slot(lookup_slot),
    .store_request(store_request),
    .store_set(store_set),
    .store_way(store_way),
    .store_parity(store_parity),
    .store_pair(store_pair),
    .store_data(store_data),
    .store_mask(store_mask),
    .store_grant(store_grant),
    .fill_request(fill_request),
    .fill_op(fill_op),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_pair(fill_pair),
    .fill_data(fill_data),
    .fill_vtag(fill_vtag),
    .fill_ptag(fill_ptag),
    .fill_grant(fill_grant),
    .victim_set(victim_set),
    .victim_lru(victim_lru),
    .snoop_tag_read(snoop_tag_read),
    .snoop_read_set(snoop_read_set),
    .snoop_hold(snoop_hold),
    .snoop_hold_index(snoop_hold_index),
    .snoop_tag_write(snoop_tag_write),
    .snoop_write_set(snoop_write_set),
    .snoop_write_way(snoop_write_way),
    .snoop_write_invalidate(snoop_write_invalidate),
    .snoop_data_read(snoop_data_read),
    .snoop_data_set(snoop_data_set),
    .snoop_data_way(snoop_data_way),
    .snoop_data_pair(snoop_data_pair),
    .tag_write_valid(tag_write_valid),
    .tag_write_set(tag_write_set),
    .tag_write_source(tag_write_source),
    .bank_capture(bank_capture),
    .bank_way(bank_way),
    .vtag_enable(vtag_enable),
    .vtag_write(vtag_write),
    .vtag_address(vtag_address),
    .vtag_write_data(vtag_write_data),
    .vtag_write_mask(vtag_write_mask),
    .ptag_enable(ptag_enable),
    .ptag_write(ptag_write),
    .ptag_address(ptag_address),
    .ptag_write_data(ptag_write_data),
    .ptag_write_mask(ptag_write_mask),
    .data_enable(data_enable),
    .data_write(data_write),
    .data_address(data_address),
    .data_write_data(data_write_data),
    .data_write_mask(data_write_mask)
  );

  l1d_load_pipe #(
    .NUM_FILL(NUM_FILL),
    .PIPE(1'b0)
  ) u_load_pipe0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sweep_busy(sweep_busy),
    .req_valid(ld0_req_valid),
    .req_ready(ld0_req_ready),
    .req_vaddr(ld0_req_vaddr),
    .req_asid(ld0_req_asid),
    .req_tag(ld0_req_tag),
    .rsp_valid(ld0_rsp_valid),
    .rsp_tag(ld0_rsp_tag),
    .rsp_data(ld0_rsp_data),
    .rsp_err(ld0_rsp_err),
    .load_request(load_request[0]),
    .load_set(load_set[0]),
    .load_pair(load_pair[0]),
    .load_parity(load_parity[0]),
    .slot_claimed(slot_claimed[0]),
    .load_grant(load_grant[0]),
    .lookup_slot(lookup_slot[0]),
    .lookup_vaddr(lookup_vaddr),
    .lookup_asid(lookup_asid),
    .vtag_data(vtag_read_data[0]),
    .hit_way(hit_way[0]),
    .touch_valid(touch_valid[0]),
    .touch_set(touch_set[0]),
    .touch_way(touch_way[0]),
    .bank_data(bank_data),
    .lookup_done(lookup_done[0]),
    .lookup_hit(lookup_hit[0]),
    .lookup_way(lookup_way[0]),
    .lookup_writable(lookup_writable[0]),
    .forward_vaddr(forward_vaddr[0]),
    .forward_asid(forward_asid[0]),
    .forward_older(forward_older[0]),
    .forward_match(forward_match[0]),
    .forward_data(forward_data[0]),
    .forward_mask(forward_mask[0]),
    .store_valid(store_valid),
    .store_allocate(store_allocate),
    .store_drain(store_drain),
    .store_head(store_head),
    .head_offset({lookup_vaddr[11:5], head_dword}),
    .store_lines(store_lines),
    .head_blocked(head_blocked[0]),
    .head_merge_blocked(head_merge_blocked[0]),
    .store_waited(store_waited[0]),
    .miss_request(miss_request[0]),
    .miss_vaddr(miss_vaddr[0]),
    .miss_asid(miss_asid[0]),
    .miss_grant(miss_grant[0]),
    .miss_refused(miss_refused[0]),
    .miss_entry(miss_entry[0]),
    .fill_ready(fill_ready),
    .fill_error(fill_error),
    .fill_waiting(fill_waiting[0]),
    .answer_valid(answer_valid[0]),
    .answer_entry(answer_entry[0]),
    .answer_dword(answer_dword[0]),
    .answer_data(answer_data)
  );

  l1d_load_pipe #(
    .NUM_FILL(NUM_FILL),
    .PIPE(1'b1)
  ) u_load_pipe1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sweep_busy(sweep_busy),
    .req_valid(ld1_req_valid),
    .req_ready(ld1_req_ready),
    .req_vaddr(ld1_req_vaddr),
    .req_asid(ld1_req_asid),
    .req_tag(ld1_req_tag),
    .rsp_valid(ld1_rsp_valid),
    .rsp_tag(ld1_rsp_tag),
    .rsp_data(ld1_rsp_data),
    .rsp_err(ld1_rsp_err),
    .load_request(load_request[1]),
    .load_set(load_set[1]),
    .load_pair(load_pair[1]),
    .load_parity(load_parity[1]),
    .slot_claimed(slot_claimed[1]),
    .load_grant(load_grant[1]),
    .lookup_slot(lookup_slot[1]),
    .lookup_vaddr(lookup_vaddr),
    .lookup_asid(lookup_asid),
    .vtag_data(vtag_read_data[1]),
    .hit_way(hit_way[1]),
    .touch_valid(touch_valid[1]),
    .touch_set(touch_set[1]),
    .touch_way(touch_way[1]),
    .bank_data(bank_data),
    .lookup_done(lookup_done[1]),
    .lookup_hit(lookup_hit[1]),
    .lookup_way(lookup_way[1]),
    .lookup_writable(lookup_writable[1]),
    .forward_vaddr(forward_vaddr[1]),
    .forward_asid(forward_asid[1]),
    .forward_older(forward_older[1]),
    .forward_match(forward_match[1]),
    .forward_data(forward_data[1]),
    .forward_mask(forward_mask[1]),
    .store_valid(store_valid),
    .store_allocate(store_allocate),
    .store_drain(store_drain),
    .store_head(store_head),
    .head_offset({lookup_vaddr[11:5], head_dword}),
    .store_lines(store_lines),
    .head_blocked(head_blocked[1]),
    .head_merge_blocked(head_merge_blocked[1]),
    .store_waited(store_waited[1]),
    .miss_request(miss_request[1]),
    .miss_vaddr(miss_vaddr[1]),
    .miss_asid(miss_asid[1]),
    .miss_grant(miss_grant[1]),
    .miss_refused(miss_refused[1]),
    .miss_entry(miss_entry[1]),
    .fill_ready(fill_ready),
    .fill_error(fill_error),
    .fill_waiting(fill_waiting[1]),
    .answer_valid(answer_valid[1]),
    .answer_entry(answer_entry[1]),
    .answer_dword(answer_dword[1]),
    .answer_data(answer_data)
  );

  l1d_store_buffer u_store_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sweep_busy(sweep_busy),
    .fwd_en(fwd_en),
    .st_req_valid(st_req_valid),
    .st_req_ready(st_req_ready),
    .st_req_vaddr(st_req_vaddr),
    .st_req_asid(st_req_asid),
    .st_req_data(st_req_data),
    .st_req_be(st_req_be),
    .st_idle(st_idle),
    .st_err_valid(st_err_valid),
    .st_err_code(st_err_code),
    .st_err_addr(st_err_addr),
    .store_valid(store_valid),
    .store_allocate(store_allocate),
    .store_drain(store_drain),
    .store_head(store_head),
    .head_blocked(head_blocked),
    .head_merge_blocked(head_merge_blocked),
    .store_waited(store_waited),
    .forward_vaddr(forward_vaddr),
    .forward_asid(forward_asid),
    .forward_older(forward_older),
    .forward_match(forward_match),
    .forward_data(forward_data),
    .forward_mask(forward_mask),
    .lookup_request(lookup_request),
    .lookup_force(lookup_force),
    .lookup_set(lookup_set),
    .lookup_slot(lookup_slot),
    .lookup_vaddr(lookup_vaddr),
    .lookup_asid(lookup_asid),
    .lookup_done(lookup_done),
    .lookup_hit(lookup_hit),
    .lookup_way(lookup_way),
    .lookup_writable(lookup_writable),
    .store_request(store_request),
    .store_set(store_set),
    .store_way(store_way),
    .store_parity(store_parity),
    .store_pair(store_pair),
    .store_data(store_data),
    .store_mask(store_mask),
    .store_grant(store_grant),
    .tag_write_valid(tag_write_valid),
    .tag_write_set(tag_write_set),
    .fill_request(store_fill_request),
    .fill_upgrade(store_fill_upgrade),
    .fill_grant(store_fill_grant),
    .fill_refused(store_fill_refused),
    .head_clear(head_clear),
    .head_dword(head_dword),
    .store_done(store_done),
    .store_done_code(store_done_code),
    .wb_error_valid(wb_error_valid),
    .wb_error_addr(wb_error_addr),
    .wb_error_taken(wb_error_taken)
  );

  l1d_fill_buffer #(
    .NUM_FILL(NUM_FILL)
  ) u_fill_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sweep_busy(sweep_busy),
    .alloc_en(alloc_en),
    .way_lock(way_lock),
    .miss_request(miss_request),
    .miss_vaddr(miss_vaddr),
    .miss_asid(miss_asid),
    .miss_grant(miss_grant),
    .miss_refused(miss_refused),
    .miss_entry(miss_entry),
    .store_fill_request(store_fill_request),
    .store_vaddr(lookup_vaddr),
    .store_asid(lookup_asid),
    .store_upgrade(store_fill_upgrade),
    .store_way(store_way),
    .store_fill_grant(store_fill_grant),
    .store_fill_refused(store_fill_refused),
    .head_clear(head_clear),
    .head_dword(head_dword),
    .head_data(store_data),
    .head_mask(store_mask),
    .store_done(store_done),
    .store_done_code(store_done_code),
    .fill_ready(fill_ready),
    .store_lines(store_lines),
    .fill_error(fill_error),
    .fill_waiting(fill_waiting),
    .answer_valid(answer_valid),
    .answer_entry(answer_entry),
    .answer_dword(answer_dword),
    .answer_data(answer_data),
    .mmu_req_valid(mmu_req_valid),
    .mmu_req_ready(mmu_req_ready),
    .mmu_req_vpn(mmu_req_vpn),
    .mmu_req_asid(mmu_req_asid),
    .mmu_req_write(mmu_req_write),
    .mmu_rsp_valid(mmu_rsp_valid),
    .mmu_rsp_ppn(mmu_rsp_ppn),
    .mmu_rsp_writable(mmu_rsp_writable),
    .mmu_rsp_fault(mmu_rsp_fault),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_aruser(axi_aruser),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_ruser(axi_ruser),
    .array_request(fill_request),
    .array_op(fill_op),
    .array_set(fill_set),
    .array_way(fill_way),
    .array_pair(fill_pair),
    .array_data(fill_data),
    .array_vtag(fill_vtag),
    .array_ptag(fill_ptag),
    .array_grant(fill_grant),
    .ptag_data(ptag_read_data),
    .bank_data(bank_data),
    .tag_write_valid(tag_write_valid),
    .tag_write_set(tag_write_set),
    .tag_write_source(tag_write_source),
    .victim_set(victim_set),
    .victim_lru(victim_lru),
    .wb_free_valid(wb_free_valid),
    .wb_free_entry(wb_free_entry),
    .wb_reserve(wb_reserve),
    .wb_reserve_line(wb_reserve_line),
    .wb_write(wb_write),
    .wb_write_pair(wb_write_pair),
    .wb_write_data(wb_write_data),
    .wb_commit(wb_commit),
    .wb_release(wb_release),
    .wb_entry(wb_entry),
    .wb_valid(wb_valid),
    .wb_line(wb_line),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_receiving(fill_receiving)
  );

  l1d_writeback_buffer u_writeback_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sweep_busy(sweep_busy),
    .free_valid(wb_free_valid),
    .free_entry(wb_free_entry),
    .reserve(wb_reserve),
    .reserve_line(wb_reserve_line),
    .write(wb_write),
    .write_pair(wb_write_pair),
    .write_data(wb_write_data),
    .commit(wb_commit),
    .release_entry(wb_release),
    .entry_select(wb_entry),
    .entry_valid(wb_valid),
    .entry_line(wb_line),
    .entry_aw_pending(wb_aw_pending),
    .entry_aw_done(wb_aw_done),
    .snoop_active(snoop_active),
    .snoop_line(snoop_line),
    .snoop_cancel(snoop_wb_cancel),
    .snoop_entry(snoop_wb_entry),
    .snoop_read(snoop_wb_read),
    .snoop_dword(snoop_wb_dword),
    .snoop_data(snoop_wb_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .error_valid(wb_error_valid),
    .error_addr(wb_error_addr),
    .error_taken(wb_error_taken)
  );

  l1d_snoop u_snoop (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sweep_busy(sweep_busy),
    .ace_acvalid(ace_acvalid),
    .ace_acready(ace_acready),
    .ace_acaddr(ace_acaddr),
    .ace_acsnoop(ace_acsnoop),
    .ace_acprot(ace_acprot),
    .ace_crvalid(ace_crvalid),
    .ace_crready(ace_crready),
    .ace_crresp(ace_crresp),
    .ace_cdvalid(ace_cdvalid),
    .ace_cdready(ace_cdready),
    .ace_cddata(ace_cddata),
    .ace_cdlast(ace_cdlast),
    .tag_read(snoop_tag_read),
    .tag_read_set(snoop_read_set),
    .hold(snoop_hold),
    .hold_index(snoop_hold_index),
    .tag_write(snoop_tag_write),
    .tag_write_set(snoop_write_set),
    .tag_write_way(snoop_write_way),
    .tag_write_invalidate(snoop_write_invalidate),
    .data_read(snoop_data_read),
    .data_read_set(snoop_data_set),
    .data_read_way(snoop_data_way),
    .data_read_pair(snoop_data_pair),
    .ptag_data(ptag_read_data),
    .bank_data(bank_data),
    .snoop_active(snoop_active),
    .snoop_line(snoop_line),
    .race_fill_wait(race_fill_wait),
    .race_wb_hit(race_wb_hit),
    .race_wb_entry(race_wb_entry),
    .race_wb_pass_dirty(race_wb_pass_dirty),
    .wb_cancel(snoop_wb_cancel),
    .wb_entry(snoop_wb_entry),
    .wb_read(snoop_wb_read),
    .wb_dword(snoop_wb_dword),
    .wb_data(snoop_wb_data),
    .snoop_hit(snoop_hit)
  );

  l1d_race_tracker #(
    .NUM_FILL(NUM_FILL)
  ) u_race_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .snoop_active(snoop_active),
    .snoop_line(snoop_line),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_receiving(fill_receiving),
    .wb_valid(wb_valid),
    .wb_line(wb_line),
    .wb_aw_pending(wb_aw_pending),
    .wb_aw_done(wb_aw_done),
    .fill_wait(race_fill_wait),
    .wb_hit(race_wb_hit),
    .wb_entry(race_wb_entry),
    .wb_pass_dirty(race_wb_pass_dirty)
  );

endmodule
