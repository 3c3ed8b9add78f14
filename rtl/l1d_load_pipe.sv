// Load pipe

module l1d_load_pipe #(
  parameter int NUM_FILL = 4,
  parameter bit PIPE = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      sweep_busy,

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
  input  logic [7:0]                store_head,
  input  logic [11:3]               head_offset,
  input  logic [NUM_FILL-1:0]       store_lines,
  output logic                      head_blocked,
  output logic                      head_merge_blocked,
  output logic                      store_waited,

  output logic                      miss_request,
  output logic [31:3]               miss_vaddr,
  output logic [7:0]                miss_asid,
  input  logic                      miss_grant,
  input  logic                      miss_refused,
  input  logic [2:0]                miss_entry,
  input  logic [NUM_FILL-1:0]       fill_ready,
  input  logic [NUM_FILL-1:0]       fill_error,
  output logic [NUM_FILL-1:0]       fill_waiting,
  output logic                      answer_valid,
  output logic [2:0]                answer_entry,
  output logic [1:0]                answer_dword,
  input  logic [63:0]               answer_data
);


  localparam int SLOTS = 4;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_SLOT = 2'd2;
  localparam logic [1:0] OP_LOOKUP = 2'd3;

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_REQUEST = 3'd1;
  localparam logic [2:0] SLOT_WAIT = 3'd2;
  localparam logic [2:0] SLOT_READY = 3'd3;
  localparam logic [2:0] SLOT_RELOOK = 3'd4;
  localparam logic [2:0] SLOT_ANSWER = 3'd5;
  localparam logic [2:0] SLOT_PIPE = 3'd6;

  // Skid, two entries, head first
  logic        head_valid;
  logic [31:3] head_vaddr;
  logic [7:0]  head_asid;
  logic [3:0]  head_tag;
  logic [7:0]  head_older;
  logic        second_valid;
  logic [31:3] second_vaddr;
  logic [7:0]  second_asid;
  logic [3:0]  second_tag;
  logic [7:0]  second_older;
  logic        push;
  logic        pop;
  logic        second_load;
  logic        second_gated_clk;
  logic [1:0]  skid_count;
  logic [7:0]  accept_older;

  // Miss slots
  logic [SLOTS-1:0][2:0]  slot_state;
  logic [SLOTS-1:0][2:0]  slot_state_next;
  logic [SLOTS-1:0][2:0]  slot_entry;
  logic [SLOTS-1:0][31:3] slot_vaddr;
  logic [SLOTS-1:0][7:0]  slot_asid;
  logic [SLOTS-1:0][3:0]  slot_tag;
  logic [SLOTS-1:0][7:0]  slot_older;
  logic [SLOTS-1:0]       slot_take;
  logic                   older_load;
  logic                   older_gated_clk;
  logic        request_found;
  logic [1:0]  request_index;
  logic [1:0]  request_turn;
  logic [1:0]  asked_index;
  logic        park_found;
  logic [1:0]  park_index;
  logic [2:0]  free_next;
  logic        reserve_ok;
  logic [2:0]  answer_wait;
  logic        answer_forced;
  logic        answer_turn;

  // Slot candidate for the next C1, chosen a cycle ahead
  logic        next_found;
  logic        next_is_answer;
  logic [1:0]  next_index;
  logic [1:0]  slot_turn;
  logic        candidate_valid;
  logic        candidate_answer;
  logic [1:0]  candidate_index;
  logic [31:3] candidate_vaddr;
  logic [7:0]  candidate_asid;
  logic [3:0]  candidate_tag;
  logic [7:0]  candidate_older;
  logic [2:0]  candidate_entry;
  logic        candidate_gated_clk;

  // C1 selection
  logic        use_slot;
  logic        use_head;
  logic        advance_slot;
  logic        advance_load;

  // C2 register
  logic [1:0]  c2_op;
  logic        c2_answer;
  logic [1:0]  c2_slot;
  logic [31:3] c2_vaddr;
  logic [7:0]  c2_asid;
  logic [3:0]  c2_tag;
  logic [7:0]  c2_older;
  logic [1:0]  way_match;
  logic        c2_lookup;

  // C3 register
  logic [1:0]  c3_op;
  logic        c3_answer;
  logic [1:0]  c3_slot;
  logic [31:3] c3_vaddr;
  logic [7:0]  c3_asid;
  logic [3:0]  c3_tag;
  logic [7:0]  c3_older;
  logic [2:0]  c3_entry;
  logic        c3_hit;
  logic        c3_way;
  logic        c3_writable;
  logic        c3_wait;
  logic [63:0] c3_forward_data;
  logic [7:0]  c3_forward_mask;
  logic        c3_gated_clk;
  logic        c3_capture;

  // Response
  logic        respond;
  logic        park;
  logic        c3_from_slot;
  logic [63:0] base_data;
  logic [63:0] merged_data;
  logic        answer_error;
  logic        response_gated_clk;

  // Head store age
  logic [SLOTS-1:0] slot_parked;
  logic [SLOTS-1:0] slot_live;

  // Entry flags widened to the index range
  logic [7:0]  entry_ready;
  logic [7:0]  entry_error;
  logic [7:0]  entry_waiting;
  logic [7:0]  entry_store_line;

  assign entry_ready = 8'(fill_ready);
  assign entry_store_line = 8'(store_lines);
  assign entry_error = 8'(fill_error);

  // Take a store entry as older when it stays or arrives at this edge
  assign accept_older = (store_valid & ~store_drain) | store_allocate;

  // Keep a slot for every load that may still miss: the one leaving C2, the one entering C2 and the
  // next candidate. The flag is registered so that the grant path starts from flip-flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_ok <= 1'b0;
    end else begin
      reserve_ok <= free_next > ({2'b00, c2_op == OP_LOAD} + {2'b00, advance_load});
    end
  end

  // Choose the C1 operation: a waiting relook first, an answer when the skid is idle or it has waited long enough
  assign answer_forced = answer_wait >= 3'd4;
  assign use_slot = candidate_valid & (!candidate_answer | (answer_turn & (!(head_valid & reserve_ok) | answer_forced)));
  assign use_head = !use_slot & head_valid;

  assign forward_vaddr = use_slot ? candidate_vaddr : head_vaddr;
  assign forward_asid = use_slot ? candidate_asid : head_asid;
  assign forward_older = use_slot ? candidate_older : head_older;

  assign slot_claimed = use_slot & candidate_answer;
  assign load_request = (use_slot & !candidate_answer) | (use_head & reserve_ok);
  assign load_set = forward_vaddr[12:5];
  assign load_pair = forward_vaddr[4];
  assign load_parity = forward_vaddr[3];

  assign advance_slot = !lookup_slot & (slot_claimed | (use_slot & load_grant));
  assign advance_load = !lookup_slot & use_head & load_grant;

  // The pipes take answers in alternate cycles, so that the fill buffer needs one answer port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_turn <= PIPE;
    end else begin
      answer_turn <= !answer_turn;
    end
  end

  // Count the cycles that a ready answer waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_wait <= '0;
    end else if (!(candidate_valid & candidate_answer) | advance_slot) begin
      answer_wait <= '0;
    end else if (!answer_forced) begin
      answer_wait <= answer_wait + 3'd1;
    end
  end

  // Skid
  assign push = req_valid & req_ready;
  assign pop = advance_load;
  assign skid_count = {1'b0, head_valid} + {1'b0, second_valid} + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      head_valid <= 1'b0;
      head_vaddr <= '0;
      head_asid <= '0;
      head_tag <= '0;
      head_older <= '0;
      second_valid <= 1'b0;
      second_older <= '0;
    end else begin
      req_ready <= !sweep_busy & (skid_count < 2'd2);
      head_older <= head_older & ~store_drain;
      second_older <= second_older & ~store_drain;
      if (pop) begin
        head_valid <= second_valid | push;
        if (second_valid) begin
          head_vaddr <= second_vaddr;
          head_asid <= second_asid;
          head_tag <= second_tag;
          head_older <= second_older & ~store_drain;
          second_valid <= push;
          if (push) begin
            second_older <= accept_older;
          end
        end else if (push) begin
          head_vaddr <= req_vaddr[31:3];
          head_asid <= req_asid;
          head_tag <= req_tag;
          head_older <= accept_older;
        end
      end else if (push) begin
        if (!head_valid) begin
          head_valid <= 1'b1;
          head_vaddr <= req_vaddr[31:3];
          head_asid <= req_asid;
          head_tag <= req_tag;
          head_older <= accept_older;
        end else begin
          second_valid <= 1'b1;
          second_older <= accept_older;
        end
      end
    end
  end

  // Second skid entry, clocked only when a load enters it
  assign second_load = push & (pop ? second_valid : head_valid);

  l1d_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .scan_en(scan_en),
    .gated_clk(second_gated_clk)
  );

  always_ff @(posedge second_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_vaddr <= '0;
      second_asid <= '0;
      second_tag <= '0;
    end else begin
      second_vaddr <= req_vaddr[31:3];
      second_asid <= req_asid;
      second_tag <= req_tag;
    end
  end

  // C1 to C2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_op <= OP_NONE;
      c2_answer <= 1'b0;
      c2_slot <= '0;
      c2_vaddr <= '0;
      c2_asid <= '0;
      c2_tag <= '0;
      c2_older <= '0;
      answer_entry <= '0;
      answer_dword <= '0;
    end else begin
      c2_answer <= use_slot & candidate_answer;
      c2_slot <= candidate_index;
      c2_tag <= use_slot ? candidate_tag : head_tag;
      c2_older <= forward_older & ~store_drain;
      c2_vaddr <= forward_vaddr;
      c2_asid <= forward_asid;
      answer_entry <= candidate_entry;
      answer_dword <= candidate_vaddr[4:3];
      if (lookup_slot) begin
        c2_op <= OP_LOOKUP;
        c2_vaddr <= {lookup_vaddr, 2'b00};
        c2_asid <= lookup_asid;
      end else if (advance_slot) begin
        c2_op <= OP_SLOT;
      end else if (advance_load) begin
        c2_op <= OP_LOAD;
      end else begin
        c2_op <= OP_NONE;
      end
    end
  end

  // Compare both ways of the tag copy
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_match[w] = vtag_data[32 * w + 31] & (vtag_data[32 * w + 22 +: 8] == c2_asid) & (vtag_data[32 * w + 3 +: 19] == c2_vaddr[31:13]);
    end
  end

  assign answer_valid = (c2_op == OP_SLOT) & c2_answer;
  assign c2_lookup = (c2_op == OP_LOAD) | ((c2_op == OP_SLOT) & !c2_answer) | (c2_op == OP_LOOKUP);
  assign c3_capture = (c2_op == OP_LOAD) | (c2_op == OP_SLOT);

  l1d_clock_gate u_c3_gate (
    .clk(clk),
    .enable(c3_capture),
    .scan_en(scan_en),
    .gated_clk(c3_gated_clk)
  );

  // C2 to C3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_op <= OP_NONE;
      c3_answer <= 1'b0;
      c3_slot <= '0;
      c3_entry <= '0;
      c3_hit <= 1'b0;
      c3_way <= 1'b0;
      c3_writable <= 1'b0;
      c3_wait <= 1'b0;
      c3_vaddr <= '0;
      c3_asid <= '0;
      c3_tag <= '0;
      c3_older <= '0;
      store_waited <= 1'b0;
    end else begin
      c3_op <= c2_op;
      c3_answer <= c2_answer;
      c3_slot <= c2_slot;
      c3_entry <= answer_entry;
      c3_hit <= c2_lookup & (way_match[0] | way_match[1]);
      c3_way <= way_match[1];
      c3_writable <= way_match[1] ? vtag_data[62] : vtag_data[30];
      c3_wait <= forward_match & (c2_op != OP_LOOKUP);
      c3_vaddr <= c2_vaddr;
      c3_asid <= c2_asid;
      c3_tag <= c2_tag;
      c3_older <= c2_older & ~store_drain;
      store_waited <= forward_match & (c2_op != OP_LOOKUP) & (c2_op != OP_NONE);
    end
  end

  always_ff @(posedge c3_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_forward_data <= '0;
      c3_forward_mask <= '0;
    end else begin
      c3_forward_data <= forward_data;
      c3_forward_mask <= forward_mask;
    end
  end

  assign hit_way = c3_way;
  assign c3_from_slot = c3_op == OP_SLOT;
  assign touch_valid = ((c3_op == OP_LOAD) | (c3_from_slot & !c3_answer)) & c3_hit & !c3_wait;
  assign touch_set = c3_vaddr[12:5];
  assign touch_way = c3_way;

  // Store head lookup result
  assign lookup_done = c3_op == OP_LOOKUP;
  assign lookup_hit = c3_hit;
  assign lookup_way = c3_way;
  assign lookup_writable = c3_writable;

  // Merge the forwarded bytes over the cache or fill data
  assign base_data = c3_answer ? answer_data : bank_data[c3_vaddr[3]];
  assign answer_error = c3_answer & entry_error[c3_entry];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merged_data[8 * b +: 8] = c3_forward_mask[b] ? c3_forward_data[8 * b +: 8] : base_data[8 * b +: 8];
    end
  end

  // Answer hits and fills; a miss goes to a fill even when buffered stores cover every byte, so that
  // a translation fault or bus error still reaches the load. A load that must wait for a buffered
  // store goes back to its miss slot and looks up again. An answer that must wait also leaves its
  // fill entry, because that fill may be what the store is waiting for.
  assign respond = !c3_wait & (((c3_op == OP_LOAD) & c3_hit) | (c3_from_slot & (c3_answer | c3_hit)));
  assign park = ((c3_op == OP_LOAD) | (c3_from_slot & !c3_answer)) & (c3_wait | !c3_hit);

  l1d_clock_gate u_response_gate (
    .clk(clk),
    .enable(respond),
    .scan_en(scan_en),
    .gated_clk(response_gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= respond;
    end
  end

  always_ff @(posedge response_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_tag <= '0;
      rsp_data <= '0;
      rsp_err <= 1'b0;
    end else begin
      rsp_tag <= c3_tag;
      rsp_data <= answer_error ? 64'd0 : merged_data;
      rsp_err <= answer_error;
    end
  end

  // Find the next request in turn, so that a miss cannot be passed for ever by younger ones, and a
  // free slot
  always_comb begin
    request_found = 1'b0;
    request_index = '0;
    park_found = 1'b0;
    park_index = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      logic [1:0] s;
      s = request_turn + 2'(k);
      if (slot_state[s] == SLOT_REQUEST) begin
        request_found = 1'b1;
        request_index = s;
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_state[s] == SLOT_FREE) begin
        park_found = 1'b1;
        park_index = 2'(s);
      end
    end
  end

  // The fill buffer answers at the next edge, so remember which slot asked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_turn <= '0;
      asked_index <= '0;
    end else begin
      asked_index <= request_index;
      if (miss_grant | miss_refused) begin
        request_turn <= asked_index + 2'd1;
      end
    end
  end

  assign miss_request = request_found;
  assign miss_vaddr = slot_vaddr[request_index];
  assign miss_asid = slot_asid[request_index];

  // Next state of each miss slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_state_next[s] = slot_state[s];
      case (slot_state[s])
        SLOT_FREE: begin
          if ((c3_op == OP_LOAD) & park & park_found & (park_index == 2'(s))) begin
            slot_state_next[s] = c3_wait ? SLOT_RELOOK : SLOT_REQUEST;
          end
        end
        SLOT_REQUEST: begin
          if ((asked_index == 2'(s)) & miss_grant) begin
            slot_state_next[s] = SLOT_WAIT;
          end else if ((asked_index == 2'(s)) & miss_refused) begin
            slot_state_next[s] = SLOT_RELOOK;
          end
        end
        SLOT_WAIT: begin
          if (entry_ready[slot_entry[s]] | entry_error[slot_entry[s]]) begin
            slot_state_next[s] = SLOT_READY;
          end
        end
        SLOT_READY: begin
          if (advance_slot & candidate_answer & (candidate_index == 2'(s))) begin
            slot_state_next[s] = SLOT_ANSWER;
          end
        end
        SLOT_RELOOK: begin
          if (advance_slot & !candidate_answer & (candidate_index == 2'(s))) begin
            slot_state_next[s] = SLOT_PIPE;
          end
        end
        SLOT_ANSWER: begin
          if (c3_from_slot & (c3_slot == 2'(s))) begin
            slot_state_next[s] = c3_wait ? SLOT_RELOOK : SLOT_FREE;
          end
        end
        SLOT_PIPE: begin
          if (c3_from_slot & (c3_slot == 2'(s))) begin
            slot_state_next[s] = !park ? SLOT_FREE : (c3_wait ? SLOT_RELOOK : SLOT_REQUEST);
          end
        end
        default: begin
          slot_state_next[s] = SLOT_FREE;
        end
      endcase
    end
  end

  // Pick next cycle's slot candidate from the present states, in turn from the slot after the last one
  // taken, so that a load that keeps waiting for a store cannot starve the others
  always_comb begin
    next_found = 1'b0;
    next_is_answer = 1'b0;
    next_index = '0;
    free_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state_next[s] == SLOT_FREE) begin
        free_next = free_next + 3'd1;
      end
    end
    for (int k = SLOTS - 1; k >= 0; k--) begin
      logic [1:0] s;
      s = slot_turn + 2'(k);
      if ((slot_state[s] == SLOT_READY) | (slot_state[s] == SLOT_RELOOK)) begin
        next_found = 1'b1;
        next_is_answer = slot_state[s] == SLOT_READY;
        next_index = s;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_turn <= '0;
    end else if (advance_slot) begin
      slot_turn <= candidate_index + 2'd1;
    end
  end

  // Miss slot address, clocked only when the slot takes a load
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        gated_clk;
    logic [31:3] vaddr;
    logic [7:0]  asid;
    logic [3:0]  tag;

    assign slot_take[s] = (c3_op == OP_LOAD) & park & (slot_state[s] == SLOT_FREE) & (park_index == 2'(s));

    l1d_clock_gate u_gate (
      .clk(clk),
      .enable(slot_take[s]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        vaddr <= '0;
        asid <= '0;
        tag <= '0;
      end else begin
        vaddr <= c3_vaddr;
        asid <= c3_asid;
        tag <= c3_tag;
      end
    end

    assign slot_vaddr[s] = vaddr;
    assign slot_asid[s] = asid;
    assign slot_tag[s] = tag;
  end

  // Ages of the miss slots, clocked only when a store leaves or a slot takes a load
  assign older_load = (|store_drain) | (|slot_take);

  l1d_clock_gate u_older_gate (
    .clk(clk),
    .enable(older_load),
    .scan_en(scan_en),
    .gated_clk(older_gated_clk)
  );

  always_ff @(posedge older_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_older <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_older[s] <= slot_take[s] ? c3_older & ~store_drain : slot_older[s] & ~store_drain;
      end
    end
  end

  // Miss slot registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= '0;
      slot_entry <= '0;
    end else begin
      slot_state <= slot_state_next;
      for (int s = 0; s < SLOTS; s++) begin
        if ((slot_state[s] == SLOT_REQUEST) & (asked_index == 2'(s)) & miss_grant) begin
          slot_entry[s] <= miss_entry;
        end
      end
    end
  end

  // Candidate address, clocked only while a slot is ready for C1
  // Every use of these registers is behind candidate_valid, which follows next_found.
  l1d_clock_gate u_candidate_gate (
    .clk(clk),
    .enable(next_found),
    .scan_en(scan_en),
    .gated_clk(candidate_gated_clk)
  );

  always_ff @(posedge candidate_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_vaddr <= '0;
      candidate_asid <= '0;
      candidate_tag <= '0;
      candidate_entry <= '0;
    end else begin
      candidate_vaddr <= slot_vaddr[next_index];
      candidate_asid <= slot_asid[next_index];
      candidate_tag <= slot_tag[next_index];
      candidate_entry <= slot_entry[next_index];
    end
  end

  // Candidate registers; a candidate taken this cycle is dropped for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_answer <= 1'b0;
      candidate_index <= '0;
      candidate_older <= '0;
    end else begin
      candidate_valid <= next_found & !(advance_slot & (candidate_index == next_index));
      candidate_answer <= next_is_answer;
      candidate_index <= next_index;
      candidate_older <= slot_older[next_index] & ~store_drain;
    end
  end

  // Tell the fill buffer which entries still owe answers
  always_comb begin
    entry_waiting = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_parked[s] = (slot_state[s] == SLOT_WAIT) | (slot_state[s] == SLOT_READY) | (slot_state[s] == SLOT_ANSWER);
      slot_live[s] = slot_state[s] != SLOT_FREE;
      if (slot_parked[s]) begin
        entry_waiting[slot_entry[s]] = 1'b1;
      end
    end
  end

  assign fill_waiting = entry_waiting[NUM_FILL-1:0];

  // Find loads of this pipe that are older than the store head and could read its bytes. A load
  // with another page offset never can. For the merge, a load parked on a fill of another physical
  // line never can either, and it must not hold the merge, because that fill's data may wait behind a
  // snoop that waits for this store's install.
  always_comb begin
    head_blocked = 1'b0;
    head_merge_blocked = 1'b0;
    if (|store_head) begin
      if (head_valid & !(|(head_older & store_head)) & (head_vaddr[11:3] == head_offset)) begin
        head_blocked = 1'b1;
      end
      if (second_valid & !(|(second_older & store_head)) & (second_vaddr[11:3] == head_offset)) begin
        head_blocked = 1'b1;
      end
      if ((c2_op == OP_LOAD) & !(|(c2_older & store_head)) & (c2_vaddr[11:3] == head_offset)) begin
        head_blocked = 1'b1;
      end
      if ((c3_op == OP_LOAD) & !(|(c3_older & store_head)) & (c3_vaddr[11:3] == head_offset)) begin
        head_blocked = 1'b1;
      end
      head_merge_blocked = head_blocked;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_live[s] & !(|(slot_older[s] & store_head)) & (slot_vaddr[s][11:3] == head_offset)) begin
          head_blocked = 1'b1;
          if (!slot_parked[s] | entry_store_line[slot_entry[s]]) begin
            head_merge_blocked = 1'b1;
          end
        end
      end
    end
  end

endmodule
