// Write-back buffer

module l1d_writeback_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sweep_busy,

  output logic                 free_valid,
  output logic                 free_entry,
  input  logic                 reserve,
  input  logic [31:5]          reserve_line,
  input  logic                 write,
  input  logic                 write_pair,
  input  logic [127:0]         write_data,
  input  logic                 commit,
  input  logic                 release_entry,
  input  logic                 entry_select,

  output logic [1:0]           entry_valid,
  output logic [1:0][31:5]     entry_line,
  output logic [1:0]           entry_aw_pending,
  output logic [1:0]           entry_aw_done,

  input  logic                 snoop_active,
  input  logic [31:5]          snoop_line,
  input  logic                 snoop_cancel,
  input  logic                 snoop_entry,
  input  logic                 snoop_read,
  input  logic [1:0]           snoop_dword,
  output logic [63:0]          snoop_data,

  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [2:0]           axi_awid,
  output logic [31:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic [1:0]           axi_awburst,
  output logic [3:0]           axi_awcache,
  output logic [2:0]           axi_awprot,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [63:0]          axi_wdata,
  output logic [7:0]           axi_wstrb,
  output logic                 axi_wlast,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  input  logic [2:0]           axi_bid,
  input  logic [1:0]           axi_bresp,

  output logic                 error_valid,
  output logic [31:0]          error_addr,
  input  logic                 error_taken
);


  localparam logic [2:0] WB_FREE = 3'd0;
  localparam logic [2:0] WB_RESERVED = 3'd1;
  localparam logic [2:0] WB_VALID = 3'd2;
  localparam logic [2:0] WB_ADDRESS = 3'd3;
  localparam logic [2:0] WB_WRITE = 3'd4;
  localparam logic [2:0] WB_RESPONSE = 3'd5;
  localparam logic [2:0] WB_DONE = 3'd6;

  logic [1:0][2:0]      state;
  logic [1:0][31:5]     line;
  logic [1:0]           after;
  logic [1:0]           frozen;
  logic [1:0]           eligible;
  logic [1:0][3:0][63:0] data;
  logic [1:0]           error_pending;
  logic [1:0]           error_kept;
  logic                 error_older;
  logic                 error_entry;
  logic [1:0][31:5]     error_line;
  logic                 burst_busy;
  logic                 issue;
  logic                 issue_entry;
  logic                 w_active;
  logic                 w_entry;
  logic [2:0]           w_count;
  logic                 w_load;
  logic                 w_last_done;
  logic                 response;
  logic                 response_entry;
  logic                 snoop_gated_clk;
  logic                 w_gated_clk;
  logic                 address_gated_clk;

  // Entry status
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      frozen[e] = snoop_active & (line[e] == snoop_line);
      entry_valid[e] = (state[e] >= WB_VALID) & (state[e] <= WB_RESPONSE);
      entry_aw_pending[e] = state[e] == WB_ADDRESS;
      entry_aw_done[e] = (state[e] == WB_WRITE) | (state[e] == WB_RESPONSE);
    end
  end

  assign entry_line = line;
  assign free_valid = (state[0] == WB_FREE) | (state[1] == WB_FREE);
  assign free_entry = state[0] != WB_FREE;

  // Issue addresses in commit order, one burst at a time
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      eligible[e] = (state[e] == WB_VALID) & !frozen[e] & !((state[1 - e] == WB_VALID) & after[e]);
    end
  end

  assign burst_busy = axi_awvalid | w_active;
  assign issue = !burst_busy & (|eligible);
  assign issue_entry = !eligible[0];

  // Data, written a dword pair at a time
  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar p = 0; p < 2; p++) begin : g_pair
      logic         gated_clk;
      logic [127:0] pair;

      l1d_clock_gate u_gate (
        .clk(clk),
        .enable(write & (entry_select == 1'(e)) & (write_pair == 1'(p))),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          pair <= '0;
        end else begin
          pair <= write_data;
        end
      end

      assign data[e][2 * p] = pair[63:0];
      assign data[e][2 * p + 1] = pair[127:64];
    end
  end

  // Snoop reads
  l1d_clock_gate u_snoop_gate (
    .clk(clk),
    .enable(snoop_read),
    .scan_en(scan_en),
    .gated_clk(snoop_gated_clk)
  );

  always_ff @(posedge snoop_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_data <= '0;
    end else begin
      snoop_data <= data[snoop_entry][snoop_dword];
    end
  end

  // AW channel
  assign axi_awlen = 8'd3;
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b1111;
  assign axi_awprot = 3'd0;
  assign axi_wstrb = 8'hff;

  l1d_clock_gate u_address_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(address_gated_clk)
  );

  always_ff @(posedge address_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awid <= '0;
      axi_awaddr <= '0;
    end else begin
      axi_awid <= {2'b10, issue_entry};
      axi_awaddr <= {line[issue_entry], 5'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (issue) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  // W channel, dwords in address order from the issue, without waiting for AWREADY
  assign w_load = w_active & (!axi_wvalid | axi_wready) & (w_count != 3'd4);
  assign w_last_done = w_active & axi_wready & axi_wvalid & (w_count == 3'd4);

  l1d_clock_gate u_w_gate (
    .clk(clk),
    .enable(w_load),
    .scan_en(scan_en),
    .gated_clk(w_gated_clk)
  );

  always_ff @(posedge w_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wdata <= '0;
    end else begin
      axi_wdata <= data[w_entry][w_count[1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_active <= 1'b0;
      w_entry <= 1'b0;
      w_count <= '0;
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end else begin
      if (issue) begin
        w_active <= 1'b1;
        w_entry <= issue_entry;
        w_count <= '0;
      end else if (w_load) begin
        axi_wvalid <= 1'b1;
        axi_wlast <= w_count == 3'd3;
        w_count <= w_count + 3'd1;
      end else if (w_last_done) begin
        axi_wvalid <= 1'b0;
        axi_wlast <= 1'b0;
        w_active <= 1'b0;
      end
    end
  end

  // B channel
  assign response = axi_bvalid & axi_bready;
  assign response_entry = axi_bid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= !sweep_busy;
    end
  end

  // Line addresses, clocked only when they load
  for (genvar e = 0; e < 2; e++) begin : g_line
    logic        line_load;
    logic        error_load;
    logic        line_gated_clk;
    logic        error_gated_clk;
    logic [31:5] address;
    logic [31:5] error_address;

    assign line_load = (state[e] == WB_FREE) & reserve & (free_entry == 1'(e));
    assign error_load = (state[e] == WB_RESPONSE) & response & (response_entry == 1'(e)) & axi_bresp[1];

    l1d_clock_gate u_line_gate (
      .clk(clk),
      .enable(line_load),
      .scan_en(scan_en),
      .gated_clk(line_gated_clk)
    );

    l1d_clock_gate u_error_gate (
      .clk(clk),
      .enable(error_load),
      .scan_en(scan_en),
      .gated_clk(error_gated_clk)
    );

    always_ff @(posedge line_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else begin
        address <= reserve_line;
      end
    end

    always_ff @(posedge error_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        error_address <= '0;
      end else begin
        error_address <= address;
      end
    end

    assign line[e] = address;
    assign error_line[e] = error_address;
  end

  // Pending errors that stay past this edge
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      error_kept[e] = error_pending[e] & !(error_taken & (error_entry == 1'(e)));
    end
  end

  // Entry states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      after <= '0;
      error_pending <= '0;
      error_older <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (error_taken & (error_entry == 1'(e))) begin
          error_pending[e] <= 1'b0;
        end
        case (state[e])
          WB_FREE: begin
            if (reserve & (free_entry == 1'(e))) begin
              state[e] <= WB_RESERVED;
            end
          end
          WB_RESERVED: begin
            if (commit & (entry_select == 1'(e))) begin
              state[e] <= WB_VALID;
              after[e] <= state[1 - e] == WB_VALID;
            end else if (release_entry & (entry_select == 1'(e))) begin
              state[e] <= WB_FREE;
            end
          end
          WB_VALID: begin
            if (snoop_cancel & (snoop_entry == 1'(e))) begin
              state[e] <= WB_FREE;
            end else if (issue & (issue_entry == 1'(e))) begin
              state[e] <= WB_ADDRESS;
            end
          end
          WB_ADDRESS: begin
            if (axi_awready) begin
              state[e] <= (w_last_done | !w_active) ? WB_RESPONSE : WB_WRITE;
            end
          end
          WB_WRITE: begin
            if (w_last_done) begin
              state[e] <= WB_RESPONSE;
            end
          end
          WB_RESPONSE: begin
            if (response & (response_entry == 1'(e))) begin
              state[e] <= WB_DONE;
              if (axi_bresp[1]) begin
                error_pending[e] <= 1'b1;
                error_older <= error_kept[1 - e] ? 1'(1 - e) : 1'(e);
              end
            end
          end
          WB_DONE: begin
            if (!frozen[e]) begin
              state[e] <= WB_FREE;
            end
          end
          default: begin
            state[e] <= WB_FREE;
          end
        endcase
      end
    end
  end

  // Report errors in the order of their B transfers. The older one is remembered because a
  // store report can hold the port while a second write-back error arrives.
  assign error_entry = (&error_pending) ? error_older : error_pending[1];
  assign error_valid = |error_pending;
  assign error_addr = {error_line[error_entry], 5'd0};

endmodule
