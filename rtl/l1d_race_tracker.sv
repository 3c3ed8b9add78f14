// Snoop race tracker

module l1d_race_tracker #(
  parameter int NUM_FILL = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       snoop_active,
  input  logic [31:5]                snoop_line,

  input  logic [NUM_FILL-1:0]        fill_valid,
  input  logic [NUM_FILL-1:0][31:5]  fill_line,
  input  logic [NUM_FILL-1:0]        fill_receiving,

  input  logic [1:0]                 wb_valid,
  input  logic [1:0][31:5]           wb_line,
  input  logic [1:0]                 wb_aw_pending,
  input  logic [1:0]                 wb_aw_done,

  output logic                       fill_wait,
  output logic                       wb_hit,
  output logic                       wb_entry,
  output logic                       wb_pass_dirty
);

  logic [NUM_FILL-1:0] fill_match;
  logic [1:0]          wb_match;
  logic                fill_wait_next;
  logic                wb_hit_next;
  logic                wb_entry_next;
  logic                wb_pass_dirty_next;

  // Compare the snoop's line with fills that have taken their first beat
  always_comb begin
    for (int i = 0; i < NUM_FILL; i++) begin
      fill_match[i] = fill_valid[i] & fill_receiving[i] & (fill_line[i] == snoop_line);
    end
  end

  // Compare with write-back entries before their AW transfer
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      wb_match[j] = wb_valid[j] & !wb_aw_done[j] & (wb_line[j] == snoop_line);
    end
  end

  assign fill_wait_next = snoop_active & (|fill_match);
  assign wb_hit_next = snoop_active & (|wb_match);
  assign wb_entry_next = wb_match[1];

  // AWVALID still low: the entry gives PassDirty and is cancelled
  assign wb_pass_dirty_next = |(wb_match & ~wb_aw_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_wait <= 1'b0;
      wb_hit <= 1'b0;
      wb_entry <= 1'b0;
      wb_pass_dirty <= 1'b0;
    end else begin
      fill_wait <= fill_wait_next;
      wb_hit <= wb_hit_next;
      wb_entry <= wb_entry_next;
      wb_pass_dirty <= wb_pass_dirty_next;
    end
  end

endmodule
