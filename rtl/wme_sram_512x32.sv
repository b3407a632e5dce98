// Slice buffer SRAM wrapper

module wme_sram_512x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] unused_dout1;

  // Port 1 is not used: its clock and select are held inactive.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (~cs),
    .web0  (~we),
    .wmask0(wmask),
    .addr0 (addr),
    .din0  (wdata),
    .dout0 (rdata),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 (unused_dout1)
  );

endmodule
