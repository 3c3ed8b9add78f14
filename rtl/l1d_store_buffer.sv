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
  input  logic [1:0]           head_unparked,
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
  logic              stale;
  logic              head_set_written;
  logic [3:0]        lookup_wait;
  logic              load_waits;
  logic              blocked;
  logic [31:3]       head_vaddr;

  // Forwarding
  logic [7:0]        below_tail;
  logic [1:0][7:0]   entry_match;
  logic [1:0][63:0]  forward_bytes;
  logic [1:0][7:0]   forward_bytes_mask;

  // Errors
  logic              store_error;

  assign push = st_req_valid & st_req_ready;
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
        data <= st_req_data;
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
  assign store_head = entry_valid[head] ? (8'b1 << head) : 8'b0;

  // Youngest matching store per byte, for each pipe
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      below_tail[i] = 3'(i) < tail;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 8; i++) begin
        entry_match[p][i] = entry_valid[i] & forward_older[p][i] & (entry_vaddr[i] == forward_vaddr[p]) & (entry_asid[i] == forward_asid[p]);
      end
      for (int b = 0; b < 8; b++) begin
        logic [7:0] candidates;
        logic [7:0] younger;
        logic [2:0] pick;
        for (int i = 0; i < 8; i++) begin
          candidates[i] = entry_match[p][i] & entry_be[i][b];
        end
        younger = candidates & below_tail;
        pick = '0;
        for (int i = 0; i < 8; i++) begin
          if (|younger ? younger[i] : candidates[i]) begin
            pick = 3'(i);
          end
        end
        forward_bytes[p][8 * b +: 8] = entry_data[pick][8 * b +: 8];
        forward_bytes_mask[p][b] = |candidates;
      end
      forward_match[p] = |forward_bytes_mask[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_data <= '0;
      forward_mask <= '0;
    end else begin
      forward_data <= forward_bytes;
      forward_mask[0] <= fwd_en ? forward_bytes_mask[0] : 8'd0;
      forward_mask[1] <= fwd_en ? forward_bytes_mask[1] : 8'd0;
    end
  end

  // Head fields
  assign head_vaddr = entry_vaddr[head];
  assign lookup_set = head_vaddr[12:5];
  assign lookup_vaddr = head_vaddr[31:5];
  assign lookup_asid = entry_asid[head];
  assign head_dword = head_vaddr[4:3];
  assign store_set = head_vaddr[12:5];
  assign store_way = head_way;
  assign store_parity = head_vaddr[3];
  assign store_pair = head_vaddr[4];
  assign store_data = entry_data[head];
  assign store_mask = entry_be[head];

  // Loads older than the head keep it from writing
  assign blocked = |head_blocked;
  assign head_clear = !(|head_unparked);
  assign head_set_written = tag_write_valid & (tag_write_set == head_vaddr[12:5]);

  assign lookup_request = head_state == HEAD_LOOKUP;
  assign lookup_force = (count >= 4'd6) | (lookup_wait >= 4'd8) | load_waits;
  assign store_request = (head_state == HEAD_WRITE) & !stale & !blocked;
  assign fill_request = head_state == HEAD_FILL;

  always_comb begin
    retire = 1'b0;
    case (head_state)
      HEAD_IDLE: retire = entry_valid[head] & (entry_be[head] == 8'd0);
      HEAD_WRITE: retire = store_grant;
      HEAD_MERGE: retire = store_done;
      default: retire = 1'b0;
    endcase
  end

  // Head sequence: lookup, then write or unique fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_state <= HEAD_IDLE;
      head_way <= 1'b0;
      stale <= 1'b0;
      lookup_wait <= '0;
      load_waits <= 1'b0;
    end else begin
      load_waits <= |store_waited;
      stale <= stale | head_set_written;
      case (head_state)
        HEAD_IDLE: begin
          lookup_wait <= '0;
          if (entry_valid[head] & (entry_be[head] != 8'd0) & !sweep_busy) begin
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
          end else if (fill_refused) begin
            head_state <= HEAD_LOOKUP;
          end
        end
        HEAD_MERGE: begin
          if (store_done) begin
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
  assign store_error = store_done & (store_done_code != 2'd0);
  assign wb_error_taken = wb_error_valid & !store_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_err_valid <= 1'b0;
      st_err_code <= '0;
      st_err_addr <= '0;
    end else begin
      st_err_valid <= store_error | wb_error_valid;
      if (store_error) begin
        st_err_code <= store_done_code;
        st_err_addr <= {head_vaddr, 3'b000};
      end else if (wb_error_valid) begin
        st_err_code <= 2'd3;
        st_err_addr <= wb_error_addr;
      end
    end
  end

endmodule
