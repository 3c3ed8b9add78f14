// Snoop-hit counter preset

module l1d_counter_preset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] start_value = 32'hffff_fffb;

  l1d_tb bench ();

  // Load the counter once the core reset has been released. The testbench reads the counter
  // through the ring before every check, so its saturating sums start from this value.
  initial begin
    void'($value$plusargs("counter_start=%h", start_value));
    wait (bench.rst_n);
    repeat (20)
      @(negedge bench.clk);
    bench.dut.u_ring_sync.counter = start_value;
    $display("counter preset to %h", start_value);
  end

endmodule
