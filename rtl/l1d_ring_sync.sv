// Ring fields and snoop counter, clk side

module l1d_ring_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        snoop_hit,
  output logic        alloc_en,
  output logic        fwd_en,
  output logic        count_en,
  output logic [1:0]  way_lock,
  output logic        sync_req,
  output logic [31:0] counter_payload,
  input  logic        sync_ack,
  input  logic [4:0]  field_payload
);

  localparam logic [4:0] FIELD_RESET = 5'b00111;

  logic        ack_seen;
  logic        running;
  logic        staged;
  logic [1:0]  confirm_count;
  logic        start;
  logic        load_fields;
  logic        commit_fields;
  logic [4:0]  field_stage;
  logic [31:0] counter;

  l1d_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(sync_ack),
    .q(ack_seen)
  );

  // Count snoop hits, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else if (snoop_hit && count_en && counter != '1) begin
      counter <= counter + 32'd1;
    end
  end

  // Start requests from the second edge after reset, so that the payload never loads in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Request, stage the fields and confirm the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_req <= 1'b0;
      staged <= 1'b0;
      confirm_count <= '0;
    end else if (!sync_req) begin
      if (start) begin
        sync_req <= 1'b1;
      end
    end else if (!staged) begin
      if (ack_seen) begin
        staged <= 1'b1;
        confirm_count <= '0;
      end
    end else if (!ack_seen || confirm_count == 2'd2) begin
      sync_req <= 1'b0;
      staged <= 1'b0;
    end else begin
      confirm_count <= confirm_count + 2'd1;
    end
  end

  // The acknowledge must still be seen two edges after the fields were staged. A ring reset
  // that clears the payload during the staging edge drops the acknowledge too, and the staged
  // fields are then thrown away instead of reaching the core.
  assign start = running && !sync_req && !ack_seen;
  assign load_fields = sync_req && !staged && ack_seen;
  assign commit_fields = staged && ack_seen && confirm_count == 2'd2;

  // Hold the counter for the ring side while requesting. The payload has no reset, because a reset
  // that cleared it could change it under a request that the ring side still sees.
  always_ff @(posedge clk) begin
    if (start) begin
      counter_payload <= counter;
    end
  end

  // Stage and commit the fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_stage <= FIELD_RESET;
    end else if (load_fields) begin
      field_stage <= field_payload;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {way_lock, count_en, fwd_en, alloc_en} <= FIELD_RESET;
    end else if (commit_fields) begin
      {way_lock, count_en, fwd_en, alloc_en} <= field_stage;
    end
  end

endmodule
