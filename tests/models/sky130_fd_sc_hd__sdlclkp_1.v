module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable_latched;

  // Transparent while CLK is low, so the gated edge follows CLK in the same
  // time step and its flops sample the same old values as the ungated ones.
  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
