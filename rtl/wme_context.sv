// Context RAM port

module wme_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        a_req,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  output logic        a_rvalid,

  input  logic        b_req,
  input  logic        b_we,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic        b_gnt,
  output logic [31:0] b_rdata,
  output logic        b_rvalid,

  output logic        busy
);

  logic        a_take;
  logic        ram_cs;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic        a_read_pending;
  logic        b_read_pending;

  // arbitrate, the TS parser first
  assign a_take = a_req & run;
  assign b_gnt  = b_req & run & !a_req;

  assign ram_cs    = a_take | b_gnt;
  assign ram_we    = a_take ? a_we : b_we;
  assign ram_addr  = a_take ? a_addr : b_addr;
  assign ram_wdata = a_take ? a_wdata : b_wdata;

  wme_sram_256x32 u_ram (
    .clk  (clk),
    .cs   (ram_cs),
    .we   (ram_we),
    .wmask(4'hf),
    .addr (ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // Read data is on the macro output only in the cycle after the access, so it is
  // captured then whether or not the lane advances.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_pending <= 1'b0;
      b_read_pending <= 1'b0;
      a_rvalid       <= 1'b0;
      b_rvalid       <= 1'b0;
    end else begin
      a_read_pending <= a_take & !a_we;
      b_read_pending <= b_gnt & !b_we;
      a_rvalid       <= a_read_pending;
      b_rvalid       <= b_read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (a_read_pending) begin
      a_rdata <= ram_rdata;
    end
    if (b_read_pending) begin
      b_rdata <= ram_rdata;
    end
  end

  assign busy = a_read_pending | b_read_pending | a_rvalid | b_rvalid;

endmodule
