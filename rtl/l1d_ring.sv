// Register ring

module l1d_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_mode,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        sync_req,
  input  logic [31:0] counter_payload,
  output logic        sync_ack,
  output logic [4:0]  field_payload
);

  localparam logic [4:0] FIELD_RESET = 5'b00111;

  logic        rst_sync_n;
  logic        req_seen;
  logic [36:0] shift;
  logic        alloc_en;
  logic        fwd_en;
  logic        count_en;
  logic [1:0]  way_lock;
  logic        load_counter;
  logic [31:0] counter_copy;

  l1d_reset_sync u_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  l1d_sync u_req_sync (
    .clk(ring_clk),
    .rst_n(rst_sync_n),
    .d(sync_req),
    .q(req_seen)
  );

  // Capture, update or shift, in that priority
  always_ff @(posedge ring_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      shift <= '0;
    end else if (ring_capture) begin
      shift <= {counter_copy, way_lock, count_en, fwd_en, alloc_en};
    end else if (ring_shift && !ring_update) begin
      shift <= {ring_in, shift[36:1]};
    end
  end

  assign ring_out = shift[0];

  // Update the live fields
  always_ff @(posedge ring_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      {way_lock, count_en, fwd_en, alloc_en} <= FIELD_RESET;
    end else if (ring_update && !ring_capture) begin
      {way_lock, count_en, fwd_en, alloc_en} <= shift[4:0];
    end
  end

  // Acknowledge a request and take the counter with it. The clk side loads its payload only at the
  // edge that raises the request and never clears it, so the payload is stable whenever the
  // request is seen, a clk reset included.
  always_ff @(posedge ring_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      sync_ack <= 1'b0;
    end else if (!sync_ack) begin
      if (req_seen) begin
        sync_ack <= 1'b1;
      end
    end else if (!req_seen) begin
      sync_ack <= 1'b0;
    end
  end

  assign load_counter = !sync_ack && req_seen;

  always_ff @(posedge ring_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      counter_copy <= '0;
    end else if (load_counter) begin
      counter_copy <= counter_payload;
    end
  end

  // Hold the fields for the clk side while acknowledged
  always_ff @(posedge ring_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      field_payload <= FIELD_RESET;
    end else if (!sync_ack) begin
      field_payload <= {way_lock, count_en, fwd_en, alloc_en};
    end
  end

endmodule
