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

  assign fill_wait = 1'b0;
  assign wb_hit = 1'b0;
  assign wb_entry = 1'b0;
  assign wb_pass_dirty = 1'b0;

endmodule
