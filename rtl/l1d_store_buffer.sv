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
  output logic [7:0]           store_head,
  input  logic [1:0]           head_blocked,
  input  logic [1:0]           head_merge_blocked,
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
  output logic                 fill_upgrade,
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


  localparam logic [2:0] HEAD_IDLE = 3'd0;
  localparam logic [2:0] HEAD_LOOKUP = 3'd1;
  localparam logic [2:0] HEAD_RESULT = 3'd2;
  localparam logic [2:0] HEAD_WRITE = 3'd3;
  localparam logic [2:0] HEAD_FILL = 3'd4;
  localparam logic [2:0] HEAD_MERGE = 3'd5;

  // Entries
  logic [7:0]        entry_valid;
  logic [7:0][31:3]  entry_vaddr;
  logic [7:0][7:0]   entry_asid;
  logic [7:0][63:0]  entry_data;
  logic [7:0][7:0]   entry_be;
  logic [7:0]        entry_gated_clk;
  logic [7:0]        entry_write;
  logic [2:0]        head;
  logic [2:0]        tail;
  logic [3:0]        count;
  logic              push;
  logic              retire;
  logic [3:0]        count_next;

  // Head
  logic [2:0]        head_state;
  logic              head_way;
  logic              head_upgrade;
  logic              stale;
  logic              head_set_written;
  logic [3:0]        lookup_wait;
  logic              load_waits;
  logic              blocked;
  logic [31:3]       head_vaddr;
  logic [7:0]        head_asid;
  logic [63:0]       head_data;
  logic [7:0]        head_be;
  logic              head_valid;
  logic              head_load;
  logic              head_from_port;
  logic [2:0]        head_next;
  logic              head_gated_clk;
  logic              blocked_seen;
  logic              merge_blocked_seen;

  // Forwarding
  logic [63:0]       offered_data;
  logic [7:0][7:0]   younger;
  logic              age_gated_clk;
  logic              held_valid;
  logic              forward_load;
  logic              forward_gated_clk;
  logic [1:0][7:0]   entry_match;
  logic [1:0][63:0]  forward_bytes;
  logic [1:0][7:0]   forward_bytes_mask;

  // Errors
  logic              store_error;
  logic              error_gated_clk;

  assign push = st_req_valid & st_req_ready;

  // Hold the store data at zero while no store is offered
  // The port may change its data while st_req_valid is low, and every entry register and the head
  // register see that bus on their data pins.
  assign offered_data = st_req_data & {64{st_req_valid}};
  assign count_next = count + {3'd0, push} - {3'd0, retire};

  // Write the store straight into the tail entry
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_write[i] = push & (tail == 3'(i));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    l1d_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .scan_en(scan_en),
      .gated_clk(entry_gated_clk[i])
    );

    logic [31:3] vaddr;
    logic [7:0]  asid;
    logic [63:0] data;
    logic [7:0]  be;

    always_ff @(posedge entry_gated_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        vaddr <= '0;
        asid <= '0;
        data <= '0;
        be <= '0;
      end else begin
        vaddr <= st_req_vaddr[31:3];
        asid <= st_req_asid;
        data <= offered_data;
        be <= st_req_be;
      end
    end

    assign entry_vaddr[i] = vaddr;
    assign entry_asid[i] = asid;
    assign entry_data[i] = data;
    assign entry_be[i] = be;
  end

  // Pointers, valid flags and port status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      st_req_ready <= 1'b0;
      st_idle <= 1'b1;
    end else begin
      entry_valid <= (entry_valid & ~store_drain) | entry_write;
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (retire) begin
        head <= head + 3'd1;
      end
      count <= count_next;
      st_req_ready <= !sweep_busy & (count_next < 4'd8);
      st_idle <= count_next == 4'd0;
    end
  end

  assign store_valid = entry_valid;
  assign store_allocate = entry_write;
  assign store_drain = retire ? (8'b1 << head) : 8'b0;
  assign store_head = head_valid ? (8'b1 << head) : 8'b0;

  // Row i of the age matrix marks the entries written after entry i
  // The matrix only changes when a store is pushed.
  l1d_clock_gate u_age_gate (
    .clk(clk),
    .enable(push),
    .scan_en(scan_en),
    .gated_clk(age_gated_clk)
  );

  always_ff @(posedge age_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      younger <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (entry_write[i]) begin
          younger[i] <= '0;
        end else begin
          younger[i] <= younger[i] | entry_write;
        end
      end
    end
  end

  // Youngest matching store per byte, for each pipe, as a one-hot select
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 8; i++) begin
        entry_match[p][i] = entry_valid[i] & forward_older[p][i] & (entry_vaddr[i] == forward_vaddr[p]) & (entry_asid[i] == forward_asid[p]);
      end
      for (int b = 0; b < 8; b++) begin
        logic [7:0] candidates;
        logic [7:0] youngest;
        for (int i = 0; i < 8; i++) begin
          candidates[i] = entry_match[p][i] & entry_be[i][b];
        end
        for (int i = 0; i < 8; i++) begin
          youngest[i] = candidates[i] & !(|(candidates & younger[i]));
        end
        forward_bytes[p][8 * b +: 8] = '0;
        for (int i = 0; i < 8; i++) begin
          forward_bytes[p][8 * b +: 8] = forward_bytes[p][8 * b +: 8] | ({8{youngest[i]}} & entry_data[i][8 * b +: 8]);
        end
        forward_bytes_mask[p][b] = |candidates;
      end
    end
  end

  // Clock the forwarding registers while the buffer holds a store and for one cycle after
  // An empty buffer forwards nothing, so by then both registers hold zero.
  assign forward_load = (|entry_valid) | held_valid;

  l1d_clock_gate u_forward_gate (
    .clk(clk),
    .enable(forward_load),
    .scan_en(scan_en),
    .gated_clk(forward_gated_clk)
  );

  always_ff @(posedge forward_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_data <= '0;
      forward_mask <= '0;
    end else begin
      forward_data <= forward_bytes;
      forward_mask[0] <= fwd_en ? forward_bytes_mask[0] : 8'd0;
      forward_mask[1] <= fwd_en ? forward_bytes_mask[1] : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      forward_match <= '0;
    end else begin
      held_valid <= |entry_valid;
      forward_match[0] <= !fwd_en & (|forward_bytes_mask[0]);
      forward_match[1] <= !fwd_en & (|forward_bytes_mask[1]);
    end
  end

  // Keep a copy of the head entry in its own register, so that the lookup and the write start from
  // flip-flops and not from an eight-way multiplexer
  assign head_next = head + 3'd1;
  assign head_from_port = push & ((count == 4'd0) | (retire & (count == 4'd1)));
  assign head_load = head_from_port | (retire & (count > 4'd1));

  l1d_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_gated_clk)
  );

  always_ff @(posedge head_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_vaddr <= '0;
      head_asid <= '0;
      head_data <= '0;
      head_be <= '0;
    end else if (head_from_port) begin
      head_vaddr <= st_req_vaddr[31:3];
      head_asid <= st_req_asid;
      head_data <= offered_data;
      head_be <= st_req_be;
    end else begin
      head_vaddr <= entry_vaddr[head_next];
      head_asid <= entry_asid[head_next];
      head_data <= entry_data[head_next];
      head_be <= entry_be[head_next];
    end
  end

  assign head_valid = count != 4'd0;
  assign lookup_set = head_vaddr[12:5];
  assign lookup_vaddr = head_vaddr[31:5];
  assign lookup_asid = head_asid;
  assign head_dword = head_vaddr[4:3];
  assign store_set = head_vaddr[12:5];
  assign store_way = head_way;
  assign store_parity = head_vaddr[3];
  assign store_pair = head_vaddr[4];
  assign store_data = head_data;
  assign store_mask = head_be;

  // Loads older than the head keep it from writing. For one head the flag only falls, and a new head
  // needs several cycles before it can write, so the registered flag is safe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked_seen <= 1'b1;
      merge_blocked_seen <= 1'b1;
    end else begin
      blocked_seen <= |head_blocked;
      merge_blocked_seen <= |head_merge_blocked;
    end
  end

  assign blocked = blocked_seen;
  assign head_clear = !merge_blocked_seen;
  assign head_set_written = tag_write_valid & (tag_write_set == head_vaddr[12:5]);

  assign lookup_request = head_state == HEAD_LOOKUP;
  assign lookup_force = (count >= 4'd6) | (lookup_wait >= 4'd8) | load_waits;
  assign store_request = (head_state == HEAD_WRITE) & !stale & !blocked;
  assign fill_request = (head_state == HEAD_FILL) & !stale;
  assign fill_upgrade = head_upgrade;

  always_comb begin
    retire = 1'b0;
    case (head_state)
      HEAD_IDLE: retire = head_valid & (head_be == 8'd0);
      HEAD_WRITE: retire = store_grant;
      HEAD_MERGE: retire = store_done & (store_done_code != 2'd3);
      default: retire = 1'b0;
    endcase
  end

  // Head sequence: lookup, then write or unique fill. A tag write to the head's set after its lookup
  // (such as the install of the previous store's line) sends it back to look up again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_state <= HEAD_IDLE;
      head_way <= 1'b0;
      head_upgrade <= 1'b0;
      stale <= 1'b0;
      lookup_wait <= '0;
      load_waits <= 1'b0;
    end else begin
      load_waits <= |store_waited;
      stale <= stale | head_set_written;
      case (head_state)
        HEAD_IDLE: begin
          lookup_wait <= '0;
          if (head_valid & (head_be != 8'd0) & !sweep_busy) begin
            head_state <= HEAD_LOOKUP;
          end
        end
        HEAD_LOOKUP: begin
          if (|lookup_slot) begin
            head_state <= HEAD_RESULT;
            stale <= 1'b0;
            lookup_wait <= '0;
          end else if (lookup_wait != 4'd15) begin
            lookup_wait <= lookup_wait + 4'd1;
          end
        end
        HEAD_RESULT: begin
          if (|lookup_done) begin
            head_way <= lookup_done[1] ? lookup_way[1] : lookup_way[0];
            head_upgrade <= |(lookup_done & lookup_hit);
            if (stale) begin
              head_state <= HEAD_LOOKUP;
            end else if (|(lookup_done & lookup_hit & lookup_writable)) begin
              head_state <= HEAD_WRITE;
            end else begin
              head_state <= HEAD_FILL;
            end
          end
        end
        HEAD_WRITE: begin
          if (store_grant) begin
            head_state <= HEAD_IDLE;
          end else if (stale) begin
            head_state <= HEAD_LOOKUP;
          end
        end
        HEAD_FILL: begin
          if (fill_grant) begin
            head_state <= HEAD_MERGE;
          end else if (fill_refused | stale) begin
            head_state <= HEAD_LOOKUP;
          end
        end
        HEAD_MERGE: begin
          if (store_done & (store_done_code == 2'd3)) begin
            head_state <= HEAD_LOOKUP;
          end else if (store_done) begin
            head_state <= HEAD_IDLE;
          end
        end
        default: begin
          head_state <= HEAD_IDLE;
        end
      endcase
    end
  end

  // Report dropped stores first and write-back errors when the port is free
  assign store_error = store_done & ((store_done_code == 2'd1) | (store_done_code == 2'd2));
  assign wb_error_taken = wb_error_valid & !store_error;

  l1d_clock_gate u_error_gate (
    .clk(clk),
    .enable(store_error | wb_error_valid),
    .scan_en(scan_en),
    .gated_clk(error_gated_clk)
  );

  always_ff @(posedge error_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_err_code <= '0;
      st_err_addr <= '0;
    end else if (store_error) begin
      st_err_code <= store_done_code;
      st_err_addr <= {head_vaddr, 3'b000};
    end else begin
      st_err_code <= 2'd3;
      st_err_addr <= wb_error_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_err_valid <= 1'b0;
    end else begin
      st_err_valid <= store_error | wb_error_valid;
    end
  end

endmodule
