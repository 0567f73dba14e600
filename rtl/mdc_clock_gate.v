// Plane clock gate
module mdc_clock_gate (
  input  clk,
  input  enable,
  input  scan_mode,
  output clk_gated
);

  // latch-based gate, forced open in scan mode
  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_mode),
    .GCLK (clk_gated)
  );

endmodule
