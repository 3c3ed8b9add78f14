// Scan clock gate model

// Liberty gives this cell no function, so the models read from it leave it out.
// The enable latch is open while CLK is low and takes GATE or SCE.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
