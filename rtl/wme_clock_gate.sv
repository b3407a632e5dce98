// Lane clock gate

module wme_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic clk_gated
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (test_en),
    .GCLK(clk_gated)
  );

endmodule
