// Array controller

module l1d_array_ctrl (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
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


  localparam logic [1:0] SOURCE_SNOOP = 2'd0;
  localparam logic [1:0] SOURCE_FILL = 2'd1;
  localparam logic [1:0] SOURCE_STORE = 2'd2;

  localparam logic [1:0] OP_READ_TAG = 2'd0;
  localparam logic [1:0] OP_READ_DATA = 2'd1;
  localparam logic [1:0] OP_WRITE_DATA = 2'd2;
  localparam logic [1:0] OP_WRITE_TAG = 2'd3;

  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_M = 2'd3;

  logic [7:0]   sweep_set;
  logic [255:0] lru;
  logic         lru_fill;

  logic         snoop_uses_ptag;
  logic         snoop_uses_vtag;
  logic [3:0]   snoop_uses_data;
  logic         fill_uses_ptag;
  logic         fill_uses_vtag;
  logic [3:0]   fill_uses_data;
  logic         fill_held;
  logic [3:0]   store_uses_data;
  logic         store_held;
  logic [1:0]   busy_vtag;
  logic [3:0]   busy_data;

  logic [1:0]   load_free;
  logic         parity_conflict;
  logic         pipe0_wins;
  logic [1:0]   load_tentative;
  logic         pipe1_first;
  logic [1:0]   slot_open;
  logic [1:0]   slot_idle;

  logic [1:0]   bank_read;
  logic [1:0][1:0] read_source;
  logic [1:0]   read_way;
  logic [1:0][1:0] bank_source;
  logic [1:0]   bank_other_way;
  logic [1:0][1:0] capture_source;
  logic [1:0]   capture_way;

  logic [63:0]  store_bit_mask;
  logic [47:0]  store_state_mask;
  logic [47:0]  snoop_state_mask;
  logic [63:0]  snoop_vtag_mask;
  logic [47:0]  fill_ptag_mask;
  logic [63:0]  fill_vtag_mask;

  // Sweep every set once after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_busy) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // Resources that the snoop takes
  assign snoop_uses_ptag = snoop_tag_read | snoop_tag_write;
  assign snoop_uses_vtag = snoop_tag_write;
  assign snoop_uses_data = snoop_data_read ? (snoop_data_way ? 4'b1100 : 4'b0011) : 4'b0000;

  // Fill operation, after the snoop and the hold
  assign fill_uses_ptag = (fill_op == OP_READ_TAG) | (fill_op == OP_WRITE_TAG);
  assign fill_uses_vtag = (fill_op == OP_WRITE_TAG);
  assign fill_uses_data = ((fill_op == OP_READ_DATA) | (fill_op == OP_WRITE_DATA)) ? (fill_way ? 4'b1100 : 4'b0011) : 4'b0000;
  assign fill_held = snoop_hold & (fill_op == OP_WRITE_TAG) & (fill_set[6:0] == snoop_hold_index);

  // A fill read must also leave the read banks to the snoop: both read one way of both banks, and a
  // bank selects only one way for its output.
  always_comb begin
    fill_grant = fill_request & !sweep_busy & !fill_held;
    if ((fill_uses_ptag & snoop_uses_ptag) | (fill_uses_vtag & snoop_uses_vtag) | |(fill_uses_data & snoop_uses_data)) begin
      fill_grant = 1'b0;
    end
    if ((fill_op == OP_READ_DATA) & snoop_data_read) begin
      fill_grant = 1'b0;
    end
  end

  // Store write, after the snoop and the fill
  assign store_uses_data = 4'b0001 << {store_way, store_parity};
  assign store_held = snoop_hold & (store_set[6:0] == snoop_hold_index);

  always_comb begin
    store_grant = store_request & !sweep_busy & !store_held & !snoop_uses_ptag;
    if ((fill_grant & fill_uses_ptag) | |(store_uses_data & (snoop_uses_data | (fill_grant ? fill_uses_data : 4'b0000)))) begin
      store_grant = 1'b0;
    end
  end

  assign busy_vtag = {2{snoop_uses_vtag | (fill_grant & fill_uses_vtag) | sweep_busy}};
  assign busy_data = snoop_uses_data | (fill_grant ? fill_uses_data : 4'b0000) | (store_grant ? store_uses_data : 4'b0000);

  // Loads: each needs its tag copy and both ways of its parity
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      load_free[p] = load_request[p] & !busy_vtag[p] & !busy_data[{1'b0, load_parity[p]}] & !busy_data[{1'b1, load_parity[p]}];
    end
  end

  assign parity_conflict = load_free[0] & load_free[1] & (load_parity[0] == load_parity[1]);
  assign pipe0_wins = !pipe1_first;
  assign load_tentative[0] = load_free[0] & !(parity_conflict & !pipe0_wins);
  assign load_tentative[1] = load_free[1] & !(parity_conflict & pipe0_wins);

  // Let pipe 1 go first after it lost a parity conflict
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_first <= 1'b0;
    end else begin
      pipe1_first <= parity_conflict & pipe0_wins;
    end
  end

  // Store lookup in a free C1 slot, or by force in a busy one
  assign slot_open = ~busy_vtag & ~slot_claimed;
  assign slot_idle = slot_open & ~load_tentative;

  always_comb begin
    lookup_slot = 2'b00;
    if (lookup_request & !sweep_busy) begin
      if (slot_idle[0]) begin
        lookup_slot = 2'b01;
      end else if (slot_idle[1]) begin
        lookup_slot = 2'b10;
      end else if (lookup_force & slot_open[0]) begin
        lookup_slot = 2'b01;
      end else if (lookup_force & slot_open[1]) begin
        lookup_slot = 2'b10;
      end
    end
  end

  assign load_grant = load_tentative & ~lookup_slot;

  // Tag and state write notice
  always_comb begin
    tag_write_valid = 1'b1;
    tag_write_set = snoop_write_set;
    tag_write_source = SOURCE_SNOOP;
    if (snoop_tag_write) begin
      tag_write_set = snoop_write_set;
    end else if (fill_grant & (fill_op == OP_WRITE_TAG)) begin
      tag_write_set = fill_set;
      tag_write_source = SOURCE_FILL;
    end else if (store_grant) begin
      tag_write_set = store_set;
      tag_write_source = SOURCE_STORE;
    end else begin
      tag_write_valid = 1'b0;
    end
  end

  // Write masks of one way
  assign store_bit_mask = {{8{store_mask[7]}}, {8{store_mask[6]}}, {8{store_mask[5]}}, {8{store_mask[4]}},
                           {8{store_mask[3]}}, {8{store_mask[2]}}, {8{store_mask[1]}}, {8{store_mask[0]}}};
  assign store_state_mask = store_way ? {24'hc00000, 24'h000000} : {24'h000000, 24'hc00000};
  assign snoop_state_mask = snoop_write_way ? {24'hc00000, 24'h000000} : {24'h000000, 24'hc00000};
  assign snoop_vtag_mask = snoop_write_invalidate ? (snoop_write_way ? {32'hc0000000, 32'h0} : {32'h0, 32'hc0000000})
                                                  : (snoop_write_way ? {32'h40000000, 32'h0} : {32'h0, 32'h40000000});
  assign fill_ptag_mask = fill_way ? {24'hffffff, 24'h000000} : {24'h000000, 24'hffffff};
  assign fill_vtag_mask = fill_way ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};

  // Virtual tag macros
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      vtag_enable[p] = 1'b0;
      vtag_write[p] = 1'b0;
      vtag_address[p] = load_set[p];
      vtag_write_data[p] = '0;
      vtag_write_mask[p] = '0;
      if (sweep_busy) begin
        vtag_enable[p] = 1'b1;
        vtag_write[p] = 1'b1;
        vtag_address[p] = sweep_set;
        vtag_write_mask[p] = '1;
      end else if (snoop_tag_write) begin
        vtag_enable[p] = 1'b1;
        vtag_write[p] = 1'b1;
        vtag_address[p] = snoop_write_set;
        vtag_write_mask[p] = snoop_vtag_mask;
      end else if (fill_grant & fill_uses_vtag) begin
        vtag_enable[p] = 1'b1;
        vtag_write[p] = 1'b1;
        vtag_address[p] = fill_set;
        vtag_write_data[p] = {fill_vtag, fill_vtag};
        vtag_write_mask[p] = fill_vtag_mask;
      end else if (lookup_slot[p]) begin
        vtag_enable[p] = 1'b1;
        vtag_address[p] = lookup_set;
      end else if (load_grant[p]) begin
        vtag_enable[p] = 1'b1;
      end
    end
  end

  // Physical tag macro
  always_comb begin
    ptag_enable = 1'b1;
    ptag_write = 1'b0;
    ptag_address = snoop_read_set;
    ptag_write_data = '0;
    ptag_write_mask = '0;
    if (sweep_busy) begin
      ptag_write = 1'b1;
      ptag_address = sweep_set;
      ptag_write_mask = '1;
    end else if (snoop_tag_read) begin
      ptag_address = snoop_read_set;
    end else if (snoop_tag_write) begin
      ptag_write = 1'b1;
      ptag_address = snoop_write_set;
      ptag_write_data = snoop_write_invalidate ? 48'd0 : {STATE_S, 22'd0, STATE_S, 22'd0};
      ptag_write_mask = snoop_state_mask;
    end else if (fill_grant & fill_uses_ptag) begin
      ptag_write = (fill_op == OP_WRITE_TAG);
      ptag_address = fill_set;
      ptag_write_data = {fill_ptag, fill_ptag};
      ptag_write_mask = fill_ptag_mask;
    end else if (store_grant) begin
      ptag_write = 1'b1;
      ptag_address = store_set;
      ptag_write_data = {STATE_M, 22'd0, STATE_M, 22'd0};
      ptag_write_mask = store_state_mask;
    end else begin
      ptag_enable = 1'b0;
    end
  end

  // Data macros, index {way, parity}
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      data_enable[d] = 1'b0;
      data_write[d] = 1'b0;
      data_address[d] = {load_set[0], load_pair[0]};
      data_write_data[d] = '0;
      data_write_mask[d] = '0;
      if (snoop_uses_data[d]) begin
        data_enable[d] = 1'b1;
        data_address[d] = {snoop_data_set, snoop_data_pair};
      end else if (fill_grant & fill_uses_data[d]) begin
        data_enable[d] = 1'b1;
        data_write[d] = (fill_op == OP_WRITE_DATA);
        data_address[d] = {fill_set, fill_pair};
        data_write_data[d] = fill_data[64 * (d % 2) +: 64];
        data_write_mask[d] = '1;
      end else if (store_grant & store_uses_data[d]) begin
        data_enable[d] = 1'b1;
        data_write[d] = 1'b1;
        data_address[d] = {store_set, store_pair};
        data_write_data[d] = store_data;
        data_write_mask[d] = store_bit_mask;
      end else if (load_grant[0] & (int'(load_parity[0]) == d % 2)) begin
        data_enable[d] = 1'b1;
      end else if (load_grant[1] & (int'(load_parity[1]) == d % 2)) begin
        data_enable[d] = 1'b1;
        data_address[d] = {load_set[1], load_pair[1]};
      end
    end
  end

  // Track which reader owns each read bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = 1'b1;
      read_source[b] = 2'd2;
      read_way[b] = 1'b0;
      if (snoop_uses_data[b] | snoop_uses_data[b + 2]) begin
        read_way[b] = snoop_data_way;
      end else if (fill_grant & (fill_op == OP_READ_DATA)) begin
        read_way[b] = fill_way;
      end else if (load_grant[0] & (int'(load_parity[0]) == b)) begin
        read_source[b] = 2'd0;
      end else if (load_grant[1] & (int'(load_parity[1]) == b)) begin
        read_source[b] = 2'd1;
      end else begin
        bank_read[b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_capture <= '0;
      capture_source <= '0;
      capture_way <= '0;
      bank_source <= '0;
      bank_other_way <= '0;
    end else begin
      bank_capture <= bank_read;
      capture_source <= read_source;
      capture_way <= read_way;
      bank_source <= capture_source;
      bank_other_way <= capture_way;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      case (bank_source[b])
        2'd0: bank_way[b] = hit_way[0];
        2'd1: bank_way[b] = hit_way[1];
        default: bank_way[b] = bank_other_way[b];
      endcase
    end
  end

  // One LRU bit per set names the way to replace next
  // The bits are kept in groups of 16 sets, and each group is clocked only in a cycle that
  // writes one of its sets.
  assign lru_fill = fill_grant & (fill_op == OP_WRITE_TAG) & fill_vtag[31];

  for (genvar g = 0; g < 16; g++) begin : g_lru
    logic        update;
    logic        gated_clk;
    logic [15:0] bits;

    assign update = (lru_fill & (fill_set[7:4] == 4'(g)))
                  | (touch_valid[0] & (touch_set[0][7:4] == 4'(g)))
                  | (touch_valid[1] & (touch_set[1][7:4] == 4'(g)));

    l1d_clock_gate u_gate (
      .clk(clk),
      .enable(update),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        for (int s = 0; s < 16; s++) begin
          if (lru_fill & (fill_set == 8'(16 * g + s))) begin
            bits[s] <= !fill_way;
          end else if (touch_valid[0] & (touch_set[0] == 8'(16 * g + s))) begin
            bits[s] <= !touch_way[0];
          end else if (touch_valid[1] & (touch_set[1] == 8'(16 * g + s))) begin
            bits[s] <= !touch_way[1];
          end
        end
      end
    end

    assign lru[16 * g +: 16] = bits;
  end

  assign victim_lru = lru[victim_set];

endmodule
