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
  input  logic [1:0][31:3]            miss_vaddr,
  input  logic [1:0][7:0]             miss_asid,
  output logic [1:0]                  miss_grant,
  output logic [1:0]                  miss_refused,
  output logic [1:0][2:0]             miss_entry,
  input  logic                        store_fill_request,
  input  logic [31:5]                 store_vaddr,
  input  logic [7:0]                  store_asid,
  input  logic                        store_upgrade,
  input  logic                        store_way,
  output logic                        store_fill_grant,
  output logic                        store_fill_refused,
  input  logic                        head_clear,
  input  logic [4:3]                  head_dword,
  input  logic [63:0]                 head_data,
  input  logic [7:0]                  head_mask,
  output logic                        store_done,
  output logic [1:0]                  store_done_code,

  output logic [NUM_FILL-1:0]         fill_ready,
  output logic [NUM_FILL-1:0]         store_lines,
  output logic [NUM_FILL-1:0]         fill_error,
  input  logic [1:0][NUM_FILL-1:0]    fill_waiting,
  input  logic [1:0]                  answer_valid,
  input  logic [1:0][2:0]             answer_entry,
  input  logic [1:0][1:0]             answer_dword,
  output logic [63:0]                 answer_data,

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


  localparam logic [3:0] ENTRY_FREE = 4'd0;
  localparam logic [3:0] ENTRY_MMU = 4'd1;
  localparam logic [3:0] ENTRY_TRANSLATE = 4'd2;
  localparam logic [3:0] ENTRY_COMPARE = 4'd3;
  localparam logic [3:0] ENTRY_SEARCH = 4'd4;
  localparam logic [3:0] ENTRY_ADDRESS = 4'd5;
  localparam logic [3:0] ENTRY_DATA = 4'd6;
  localparam logic [3:0] ENTRY_FULL = 4'd7;
  localparam logic [3:0] ENTRY_INSTALL = 4'd8;
  localparam logic [3:0] ENTRY_END = 4'd9;

  localparam logic [3:0] SEQ_IDLE = 4'd0;
  localparam logic [3:0] SEQ_READ0 = 4'd1;
  localparam logic [3:0] SEQ_READ1 = 4'd2;
  localparam logic [3:0] SEQ_CHECK = 4'd3;
  localparam logic [3:0] SEQ_DECIDE = 4'd4;
  localparam logic [3:0] SEQ_RESERVE = 4'd5;
  localparam logic [3:0] SEQ_DATA0 = 4'd6;
  localparam logic [3:0] SEQ_DATA1 = 4'd7;
  localparam logic [3:0] SEQ_DRAIN = 4'd8;
  localparam logic [3:0] SEQ_INVALIDATE = 4'd9;
  localparam logic [3:0] SEQ_WRITE0 = 4'd10;
  localparam logic [3:0] SEQ_WRITE1 = 4'd11;
  localparam logic [3:0] SEQ_TAG = 4'd12;
  localparam logic [3:0] SEQ_MOVE0 = 4'd13;
  localparam logic [3:0] SEQ_MOVE1 = 4'd14;

  localparam logic [1:0] OP_READ_TAG = 2'd0;
  localparam logic [1:0] OP_READ_DATA = 2'd1;
  localparam logic [1:0] OP_WRITE_DATA = 2'd2;
  localparam logic [1:0] OP_WRITE_TAG = 2'd3;

  localparam logic [1:0] SOURCE_FILL = 2'd1;

  localparam logic [4:0] MERGE_PATIENCE = 5'd31;

  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_E = 2'd2;
  localparam logic [1:0] STATE_M = 2'd3;

  // Entries
  logic [NUM_FILL-1:0][3:0]          entry_state;
  logic [NUM_FILL-1:0][31:5]         entry_vaddr;
  logic [NUM_FILL-1:0][7:0]          entry_asid;
  logic [NUM_FILL-1:0][1:0]          entry_dword;
  logic [NUM_FILL-1:0]               entry_unique;
  logic [NUM_FILL-1:0]               entry_store;
  logic [NUM_FILL-1:0][19:0]         entry_ppn;
  logic [NUM_FILL-1:0]               entry_writable;
  logic [NUM_FILL-1:0]               entry_error;
  logic [NUM_FILL-1:0]               entry_shared;
  logic [NUM_FILL-1:0][1:0]          entry_beats;
  logic [NUM_FILL-1:0]               entry_receiving;
  logic [NUM_FILL-1:0]               entry_upgrade;
  logic [NUM_FILL-1:0]               entry_upgrade_way;
  logic [NUM_FILL-1:0]               entry_upgrade_asked;
  logic [NUM_FILL-1:0][NUM_FILL-1:0] entry_older;
  logic [NUM_FILL-1:0][3:0][63:0]    entry_data;
  logic [NUM_FILL-1:0]               entry_live;
  logic [NUM_FILL-1:0]               entry_open;
  logic [NUM_FILL-1:0][31:5]         entry_line;
  logic [NUM_FILL-1:0]               entry_blocked;
  logic [NUM_FILL-1:0]               entry_waited;
  logic [NUM_FILL-1:0]               entry_merge;
  logic [NUM_FILL-1:0]               entry_held;
  logic [NUM_FILL-1:0]               entry_release;
  logic [NUM_FILL-1:0]               entry_granted;
  logic [NUM_FILL-1:0]               entry_merged;
  logic [4:0]                        merge_wait;
  logic [NUM_FILL-1:0]               entry_in_mmu;
  logic [NUM_FILL-1:0]               wb_conflict;
  logic [NUM_FILL-1:0]               address_ready;

  // Miss requests
  logic [2:0]            requester;
  logic [1:0]            turn;
  logic [1:0]            chosen;
  logic                  chosen_valid;
  logic [31:3]           chosen_vaddr;
  logic [7:0]            chosen_asid;
  logic                  chosen_store;
  logic [NUM_FILL-1:0]   match_open;
  logic [NUM_FILL-1:0]   match_any;
  logic                  free_found;
  logic [2:0]            free_index;
  logic                  open_found;
  logic [2:0]            open_index;
  logic                  allocate;
  logic                  joined;
  logic                  refuse;

  // MMU
  logic [NUM_FILL-1:0][2:0] translate_queue;
  logic [2:0]            translate_count;
  logic                  mmu_found;
  logic [2:0]            mmu_index;
  logic [2:0]            mmu_entry;
  logic                  mmu_sent;
  logic                  translation_valid;
  logic [19:0]           translation_ppn;
  logic                  translation_gated_clk;
  logic                  translation_writable;
  logic                  translation_fault;
  logic [2:0]            translation_index;

  // AR and R
  logic                  address_found;
  logic [2:0]            address_index;
  logic                  beat;
  logic                  address_load;
  logic                  address_gated_clk;
  logic [63:0]           beat_data;
  logic                  answer_gated_clk;
  logic [NUM_FILL-1:0][3:0] beat_write;
  logic                  store_fault;

  // Array sequencer
  logic [3:0]            seq_state;
  logic [2:0]            seq_entry;
  logic                  seq_install;
  logic                  seq_move;
  logic [7:0]            seq_set;
  logic                  seq_way;
  logic                  seq_dirty;
  logic                  seq_stale;
  logic [19:0]           seq_tag;
  logic [19:0]           seq_ppn;
  logic                  seq_ppn_load;
  logic                  seq_line_load;
  logic                  way_tag_gated_clk;
  logic                  seq_ppn_gated_clk;
  logic                  seq_line_gated_clk;
  logic                  seq_reserved;
  logic                  seq_wb_entry;
  logic                  seq_grant;
  logic                  seq_restart;
  logic                  capture;
  logic                  capture_colour;
  logic [1:0]            found;
  logic [1:0]            found_way;
  logic [1:0][1:0]       found_state;
  logic [1:0][1:0]       way_state;
  logic [1:0][19:0]      way_tag;
  logic                  way_lru;
  logic [1:0]            ptag_match;
  logic                  read_stage1;
  logic                  read_stage2;
  logic                  pair_stage1;
  logic                  pair_stage2;
  logic [NUM_FILL-1:0]   install_ready;
  logic [NUM_FILL-1:0]   search_ready;
  logic                  install_found;
  logic [2:0]            install_index;
  logic                  search_found;
  logic [2:0]            search_index;
  logic [1:0]            allowed;
  logic [1:0]            new_state;
  logic                  pick_valid;
  logic                  pick_way;
  logic [6:0]            seq_index;
  logic [3:0][63:0]      seq_data;

  // Index views padded to the three-bit entry number
  logic [7:0][3:0][63:0] data_wide;
  logic [7:0][31:5]      vaddr_wide;
  logic [7:0][19:0]      ppn_wide;

  always_comb begin
    data_wide = '0;
    vaddr_wide = '0;
    ppn_wide = '0;
    for (int e = 0; e < NUM_FILL; e++) begin
      data_wide[e] = entry_data[e];
      vaddr_wide[e] = entry_vaddr[e];
      ppn_wide[e] = entry_ppn[e];
    end
  end

  // Entry status
  always_comb begin
    for (int e = 0; e < NUM_FILL; e++) begin
      entry_live[e] = entry_state[e] != ENTRY_FREE;
      entry_in_mmu[e] = entry_state[e] == ENTRY_MMU;
      entry_line[e] = {entry_ppn[e], entry_vaddr[e][11:5]};
      entry_open[e] = entry_live[e] & (entry_state[e] != ENTRY_END) & (entry_state[e] != ENTRY_INSTALL)
                      & ((entry_state[e] != ENTRY_FULL) | entry_store[e]);
      entry_waited[e] = fill_waiting[0][e] | fill_waiting[1][e];
      fill_valid[e] = (entry_state[e] >= ENTRY_COMPARE) & (entry_state[e] <= ENTRY_INSTALL);
      fill_ready[e] = (entry_state[e] == ENTRY_FULL) & !entry_error[e];
      fill_error[e] = (entry_state[e] == ENTRY_END) & entry_error[e];
      wb_conflict[e] = (wb_valid[0] & (wb_line[0] == entry_line[e])) | (wb_valid[1] & (wb_line[1] == entry_line[e]));
    end
  end

  assign fill_line = entry_line;

  // Entries that may hold the head store's physical line: its own unique entry, an entry of the same
  // line, and an entry not yet translated
  always_comb begin
    for (int e = 0; e < NUM_FILL; e++) begin
      store_lines[e] = 1'b0;
      for (int f = 0; f < NUM_FILL; f++) begin
        if (entry_store[f] & (!fill_valid[e] | !fill_valid[f] | (entry_line[e] == entry_line[f]))) begin
          store_lines[e] = 1'b1;
        end
      end
    end
  end
  assign fill_receiving = entry_receiving;

  // Wait for a matching entry that is older or already past its compare
  always_comb begin
    for (int e = 0; e < NUM_FILL; e++) begin
      entry_blocked[e] = 1'b0;
      for (int f = 0; f < NUM_FILL; f++) begin
        if (f != e && fill_valid[f] && entry_line[f] == entry_line[e] && (entry_state[f] != ENTRY_COMPARE || entry_older[e][f])) begin
          entry_blocked[e] = 1'b1;
        end
      end
    end
  end

  // Take one miss request per cycle, in turn
  assign requester = {store_fill_request & !store_fill_grant & !store_fill_refused, miss_request & ~miss_grant & ~miss_refused};

  always_comb begin
    chosen = turn;
    chosen_valid = 1'b0;
    for (int k = 2; k >= 0; k--) begin
      if (requester[(int'(turn) + k) % 3]) begin
        chosen = 2'((int'(turn) + k) % 3);
        chosen_valid = 1'b1;
      end
    end
    chosen_store = chosen == 2'd2;
    chosen_vaddr = chosen_store ? {store_vaddr, head_dword} : miss_vaddr[chosen[0]];
    chosen_asid = chosen_store ? store_asid : miss_asid[chosen[0]];
  end

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    open_found = 1'b0;
    open_index = '0;
    for (int e = NUM_FILL - 1; e >= 0; e--) begin
      match_any[e] = entry_live[e] & (entry_vaddr[e] == chosen_vaddr[31:5]) & (entry_asid[e] == chosen_asid);
      match_open[e] = match_any[e] & entry_open[e];
      if (!entry_live[e]) begin
        free_found = 1'b1;
        free_index = 3'(e);
      end
      if (match_open[e]) begin
        open_found = 1'b1;
        open_index = 3'(e);
      end
    end
  end

  assign joined = chosen_valid & !chosen_store & open_found;
  assign refuse = chosen_valid & !joined & (|match_any);
  assign allocate = chosen_valid & !(|match_any) & free_found & !sweep_busy;

  // Answer the requester at the next edge; it is not heard again in the cycle that it sees the answer.
  // The entry that was granted does not install in that cycle either, because the pipe's slot starts
  // to count as waiting on it only one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_granted <= '0;
    end else begin
      for (int e = 0; e < NUM_FILL; e++) begin
        entry_granted[e] <= (joined | allocate) & ((joined ? open_index : free_index) == 3'(e));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_grant <= '0;
      miss_refused <= '0;
      miss_entry <= '0;
      store_fill_grant <= 1'b0;
      store_fill_refused <= 1'b0;
    end else begin
      miss_grant <= '0;
      miss_refused <= '0;
      store_fill_grant <= 1'b0;
      store_fill_refused <= 1'b0;
      miss_entry[0] <= joined ? open_index : free_index;
      miss_entry[1] <= joined ? open_index : free_index;
      if (chosen_store) begin
        store_fill_grant <= allocate;
        store_fill_refused <= refuse;
      end else begin
        miss_grant[chosen[0]] <= joined | allocate;
        miss_refused[chosen[0]] <= refuse;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (joined | refuse | allocate) begin
      turn <= (chosen == 2'd2) ? 2'd0 : chosen + 2'd1;
    end
  end

  // Send translations in allocation order
  always_comb begin
    mmu_found = 1'b0;
    mmu_index = '0;
    for (int e = NUM_FILL - 1; e >= 0; e--) begin
      if (entry_in_mmu[e] && !(|(entry_older[e] & entry_in_mmu))) begin
        mmu_found = 1'b1;
        mmu_index = 3'(e);
      end
    end
  end

  assign mmu_sent = mmu_req_valid & mmu_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mmu_req_valid <= 1'b0;
      mmu_req_vpn <= '0;
      mmu_req_asid <= '0;
      mmu_req_write <= 1'b0;
      mmu_entry <= '0;
    end else if (!mmu_req_valid) begin
      mmu_req_valid <= mmu_found;
      mmu_req_vpn <= vaddr_wide[mmu_index][31:12];
      mmu_req_asid <= entry_asid[mmu_index[$clog2(NUM_FILL)-1:0]];
      mmu_req_write <= entry_unique[mmu_index[$clog2(NUM_FILL)-1:0]];
      mmu_entry <= mmu_index;
    end else if (mmu_req_ready) begin
      mmu_req_valid <= 1'b0;
    end
  end

  // Register the answer, then match it to the oldest request sent
  l1d_clock_gate u_translation_gate (
    .clk(clk),
    .enable(mmu_rsp_valid),
    .scan_en(scan_en),
    .gated_clk(translation_gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      translation_valid <= 1'b0;
    end else begin
      translation_valid <= mmu_rsp_valid;
    end
  end

  always_ff @(posedge translation_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      translation_ppn <= '0;
      translation_writable <= 1'b0;
      translation_fault <= 1'b0;
    end else begin
      translation_ppn <= mmu_rsp_ppn;
      translation_writable <= mmu_rsp_writable;
      translation_fault <= mmu_rsp_fault;
    end
  end

  assign translation_index = translate_queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      translate_queue <= '0;
      translate_count <= '0;
    end else begin
      for (int k = 0; k < NUM_FILL; k++) begin
        if (translation_valid) begin
          if (k < NUM_FILL - 1) begin
            translate_queue[k] <= translate_queue[k + 1];
          end
          if (mmu_sent && 3'(k) == translate_count - 3'd1) begin
            translate_queue[k] <= mmu_entry;
          end
        end else if (mmu_sent && 3'(k) == translate_count) begin
          translate_queue[k] <= mmu_entry;
        end
      end
      translate_count <= translate_count + {2'd0, mmu_sent} - {2'd0, translation_valid};
    end
  end

  // Issue AR for the oldest entry whose line is not being written back
  // Each entry waits for at most the entries older than itself, however seldom the slave takes an AR
  // (see the array sequencer's pick below).
  always_comb begin
    address_ready = '0;
    for (int e = 0; e < NUM_FILL; e++) begin
      address_ready[e] = (entry_state[e] == ENTRY_ADDRESS) & !wb_conflict[e];
    end
  end

  always_comb begin
    address_found = 1'b0;
    address_index = '0;
    for (int e = NUM_FILL - 1; e >= 0; e--) begin
      if (address_ready[e] & !(|(entry_older[e] & address_ready))) begin
        address_found = 1'b1;
        address_index = 3'(e);
      end
    end
  end

  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b10;
  assign axi_arcache = 4'b1111;
  assign axi_arprot = 3'd0;

  assign address_load = !axi_arvalid & address_found;

  l1d_clock_gate u_address_gate (
    .clk(clk),
    .enable(address_load),
    .scan_en(scan_en),
    .gated_clk(address_gated_clk)
  );

  always_ff @(posedge address_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arid <= '0;
      axi_araddr <= '0;
      axi_aruser <= '0;
    end else begin
      axi_arid <= address_index;
      axi_araddr <= {ppn_wide[address_index], vaddr_wide[address_index][11:5], entry_dword[address_index[$clog2(NUM_FILL)-1:0]], 3'b000};
      axi_aruser <= {1'b0, entry_unique[address_index[$clog2(NUM_FILL)-1:0]]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= !sweep_busy;
      if (address_load) begin
        axi_arvalid <= 1'b1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
    end
  end

  // Write each beat straight into its dword, critical dword first
  assign beat = axi_rvalid & axi_rready;

  // Hold the read data at zero between beats
  // The bus may change while axi_rvalid is low, and every dword register sees it on its data pins.
  assign beat_data = axi_rdata & {64{axi_rvalid}};

  always_comb begin
    for (int e = 0; e < NUM_FILL; e++) begin
      for (int k = 0; k < 4; k++) begin
        beat_write[e][k] = beat & (axi_rid == 3'(e)) & (entry_dword[e] + entry_beats[e] == 2'(k));
      end
    end
  end

  // Merge the head store once every older load that could read its bytes has been answered. Such a
  // load may itself wait on a fill entry, or on a fill that waits behind this one in its line compare
  // or behind a snoop that waits for this install. The fill therefore gives the store back after a
  // bounded wait (the store looks up again) and installs the line clean.
  always_comb begin
    for (int e = 0; e < NUM_FILL; e++) begin
      entry_held[e] = (entry_state[e] == ENTRY_FULL) & entry_store[e] & !entry_error[e];
      entry_merge[e] = entry_held[e] & head_clear;
      entry_release[e] = entry_held[e] & !head_clear & (merge_wait == MERGE_PATIENCE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_wait <= '0;
    end else if (!(|entry_held) | (|entry_merge) | (|entry_release)) begin
      merge_wait <= '0;
    end else begin
      merge_wait <= merge_wait + 5'd1;
    end
  end

  for (genvar e = 0; e < NUM_FILL; e++) begin : g_entry
    for (genvar k = 0; k < 4; k++) begin : g_dword
      logic        gated_clk;
      logic        merge_here;
      logic [63:0] dword;

      assign merge_here = entry_merge[e] & (head_dword == 2'(k));

      l1d_clock_gate u_gate (
        .clk(clk),
        .enable(beat_write[e][k] | merge_here),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          dword <= '0;
        end else if (merge_here) begin
          for (int b = 0; b < 8; b++) begin
            if (head_mask[b]) begin
              dword[8 * b +: 8] <= head_data[8 * b +: 8];
            end
          end
        end else begin
          dword <= beat_data;
        end
      end

      assign entry_data[e][k] = dword;
    end
  end

  // Report the head store's outcome
  assign store_fault = translation_valid & entry_store[translation_index[$clog2(NUM_FILL)-1:0]] & (translation_fault | !translation_writable);

  always_comb begin
    store_done = 1'b0;
    store_done_code = 2'd0;
    if (|entry_merge) begin
      store_done = 1'b1;
    end
    if (|entry_release) begin
      store_done = 1'b1;
      store_done_code = 2'd3;
    end
    if (store_fault) begin
      store_done = 1'b1;
      store_done_code = 2'd1;
    end
    for (int e = 0; e < NUM_FILL; e++) begin
      if ((entry_state[e] == ENTRY_END) & entry_store[e]) begin
        store_done = 1'b1;
        store_done_code = 2'd2;
      end
    end
  end

  // Answers to the pipes, which take turns
  // A pipe reads answer_data only in the cycle after its answer_valid.
  l1d_clock_gate u_answer_gate (
    .clk(clk),
    .enable(|answer_valid),
    .scan_en(scan_en),
    .gated_clk(answer_gated_clk)
  );

  always_ff @(posedge answer_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_data <= '0;
    end else begin
      answer_data <= answer_valid[1] ? data_wide[answer_entry[1]][answer_dword[1]] : data_wide[answer_entry[0]][answer_dword[0]];
    end
  end

  // Find the entries that may take the array sequencer
  always_comb begin
    for (int e = 0; e < NUM_FILL; e++) begin
      install_ready[e] = (entry_state[e] == ENTRY_FULL) & !entry_store[e] & !entry_error[e] & !entry_waited[e] & !entry_granted[e];
      search_ready[e] = (entry_state[e] == ENTRY_COMPARE) & !entry_blocked[e];
    end
  end

  // Pick the oldest of them, installs first
  // Entries are taken in allocation order, so that each one waits for at most the entries older
  // than itself. An order by entry number lets the low entries pass a high one for ever.
  always_comb begin
    install_found = 1'b0;
    install_index = '0;
    search_found = 1'b0;
    search_index = '0;
    for (int e = NUM_FILL - 1; e >= 0; e--) begin
      if (install_ready[e] & !(|(entry_older[e] & install_ready))) begin
        install_found = 1'b1;
        install_index = 3'(e);
      end
      if (search_ready[e] & !(|(entry_older[e] & search_ready))) begin
        search_found = 1'b1;
        search_index = 3'(e);
      end
    end
  end

  // Compare the physical tags straight off the macro
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      ptag_match[w] = (ptag_data[24 * w + 22 +: 2] != STATE_I) & (ptag_data[24 * w + 2 +: 20] == seq_ppn);
    end
  end

  assign seq_index = vaddr_wide[seq_entry][11:5];
  assign seq_data = data_wide[seq_entry];
  assign victim_set = vaddr_wide[seq_entry][12:5];
  assign seq_grant = array_request & array_grant;
  assign seq_restart = seq_stale & (seq_state >= SEQ_DECIDE) & (seq_state <= SEQ_INVALIDATE);

  // Sequencer requests to the array controller
  always_comb begin
    array_request = 1'b0;
    array_op = OP_READ_TAG;
    array_set = seq_set;
    array_way = seq_way;
    array_pair = 1'b0;
    array_data = {seq_data[1], seq_data[0]};
    array_vtag = '0;
    array_ptag = '0;
    case (seq_state)
      SEQ_READ0: begin
        array_request = 1'b1;
        array_set = {1'b0, seq_index};
      end
      SEQ_READ1: begin
        array_request = 1'b1;
        array_set = seq_install ? victim_set : {1'b1, seq_index};
      end
      SEQ_DATA0: begin
        array_request = !seq_stale;
        array_op = OP_READ_DATA;
      end
      SEQ_DATA1: begin
        array_request = !seq_stale;
        array_op = OP_READ_DATA;
        array_pair = 1'b1;
      end
      SEQ_INVALIDATE: begin
        array_request = !seq_stale;
        array_op = OP_WRITE_TAG;
      end
      SEQ_WRITE0: begin
        array_request = 1'b1;
        array_op = OP_WRITE_DATA;
      end
      SEQ_WRITE1: begin
        array_request = 1'b1;
        array_op = OP_WRITE_DATA;
        array_pair = 1'b1;
        array_data = {seq_data[3], seq_data[2]};
      end
      SEQ_TAG: begin
        array_request = 1'b1;
        array_op = OP_WRITE_TAG;
        array_vtag = {1'b1, (new_state[1] & entry_writable[seq_entry[$clog2(NUM_FILL)-1:0]]), entry_asid[seq_entry[$clog2(NUM_FILL)-1:0]], vaddr_wide[seq_entry][31:13], 3'b000};
        array_ptag = {new_state, ppn_wide[seq_entry], 2'b00};
      end
      default: begin
        array_request = 1'b0;
      end
    endcase
  end

  always_comb begin
    new_state = STATE_E;
    if (entry_merged[seq_entry[$clog2(NUM_FILL)-1:0]]) begin
      new_state = STATE_M;
    end else if (entry_shared[seq_entry[$clog2(NUM_FILL)-1:0]]) begin
      new_state = STATE_S;
    end
  end

  // Choose the way: an upgrade (the store hit its line not writable, and the search found and dropped
  // that copy) keeps the way, else a free allowed way, else the LRU way. A shared fill, or a copy of
  // the line under another mapping, never keeps its way.
  always_comb begin
    allowed = alloc_en ? ~way_lock : 2'b00;
    pick_valid = 1'b1;
    pick_way = way_lru;
    if (entry_upgrade[seq_entry[$clog2(NUM_FILL)-1:0]]) begin
      pick_way = entry_upgrade_way[seq_entry[$clog2(NUM_FILL)-1:0]];
    end else if (allowed[0] & (way_state[0] == STATE_I)) begin
      pick_way = 1'b0;
    end else if (allowed[1] & (way_state[1] == STATE_I)) begin
      pick_way = 1'b1;
    end else if (allowed[way_lru]) begin
      pick_way = way_lru;
    end else if (allowed[!way_lru]) begin
      pick_way = !way_lru;
    end else begin
      pick_valid = 1'b0;
    end
  end

  // Write-back buffer traffic
  assign wb_reserve = (seq_state == SEQ_RESERVE) & wb_free_valid & !seq_stale;
  assign wb_reserve_line = seq_move ? entry_line[seq_entry[$clog2(NUM_FILL)-1:0]] : {seq_tag, seq_index};
  assign wb_entry = seq_reserved ? seq_wb_entry : wb_free_entry;
  assign wb_write = seq_reserved & (read_stage2 | (seq_state == SEQ_MOVE0) | (seq_state == SEQ_MOVE1));
  assign wb_write_pair = (seq_state == SEQ_MOVE1) | (read_stage2 & pair_stage2);
  assign wb_write_data = (seq_state == SEQ_MOVE0) ? {seq_data[1], seq_data[0]}
                       : (seq_state == SEQ_MOVE1) ? {seq_data[3], seq_data[2]}
                       : {bank_data[1], bank_data[0]};
  assign wb_commit = ((seq_state == SEQ_INVALIDATE) & seq_grant & seq_dirty) | (seq_state == SEQ_MOVE1);
  assign wb_release = seq_reserved & seq_restart;

  // Sequencer addresses and tags, each clocked only when it loads
  assign seq_ppn_load = (seq_state == SEQ_IDLE) & !install_found & search_found;
  assign seq_line_load = (seq_state == SEQ_DECIDE) & !seq_stale;

  l1d_clock_gate u_way_tag_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(way_tag_gated_clk)
  );

  l1d_clock_gate u_seq_ppn_gate (
    .clk(clk),
    .enable(seq_ppn_load),
    .scan_en(scan_en),
    .gated_clk(seq_ppn_gated_clk)
  );

  l1d_clock_gate u_seq_line_gate (
    .clk(clk),
    .enable(seq_line_load),
    .scan_en(scan_en),
    .gated_clk(seq_line_gated_clk)
  );

  always_ff @(posedge way_tag_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      way_tag <= '0;
    end else begin
      way_tag[0] <= ptag_data[2 +: 20];
      way_tag[1] <= ptag_data[26 +: 20];
    end
  end

  always_ff @(posedge seq_ppn_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_ppn <= '0;
    end else begin
      seq_ppn <= ppn_wide[search_index];
    end
  end

  always_ff @(posedge seq_line_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_set <= '0;
      seq_tag <= '0;
    end else begin
      seq_set <= seq_install ? victim_set : {found[1], seq_index};
      seq_tag <= seq_install ? way_tag[pick_way] : seq_ppn;
    end
  end

  // Array sequencer: search and clean-up before AR, install after the last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      seq_entry <= '0;
      seq_install <= 1'b0;
      seq_move <= 1'b0;
      seq_way <= 1'b0;
      seq_dirty <= 1'b0;
      seq_stale <= 1'b0;
      seq_reserved <= 1'b0;
      seq_wb_entry <= 1'b0;
      capture <= 1'b0;
      capture_colour <= 1'b0;
      found <= '0;
      found_way <= '0;
      found_state <= '0;
      way_state <= '0;
      way_lru <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      pair_stage1 <= 1'b0;
      pair_stage2 <= 1'b0;
    end else begin
      // Note tag writes of the snoop and the store to the watched sets
      if (tag_write_valid & (tag_write_source != SOURCE_FILL) & (tag_write_set[6:0] == seq_index)
          & (!seq_install | (tag_write_set[7] == victim_set[7]))) begin
        seq_stale <= 1'b1;
      end

      // Capture the physical tags one cycle after each read
      capture <= 1'b0;
      if (capture) begin
        found[capture_colour] <= |ptag_match;
        found_way[capture_colour] <= ptag_match[1];
        found_state[capture_colour] <= ptag_match[1] ? ptag_data[46 +: 2] : ptag_data[22 +: 2];
        way_state[0] <= ptag_data[22 +: 2];
        way_state[1] <= ptag_data[46 +: 2];
        way_lru <= victim_lru;
      end

      // Track victim and alias data on their way to the write-back buffer
      read_stage1 <= seq_grant & (array_op == OP_READ_DATA);
      pair_stage1 <= array_pair;
      read_stage2 <= read_stage1;
      pair_stage2 <= pair_stage1;

      case (seq_state)
        SEQ_IDLE: begin
          seq_stale <= 1'b0;
          seq_reserved <= 1'b0;
          seq_move <= 1'b0;
          seq_dirty <= 1'b0;
          if (install_found) begin
            seq_state <= SEQ_READ1;
            seq_entry <= install_index;
            seq_install <= 1'b1;
          end else if (search_found) begin
            seq_state <= SEQ_READ0;
            seq_entry <= search_index;
            seq_install <= 1'b0;
          end
        end
        SEQ_READ0: begin
          if (seq_grant) begin
            seq_state <= SEQ_READ1;
            seq_stale <= 1'b0;
            capture <= 1'b1;
            capture_colour <= 1'b0;
          end
        end
        SEQ_READ1: begin
          if (seq_grant) begin
            seq_state <= SEQ_CHECK;
            capture <= 1'b1;
            capture_colour <= 1'b1;
            if (seq_install) begin
              seq_stale <= 1'b0;
            end
          end
        end
        SEQ_CHECK: begin
          seq_state <= SEQ_DECIDE;
        end
        SEQ_DECIDE: begin
          if (!seq_stale) begin
            seq_way <= pick_way;
            if (!seq_install) begin
              seq_way <= found[1] ? found_way[1] : found_way[0];
              seq_dirty <= found[1] ? (found_state[1] == STATE_M) : (found_state[0] == STATE_M);
              if (!(|found)) begin
                seq_state <= SEQ_IDLE;
              end else if (found[1] ? (found_state[1] == STATE_M) : (found_state[0] == STATE_M)) begin
                seq_state <= SEQ_RESERVE;
              end else begin
                seq_state <= SEQ_INVALIDATE;
              end
            end else begin
              seq_dirty <= way_state[pick_way] == STATE_M;
              if (!pick_valid & entry_merged[seq_entry[$clog2(NUM_FILL)-1:0]]) begin
                seq_move <= 1'b1;
                seq_state <= SEQ_RESERVE;
              end else if (!pick_valid) begin
                seq_state <= SEQ_IDLE;
              end else if (way_state[pick_way] == STATE_M) begin
                seq_state <= SEQ_RESERVE;
              end else if (way_state[pick_way] != STATE_I) begin
                seq_state <= SEQ_INVALIDATE;
              end else begin
                seq_state <= SEQ_WRITE0;
              end
            end
          end
        end
        SEQ_RESERVE: begin
          if (wb_reserve) begin
            seq_reserved <= 1'b1;
            seq_wb_entry <= wb_free_entry;
            seq_state <= seq_move ? SEQ_MOVE0 : SEQ_DATA0;
          end
        end
        SEQ_DATA0: begin
          if (seq_grant) begin
            seq_state <= SEQ_DATA1;
          end
        end
        SEQ_DATA1: begin
          if (seq_grant) begin
            seq_state <= SEQ_DRAIN;
          end
        end
        SEQ_DRAIN: begin
          if (!read_stage1 & !read_stage2) begin
            seq_state <= SEQ_INVALIDATE;
          end
        end
        SEQ_INVALIDATE: begin
          if (seq_grant) begin
            seq_reserved <= 1'b0;
            seq_state <= seq_install ? SEQ_WRITE0 : SEQ_IDLE;
          end
        end
        SEQ_WRITE0: begin
          if (seq_grant) begin
            seq_state <= SEQ_WRITE1;
          end
        end
        SEQ_WRITE1: begin
          if (seq_grant) begin
            seq_state <= SEQ_TAG;
          end
        end
        SEQ_TAG: begin
          if (seq_grant) begin
            seq_state <= SEQ_IDLE;
          end
        end
        SEQ_MOVE0: begin
          seq_state <= SEQ_MOVE1;
        end
        SEQ_MOVE1: begin
          seq_reserved <= 1'b0;
          seq_state <= SEQ_IDLE;
        end
        default: begin
          seq_state <= SEQ_IDLE;
        end
      endcase

      // Go back to the tag read after a foreign write to the set
      if (seq_restart) begin
        seq_reserved <= 1'b0;
        seq_state <= seq_install ? SEQ_READ1 : SEQ_READ0;
      end
    end
  end

  // Entry address and translation, each clocked only when it loads
  for (genvar e = 0; e < NUM_FILL; e++) begin : g_request
    logic        allocate_here;
    logic        translate_here;
    logic        allocate_gated_clk;
    logic        translate_gated_clk;
    logic [31:5] vaddr;
    logic [7:0]  asid;
    logic [1:0]  dword;
    logic [19:0] ppn;

    assign allocate_here = (entry_state[e] == ENTRY_FREE) & allocate & (free_index == 3'(e));
    assign translate_here = (entry_state[e] == ENTRY_TRANSLATE) & translation_valid & (translation_index == 3'(e))
                          & (translate_count != 3'd0);

    l1d_clock_gate u_allocate_gate (
      .clk(clk),
      .enable(allocate_here),
      .scan_en(scan_en),
      .gated_clk(allocate_gated_clk)
    );

    l1d_clock_gate u_translate_gate (
      .clk(clk),
      .enable(translate_here),
      .scan_en(scan_en),
      .gated_clk(translate_gated_clk)
    );

    always_ff @(posedge allocate_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        vaddr <= '0;
        asid <= '0;
        dword <= '0;
      end else begin
        vaddr <= chosen_vaddr[31:5];
        asid <= chosen_asid;
        dword <= chosen_vaddr[4:3];
      end
    end

    always_ff @(posedge translate_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        ppn <= '0;
      end else begin
        ppn <= translation_ppn;
      end
    end

    assign entry_vaddr[e] = vaddr;
    assign entry_asid[e] = asid;
    assign entry_dword[e] = dword;
    assign entry_ppn[e] = ppn;
  end

  // Entry states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_state <= '0;
      entry_unique <= '0;
      entry_store <= '0;
      entry_writable <= '0;
      entry_error <= '0;
      entry_shared <= '0;
      entry_beats <= '0;
      entry_receiving <= '0;
      entry_upgrade <= '0;
      entry_upgrade_way <= '0;
      entry_upgrade_asked <= '0;
      entry_older <= '0;
      entry_merged <= '0;
    end else begin
      for (int e = 0; e < NUM_FILL; e++) begin
        // Forget entries that have left
        for (int f = 0; f < NUM_FILL; f++) begin
          if (entry_state[f] == ENTRY_FREE) begin
            entry_older[e][f] <= 1'b0;
          end
        end

        case (entry_state[e])
          ENTRY_FREE: begin
            if (allocate & (free_index == 3'(e))) begin
              entry_state[e] <= ENTRY_MMU;
              entry_unique[e] <= chosen_store;
              entry_store[e] <= chosen_store;
              entry_error[e] <= 1'b0;
              entry_shared[e] <= 1'b0;
              entry_beats[e] <= '0;
              entry_receiving[e] <= 1'b0;
              entry_upgrade[e] <= 1'b0;
              entry_upgrade_asked[e] <= chosen_store & store_upgrade;
              entry_upgrade_way[e] <= store_way;
              entry_merged[e] <= 1'b0;
              entry_older[e] <= entry_live;
            end
          end
          ENTRY_MMU: begin
            if (!mmu_req_valid & mmu_found & (mmu_index == 3'(e))) begin
              entry_state[e] <= ENTRY_TRANSLATE;
            end
          end
          ENTRY_TRANSLATE: begin
            if (translation_valid & (translation_index == 3'(e)) & (translate_count != 3'd0)) begin
              entry_writable[e] <= translation_writable;
              if (translation_fault) begin
                entry_error[e] <= 1'b1;
                entry_store[e] <= 1'b0;
                entry_state[e] <= ENTRY_END;
              end else begin
                entry_state[e] <= ENTRY_COMPARE;
                if (entry_unique[e] & !translation_writable) begin
                  entry_unique[e] <= 1'b0;
                  entry_store[e] <= 1'b0;
                end
              end
            end
          end
          ENTRY_COMPARE: begin
            if ((seq_state == SEQ_IDLE) & !install_found & search_found & (search_index == 3'(e))) begin
              entry_state[e] <= ENTRY_SEARCH;
            end
          end
          ENTRY_SEARCH: begin
            if ((seq_entry == 3'(e)) & (seq_state == SEQ_DECIDE) & !seq_stale & !(|found)) begin
              entry_state[e] <= ENTRY_ADDRESS;
            end
            if ((seq_entry == 3'(e)) & (seq_state == SEQ_INVALIDATE) & seq_grant) begin
              entry_state[e] <= ENTRY_ADDRESS;
              entry_upgrade[e] <= entry_unique[e] & entry_upgrade_asked[e] & (seq_set[7] == entry_vaddr[e][12])
                                  & (seq_way == entry_upgrade_way[e]);
            end
          end
          ENTRY_ADDRESS: begin
            if (address_load & (address_index == 3'(e))) begin
              entry_state[e] <= ENTRY_DATA;
            end
          end
          ENTRY_DATA: begin
            if (beat & (axi_rid == 3'(e))) begin
              entry_beats[e] <= entry_beats[e] + 2'd1;
              entry_receiving[e] <= 1'b1;
              if (axi_rresp[1]) begin
                entry_error[e] <= 1'b1;
              end
              if (entry_beats[e] == 2'd3) begin
                entry_shared[e] <= axi_ruser[0] & !entry_unique[e];
                entry_state[e] <= (entry_error[e] | axi_rresp[1]) ? ENTRY_END : ENTRY_FULL;
              end
            end
          end
          ENTRY_FULL: begin
            if (entry_merge[e]) begin
              entry_store[e] <= 1'b0;
              entry_merged[e] <= 1'b1;
            end
            if (entry_release[e]) begin
              entry_store[e] <= 1'b0;
            end
            if ((seq_state == SEQ_IDLE) & install_found & (install_index == 3'(e))) begin
              entry_state[e] <= ENTRY_INSTALL;
            end
          end
          ENTRY_INSTALL: begin
            if ((seq_entry == 3'(e)) & ((seq_state == SEQ_TAG) & seq_grant) | ((seq_entry == 3'(e)) & (seq_state == SEQ_MOVE1)) | ((seq_entry == 3'(e)) & (seq_state == SEQ_DECIDE) & !seq_stale & !pick_valid & !entry_merged[e])) begin
              entry_state[e] <= ENTRY_FREE;
              entry_receiving[e] <= 1'b0;
            end
          end
          ENTRY_END: begin
            entry_receiving[e] <= 1'b0;
            entry_store[e] <= 1'b0;
            if (!entry_waited[e] & !entry_store[e] & !entry_granted[e]) begin
              entry_state[e] <= ENTRY_FREE;
            end
          end
          default: begin
            entry_state[e] <= ENTRY_FREE;
          end
        endcase
      end
    end
  end

endmodule
