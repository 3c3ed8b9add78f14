// Snoop unit

module l1d_snoop (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sweep_busy,

  input  logic                 ace_acvalid,
  output logic                 ace_acready,
  input  logic [31:0]          ace_acaddr,
  input  logic [3:0]           ace_acsnoop,
  input  logic [2:0]           ace_acprot,
  output logic                 ace_crvalid,
  input  logic                 ace_crready,
  output logic [4:0]           ace_crresp,
  output logic                 ace_cdvalid,
  input  logic                 ace_cdready,
  output logic [63:0]          ace_cddata,
  output logic                 ace_cdlast,

  output logic                 tag_read,
  output logic [7:0]           tag_read_set,
  output logic                 hold,
  output logic [6:0]           hold_index,
  output logic                 tag_write,
  output logic [7:0]           tag_write_set,
  output logic                 tag_write_way,
  output logic                 tag_write_invalidate,
  output logic                 data_read,
  output logic [7:0]           data_read_set,
  output logic                 data_read_way,
  output logic                 data_read_pair,
  input  logic [47:0]          ptag_data,
  input  logic [1:0][63:0]     bank_data,

  output logic                 snoop_active,
  output logic [31:5]          snoop_line,
  input  logic                 race_fill_wait,
  input  logic                 race_wb_hit,
  input  logic                 race_wb_entry,
  input  logic                 race_wb_pass_dirty,

  output logic                 wb_cancel,
  output logic                 wb_entry,
  output logic                 wb_read,
  output logic [1:0]           wb_dword,
  input  logic [63:0]          wb_data,

  output logic                 snoop_hit
);

  typedef enum logic [2:0] {
    IDLE,
    LOOK0,
    LOOK1,
    MERGE,
    ACT,
    WAIT,
    RESP
  } stage_t;

  localparam logic [3:0] READ_UNIQUE = 4'b0111;
  localparam logic [3:0] CLEAN_INVALID = 4'b1001;
  localparam logic [3:0] MAKE_INVALID = 4'b1101;

  stage_t       stage;
  stage_t       stage_next;
  logic         accept;
  logic [31:5]  line;
  logic [1:0]   first_dword;
  logic         invalidate;
  logic         make_invalid;
  logic         request_gated_clk;

  // per-way results of the two tag reads
  logic [1:0]   match0;
  logic [1:0]   exclusive0;
  logic [1:0]   dirty0;
  logic [1:0]   match1;
  logic [1:0]   exclusive1;
  logic [1:0]   dirty1;
  logic [1:0]   ptag_match;
  logic [1:0]   ptag_exclusive;
  logic [1:0]   ptag_dirty;

  // race tracker answer, taken in S3
  logic         fill_wait;
  logic         wb_hit;
  logic         wb_selected;
  logic         wb_pass_dirty;

  logic         acting;
  logic         tag_hit;
  logic         tag_exclusive;
  logic         tag_dirty;
  logic         tag_transfer;
  logic         wb_transfer;
  logic [4:0]   response;

  logic         from_tags;
  logic         from_wb;
  logic         cancel_pending;
  logic [2:0]   phase;
  logic         cr_busy;
  logic         cd_busy;
  logic         cr_done;
  logic         cd_done;
  logic         finish;
  logic [1:0]   beat;

  // array requests, registered the cycle before they are made
  logic         read_tags;
  logic         read_colour;
  logic         holding;
  logic         write_tags;
  logic         read_data;
  logic         request_colour;
  logic         request_way;
  logic         request_pair;
  logic [1:0]   merge_match;
  logic         merge_hit;
  logic         merge_colour;
  logic         merge_way;
  logic         merge_dirty;

  logic         bank_capture;
  logic         wb_capture;
  logic [1:0]   even_slot;
  logic [1:0]   odd_slot;
  logic         cd_shift;
  logic         cd_start;
  logic         buffer_enable;
  logic         buffer_clk;
  logic [3:0][63:0] buffer;

  assign accept = ace_acvalid & ace_acready;

  // Compare one physical-tag word with the snoop's line
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      ptag_match[w] = (ptag_data[24*w+23 -: 2] != 2'd0) & (ptag_data[24*w+21 -: 20] == line[31:12]);
      ptag_exclusive[w] = ptag_match[w] & ptag_data[24*w+23];
      ptag_dirty[w] = ptag_match[w] & (ptag_data[24*w+23 -: 2] == 2'd3);
    end
  end

  // Decide in S4 from registered matches
  assign acting = (stage == ACT) & !fill_wait;
  assign tag_hit = (|match0) | (|match1);
  assign tag_exclusive = (|exclusive0) | (|exclusive1);
  assign tag_dirty = (|dirty0) | (|dirty1);
  assign tag_transfer = tag_hit & tag_dirty & !make_invalid;
  assign wb_transfer = !tag_hit & wb_hit & !make_invalid;

  always_comb begin
    response = 5'b00000;
    if (tag_hit) begin
      response[4] = tag_exclusive;
      response[3] = !invalidate;
      response[2] = tag_transfer;
      response[0] = tag_transfer;
    end else if (wb_hit) begin
      response[4] = 1'b1;
      response[2] = wb_transfer & wb_pass_dirty;
      response[0] = wb_transfer;
    end
  end

  // Step the stages
  always_comb begin
    stage_next = stage;
    if ((stage == IDLE) & accept) begin
      stage_next = LOOK0;
    end
    if (stage == LOOK0) begin
      stage_next = LOOK1;
    end
    if (stage == LOOK1) begin
      stage_next = MERGE;
    end
    if (stage == MERGE) begin
      stage_next = ACT;
    end
    if (stage == ACT) begin
      stage_next = fill_wait ? WAIT : RESP;
    end
    if ((stage == WAIT) & !race_fill_wait) begin
      stage_next = LOOK0;
    end
    if ((stage == RESP) & finish) begin
      stage_next = IDLE;
    end
  end

  assign cr_done = !cr_busy | ace_crready;
  assign cd_done = !cd_busy | (ace_cdvalid & ace_cdready & ace_cdlast);
  assign finish = cr_done & cd_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= IDLE;
      ace_acready <= 1'b0;
      snoop_active <= 1'b0;
    end else begin
      stage <= stage_next;
      ace_acready <= (stage_next == IDLE) & !sweep_busy;
      snoop_active <= stage_next != IDLE;
    end
  end

  // Take the snoop at the AC transfer
  l1d_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(request_gated_clk)
  );

  always_ff @(posedge request_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      first_dword <= 2'd0;
      invalidate <= 1'b0;
      make_invalid <= 1'b0;
    end else begin
      line <= ace_acaddr[31:5];
      first_dword <= ace_acaddr[4:3];
      invalidate <= (ace_acsnoop == READ_UNIQUE) | (ace_acsnoop == CLEAN_INVALID) | (ace_acsnoop == MAKE_INVALID);
      make_invalid <= ace_acsnoop == MAKE_INVALID;
    end
  end

  assign snoop_line = line;

  // Register colour 0 matches in S2 and colour 1 matches in S3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match0 <= 2'b00;
      exclusive0 <= 2'b00;
      dirty0 <= 2'b00;
    end else if (stage == LOOK1) begin
      match0 <= ptag_match;
      exclusive0 <= ptag_exclusive;
      dirty0 <= ptag_dirty;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match1 <= 2'b00;
      exclusive1 <= 2'b00;
      dirty1 <= 2'b00;
      fill_wait <= 1'b0;
      wb_hit <= 1'b0;
      wb_selected <= 1'b0;
      wb_pass_dirty <= 1'b0;
    end else if (stage == MERGE) begin
      match1 <= ptag_match;
      exclusive1 <= ptag_exclusive;
      dirty1 <= ptag_dirty;
      fill_wait <= race_fill_wait;
      wb_hit <= race_wb_hit;
      wb_selected <= race_wb_entry;
      wb_pass_dirty <= race_wb_pass_dirty;
    end
  end

  // Merge colour 1 with colour 0 and the tracker in S3
  // The way is an OR of both colours' matches, because the line is never valid in both.
  assign merge_match = ptag_match;
  assign merge_hit = (|match0) | (|merge_match);
  assign merge_colour = |merge_match;
  assign merge_way = merge_match[1] | match0[1];
  assign merge_dirty = (|dirty0) | (|ptag_dirty);

  // Register every array request so that arbitration starts from flip-flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tags <= 1'b0;
      read_colour <= 1'b0;
      holding <= 1'b0;
      write_tags <= 1'b0;
      read_data <= 1'b0;
      request_colour <= 1'b0;
      request_way <= 1'b0;
      request_pair <= 1'b0;
    end else begin
      read_tags <= (stage_next == LOOK0) | (stage_next == LOOK1);
      read_colour <= stage_next == LOOK1;
      holding <= (stage_next == LOOK0) | (stage_next == LOOK1) | (stage_next == MERGE) | ((stage == MERGE) & !race_fill_wait);
      write_tags <= (stage == MERGE) & !race_fill_wait & merge_hit;
      if (stage == MERGE) begin
        read_data <= !race_fill_wait & merge_dirty & !make_invalid;
        request_colour <= merge_colour;
        request_way <= merge_way;
        request_pair <= first_dword[1];
      end else if (stage == ACT) begin
        read_data <= acting & tag_transfer;
        request_pair <= !first_dword[1];
      end else begin
        read_data <= 1'b0;
      end
    end
  end

  // Tag reads, hold and tag write
  assign tag_read = read_tags;
  assign tag_read_set = {read_colour, line[11:5]};
  assign hold = holding;
  assign hold_index = line[11:5];
  assign tag_write = write_tags;
  assign tag_write_set = {request_colour, line[11:5]};
  assign tag_write_way = request_way;
  assign tag_write_invalidate = invalidate;

  // Read the dirty line in S4 (first pair) and S5 (other pair)
  assign data_read = read_data;
  assign data_read_set = {request_colour, line[11:5]};
  assign data_read_way = request_way;
  assign data_read_pair = request_pair;

  // Read a write-back entry one dword a cycle from S4, in beat order
  assign wb_entry = wb_selected;
  assign wb_read = (acting & wb_transfer) | ((stage == RESP) & from_wb & (phase <= 3'd2));
  assign wb_dword = first_dword + ((stage == RESP) ? phase[1:0] + 2'd1 : 2'd0);

  // Cancel an entry with its last read, or at once for MakeInvalid
  assign wb_cancel = (acting & !tag_hit & wb_hit & wb_pass_dirty & make_invalid)
                   | ((stage == RESP) & cancel_pending & (phase == 3'd2));

  // Count the cycles after S4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
      from_tags <= 1'b0;
      from_wb <= 1'b0;
      cancel_pending <= 1'b0;
      snoop_hit <= 1'b0;
    end else begin
      snoop_hit <= acting & (tag_hit | wb_hit);
      if (acting) begin
        phase <= 3'd0;
        from_tags <= tag_transfer;
        from_wb <= wb_transfer;
        cancel_pending <= wb_transfer & wb_pass_dirty;
      end else if ((stage == RESP) & (phase != 3'd7)) begin
        phase <= phase + 3'd1;
      end
      if (wb_cancel) begin
        cancel_pending <= 1'b0;
      end
    end
  end

  // Snoop response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_busy <= 1'b0;
      ace_crresp <= 5'b00000;
    end else if (acting) begin
      cr_busy <= 1'b1;
      ace_crresp <= response;
    end else if (ace_crready) begin
      cr_busy <= 1'b0;
    end
  end

  assign ace_crvalid = cr_busy;

  // Bank data arrive in S6 and S7, entry data from S5 to S8
  assign bank_capture = (stage == RESP) & from_tags & ((phase == 3'd1) | (phase == 3'd2));
  assign wb_capture = (stage == RESP) & from_wb & (phase <= 3'd3);
  assign even_slot = {phase == 3'd2, 1'b0} - {1'b0, first_dword[0]};
  assign odd_slot = even_slot + 2'd1;
  assign cd_start = (stage == RESP) & ((from_tags & (phase == 3'd2)) | (from_wb & (phase == 3'd3)));
  assign cd_shift = ace_cdvalid & ace_cdready;
  assign buffer_enable = bank_capture | wb_capture | cd_shift;

  l1d_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(buffer_enable),
    .scan_en(scan_en),
    .gated_clk(buffer_clk)
  );

  // Hold the four dwords in beat order; beat 0 drives CD
  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (cd_shift) begin
      buffer[0] <= buffer[1];
      buffer[1] <= buffer[2];
      buffer[2] <= buffer[3];
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (bank_capture & (even_slot == 2'(slot))) begin
          buffer[slot] <= bank_data[0];
        end else if (bank_capture & (odd_slot == 2'(slot))) begin
          buffer[slot] <= bank_data[1];
        end else if (wb_capture & (phase[1:0] == 2'(slot))) begin
          buffer[slot] <= wb_data;
        end
      end
    end
  end

  assign ace_cddata = buffer[0];

  // Snoop data beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cd_busy <= 1'b0;
      ace_cdvalid <= 1'b0;
      ace_cdlast <= 1'b0;
      beat <= 2'd0;
    end else begin
      if (acting) begin
        cd_busy <= tag_transfer | wb_transfer;
        beat <= 2'd0;
      end
      if (cd_start) begin
        ace_cdvalid <= 1'b1;
      end
      if (cd_shift) begin
        beat <= beat + 2'd1;
        ace_cdlast <= beat == 2'd2;
        if (ace_cdlast) begin
          ace_cdvalid <= 1'b0;
          cd_busy <= 1'b0;
        end
      end
    end
  end

endmodule
