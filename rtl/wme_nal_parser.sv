// NAL and slice-header parser

module wme_nal_parser
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  // annotated packet stream
  input  logic        pkt_valid,
  input  logic [7:0]  pkt_data,
  input  logic [2:0]  pkt_class,
  input  logic        pkt_es,
  input  logic        pkt_pes_start,
  input  logic        pkt_pes_end,

  // context RAM, client b
  output logic        ctx_req,
  output logic        ctx_we,
  output logic [7:0]  ctx_addr,
  output logic [31:0] ctx_wdata,
  input  logic        ctx_gnt,
  input  logic [31:0] ctx_rdata,
  input  logic        ctx_rvalid,

  // RBSP of the variant NAL units
  output logic        rbsp_valid,
  output logic [7:0]  rbsp_data,
  output logic        rbsp_half,
  output logic        rbsp_first,
  output logic        rbsp_end,

  // slice results
  output logic        hdr_valid,
  output logic        hdr_half,
  output logic        hdr_ok,
  output logic [9:0]  hdr_mb_end,
  output logic [9:0]  hdr_end,

  output logic        ev_ps_ignored,
  output logic        ev_overflow,
  output logic        busy
);

  logic       entry_valid;
  logic [7:0] entry_data;
  logic [1:0] entry_bank;
  logic       entry_first;
  logic       entry_last;
  logic       entry_empty;

  logic       head_valid;
  logic [7:0] head_data;
  logic [1:0] head_bank;
  logic       head_first;
  logic       head_last;
  logic       head_empty;
  logic       take;
  logic       skip;

  logic       busy_bytes;
  logic       busy_fifo;
  logic       busy_decoder;

  wme_nal_bytes u_bytes (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .pkt_valid    (pkt_valid),
    .pkt_data     (pkt_data),
    .pkt_class    (pkt_class),
    .pkt_es       (pkt_es),
    .pkt_pes_start(pkt_pes_start),
    .pkt_pes_end  (pkt_pes_end),
    .out_valid    (entry_valid),
    .out_data     (entry_data),
    .out_bank     (entry_bank),
    .out_first    (entry_first),
    .out_last     (entry_last),
    .out_empty    (entry_empty),
    .busy         (busy_bytes)
  );

  // RBSP of A and B to the selector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rbsp_valid <= 1'b0;
      rbsp_data  <= 8'd0;
      rbsp_half  <= 1'b0;
      rbsp_first <= 1'b0;
      rbsp_end   <= 1'b0;
    end else if (run) begin
      rbsp_valid <= entry_valid & !entry_empty & (entry_bank != 2'd0);
      rbsp_end   <= entry_valid & entry_last & (entry_bank != 2'd0);
      if (entry_valid && !entry_empty) begin
        rbsp_data  <= entry_data;
        rbsp_first <= entry_first;
      end
      if (entry_valid) begin
        rbsp_half <= (entry_bank == 2'd2);
      end
    end
  end

  wme_nal_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (run),
    .in_valid   (entry_valid),
    .in_data    (entry_data),
    .in_bank    (entry_bank),
    .in_first   (entry_first),
    .in_last    (entry_last),
    .in_empty   (entry_empty),
    .take       (take),
    .skip       (skip),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_bank  (head_bank),
    .head_first (head_first),
    .head_last  (head_last),
    .head_empty (head_empty),
    .ev_overflow(ev_overflow),
    .busy       (busy_fifo)
  );

  wme_nal_decoder u_decoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_bank    (head_bank),
    .head_first   (head_first),
    .head_last    (head_last),
    .head_empty   (head_empty),
    .take         (take),
    .skip         (skip),
    .ctx_req      (ctx_req),
    .ctx_we       (ctx_we),
    .ctx_addr     (ctx_addr),
    .ctx_wdata    (ctx_wdata),
    .ctx_gnt      (ctx_gnt),
    .ctx_rdata    (ctx_rdata),
    .ctx_rvalid   (ctx_rvalid),
    .hdr_valid    (hdr_valid),
    .hdr_half     (hdr_half),
    .hdr_ok       (hdr_ok),
    .hdr_mb_end   (hdr_mb_end),
    .hdr_end      (hdr_end),
    .ev_ps_ignored(ev_ps_ignored),
    .busy         (busy_decoder)
  );

  assign busy = busy_bytes | busy_fifo | busy_decoder | rbsp_valid | rbsp_end;

endmodule
