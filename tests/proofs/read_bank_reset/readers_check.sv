// Read bank reader check

module readers_check (
  input  logic clk
);

  logic        core_rst_n;
  logic [1:0]  bank_capture;
  logic        load0_respond;
  logic        load0_answer;
  logic [31:3] load0_vaddr;
  logic        load1_respond;
  logic        load1_answer;
  logic [31:3] load1_vaddr;
  logic        fill_wb_write;
  logic [3:0]  fill_seq_state;
  logic        snoop_bank_capture;
  logic        snoop_cd_shift;
  logic        first_cycle = 1'b1;
  logic        loaded;
  logic        load0_takes;
  logic        load1_takes;
  logic        fill_takes;
  logic        snoop_takes;

  // Functional mode, other inputs free
  l1d u_l1d (
    .clk(clk),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .tap_core_rst_n(core_rst_n),
    .tap_bank_capture(bank_capture),
    .tap_load0_respond(load0_respond),
    .tap_load0_answer(load0_answer),
    .tap_load0_vaddr(load0_vaddr),
    .tap_load1_respond(load1_respond),
    .tap_load1_answer(load1_answer),
    .tap_load1_vaddr(load1_vaddr),
    .tap_fill_wb_write(fill_wb_write),
    .tap_fill_seq_state(fill_seq_state),
    .tap_snoop_bank_capture(snoop_bank_capture),
    .tap_snoop_cd_shift(snoop_cd_shift)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!core_rst_n);
    end
  end

  // Note a capture of the even bank since the last reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loaded <= 1'b0;
    end else if (bank_capture[0]) begin
      loaded <= 1'b1;
    end
  end

  // Cycles in which a register takes the even bank
  assign load0_takes = load0_respond & !load0_answer & !load0_vaddr[3];
  assign load1_takes = load1_respond & !load1_answer & !load1_vaddr[3];
  assign fill_takes = fill_wb_write & (fill_seq_state != 4'd13) & (fill_seq_state != 4'd14);
  assign snoop_takes = snoop_bank_capture & !snoop_cd_shift;

  always_comb begin
    if (core_rst_n) begin
      load0_after_capture: assert (!load0_takes | loaded);
      load1_after_capture: assert (!load1_takes | loaded);
      fill_after_capture: assert (!fill_takes | loaded);
      snoop_after_capture: assert (!snoop_takes | loaded);
    end
  end

endmodule
