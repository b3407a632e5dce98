// Slice buffer port

module wme_slice_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        wr_req,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic        rd_gnt,
  output logic [31:0] rd_data,
  output logic        rd_valid,

  output logic        busy
);

  logic        wr_take;
  logic        ram_cs;
  logic [8:0]  ram_addr;
  logic [31:0] ram_rdata;
  logic        read_pending;

  // arbitrate, writes first
  assign wr_take = wr_req & run;
  assign rd_gnt  = rd_req & run & !wr_req;

  assign ram_cs   = wr_take | rd_gnt;
  assign ram_addr = wr_take ? wr_addr : rd_addr;

  wme_sram_512x32 u_ram (
    .clk  (clk),
    .cs   (ram_cs),
    .we   (wr_take),
    .wmask(4'hf),
    .addr (ram_addr),
    .wdata(wr_data),
    .rdata(ram_rdata)
  );

  // Read data is on the macro output only in the cycle after the access, so it is
  // captured then whether or not the lane advances.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      read_pending <= rd_gnt;
      rd_valid     <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= ram_rdata;
    end
  end

  assign busy = read_pending | rd_valid;

endmodule
