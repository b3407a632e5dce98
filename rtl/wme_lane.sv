// Cambrils-WME lane

module wme_lane
  import wme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // TS input, west edge
  input  logic [7:0]             ts_in_data,
  input  logic                   ts_in_valid,
  input  logic                   ts_in_start,
  output logic                   ts_in_ready,

  // TS output, east edge
  output logic [7:0]             ts_out_data,
  output logic                   ts_out_valid,
  output logic                   ts_out_start,
  input  logic                   ts_out_ready,

  // configuration from the hub
  input  logic                   cfg_enable,
  input  logic [12:0]            cfg_pid_main,
  input  logic [12:0]            cfg_pid_a,
  input  logic [12:0]            cfg_pid_b,
  input  logic [12:0]            cfg_pid_splice,
  input  logic [3:0]             cfg_pid_write,

  // status and events to the hub
  output logic [EVENTS-1:0]      events,
  output logic [STATUS_BITS-1:0] status,

  // mark lookup
  output logic                   mark_req,
  output logic [6:0]             mark_index,
  input  logic                   mark_ack,
  input  logic                   mark_bit
);

  logic clk_lane;
  logic lane_enable;
  logic run;

  // ingress head
  logic       in_valid;
  logic [7:0] in_data;
  logic       in_start;
  logic       in_gap;
  logic       ingress_active;

  // annotated packet stream
  logic       pkt_valid;
  logic [7:0] pkt_data;
  logic [7:0] pkt_pos;
  logic       pkt_start;
  logic       pkt_last;
  logic [2:0] pkt_class;
  logic [12:0] pkt_pid_main;
  logic       pkt_pusi;
  logic       pkt_payload;
  logic       pkt_es;
  logic       pkt_pes_start;
  logic       pkt_pes_end;
  logic [3:0] pkt_cc;
  logic       pkt_gap;

  // packet stream behind the delay
  logic [1:0] pkt_kind;
  logic [7:0] delay_data;
  logic       late_valid;
  logic [7:0] late_data;
  logic       late_start;
  logic [1:0] late_kind;
  logic [2:0] delay_mark;
  logic [4:0] pid_piece;

  // context RAM clients
  logic        ctx_a_req;
  logic        ctx_a_we;
  logic [7:0]  ctx_a_addr;
  logic [31:0] ctx_a_wdata;
  logic [31:0] ctx_a_rdata;
  logic        ctx_a_rvalid;
  logic        ctx_b_req;
  logic        ctx_b_we;
  logic [7:0]  ctx_b_addr;
  logic [31:0] ctx_b_wdata;
  logic        ctx_b_gnt;
  logic [31:0] ctx_b_rdata;
  logic        ctx_b_rvalid;

  // RBSP of the variant slices
  logic       rbsp_valid;
  logic [7:0] rbsp_data;
  logic       rbsp_half;
  logic       rbsp_first;
  logic       rbsp_end;

  // decoder results for variant slices
  logic       hdr_valid;
  logic       hdr_half;
  logic       hdr_ok;
  logic [9:0] hdr_mb_end;
  logic [9:0] hdr_end;

  // slice buffer clients
  logic        buf_wr_req;
  logic [8:0]  buf_wr_addr;
  logic [31:0] buf_wr_data;
  logic        buf_rd_req;
  logic [8:0]  buf_rd_addr;
  logic        buf_rd_gnt;
  logic [31:0] buf_rd_data;
  logic        buf_rd_valid;

  // selector to rewriter
  logic        rw_start;
  logic        rw_abort;
  logic        rw_half;
  logic [15:0] rw_address;
  logic [10:0] rw_rbsp_len;
  logic [9:0]  rw_ep_total;
  logic [9:0]  rw_mb_end;
  logic [9:0]  rw_hdr_end;
  logic [7:0]  rw_base;

  // rewriter to repacketizer
  logic        slice_ready;
  logic [11:0] slice_len;
  logic [7:0]  slice_data;
  logic        slice_data_valid;
  logic        slice_pop;

  // unit activity
  logic busy_parser;
  logic busy_nal;
  logic busy_selector;
  logic busy_buffer;
  logic busy_rewriter;
  logic busy_repack;
  logic busy_delay;
  logic busy_context;

  logic [EVENTS-1:0] events_lane;
  logic [1:0]        events_parser;
  logic [1:0]        events_nal;
  logic [6:0]        events_selector;

  // hub link registers, lane side
  logic        link_enable;
  logic [12:0] link_pid_main;
  logic [12:0] link_pid_a;
  logic [12:0] link_pid_b;
  logic [12:0] link_pid_splice;
  logic        link_mark_ack;
  logic        link_mark_bit;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      link_enable         <= 1'b0;
      link_pid_main       <= 13'h1fff;
      link_pid_a          <= 13'h1fff;
      link_pid_b          <= 13'h1fff;
      link_pid_splice     <= 13'h1fff;
      link_mark_ack       <= 1'b0;
      link_mark_bit       <= 1'b0;
    end else begin
      link_enable         <= cfg_enable;
      link_pid_main       <= cfg_pid_main;
      link_pid_a          <= cfg_pid_a;
      link_pid_b          <= cfg_pid_b;
      link_pid_splice     <= cfg_pid_splice;
      link_mark_ack       <= mark_ack;
      link_mark_bit       <= mark_bit;
    end
  end

  // A PID write is a one-cycle pulse that may come while the lane clock is stopped, so it is
  // taken on the free-running clock, and the parser's busy output opens the gate for it.
  logic [3:0] link_pid_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_pid_write <= 4'd0;
    end else begin
      link_pid_write <= cfg_pid_write;
    end
  end

  // Keep the lane clock running while the lane is in reset, so that every gated
  // register sees the reset with a clock edge whatever its power-up state.
  assign lane_enable = !rst_n | ingress_active | busy_parser | busy_nal | busy_selector | busy_buffer
                     | busy_rewriter | busy_delay | busy_repack | busy_context;

  wme_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (lane_enable),
    .test_en  (scan_en),
    .clk_gated(clk_lane)
  );

  wme_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .ts_in_data (ts_in_data),
    .ts_in_valid(ts_in_valid),
    .ts_in_start(ts_in_start),
    .ts_in_ready(ts_in_ready),
    .run        (run),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_start   (in_start),
    .in_gap     (in_gap),
    .active     (ingress_active)
  );

  wme_ts_parser u_ts_parser (
    .clk            (clk_lane),
    .rst_n          (rst_n),
    .run            (run),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_start       (in_start),
    .in_gap         (in_gap),
    .cfg_enable     (link_enable),
    .cfg_pid_main   (link_pid_main),
    .cfg_pid_a      (link_pid_a),
    .cfg_pid_b      (link_pid_b),
    .cfg_pid_splice (link_pid_splice),
    .pid_written    (link_pid_write),
    .ctx_req        (ctx_a_req),
    .ctx_we         (ctx_a_we),
    .ctx_addr       (ctx_a_addr),
    .ctx_wdata      (ctx_a_wdata),
    .ctx_rdata      (ctx_a_rdata),
    .ctx_rvalid     (ctx_a_rvalid),
    .pkt_valid      (pkt_valid),
    .pkt_data       (pkt_data),
    .pkt_pos        (pkt_pos),
    .pkt_start      (pkt_start),
    .pkt_last       (pkt_last),
    .pkt_class      (pkt_class),
    .pkt_pid_main   (pkt_pid_main),
    .pkt_pusi       (pkt_pusi),
    .pkt_payload    (pkt_payload),
    .pkt_es         (pkt_es),
    .pkt_pes_start  (pkt_pes_start),
    .pkt_pes_end    (pkt_pes_end),
    .pkt_cc         (pkt_cc),
    .pkt_gap        (pkt_gap),
    .ev_sync_err    (events_parser[0]),
    .ev_cc_gap      (events_parser[1]),
    .busy           (busy_parser)
  );

  wme_context u_context (
    .clk     (clk_lane),
    .rst_n   (rst_n),
    .run     (run),
    .a_req   (ctx_a_req),
    .a_we    (ctx_a_we),
    .a_addr  (ctx_a_addr),
    .a_wdata (ctx_a_wdata),
    .a_rdata (ctx_a_rdata),
    .a_rvalid(ctx_a_rvalid),
    .b_req   (ctx_b_req),
    .b_we    (ctx_b_we),
    .b_addr  (ctx_b_addr),
    .b_wdata (ctx_b_wdata),
    .b_gnt   (ctx_b_gnt),
    .b_rdata (ctx_b_rdata),
    .b_rvalid(ctx_b_rvalid),
    .busy    (busy_context)
  );

  wme_nal_parser u_nal_parser (
    .clk          (clk_lane),
    .rst_n        (rst_n),
    .run          (run),
    .pkt_valid    (pkt_valid),
    .pkt_data     (pkt_data),
    .pkt_class    (pkt_class),
    .pkt_es       (pkt_es),
    .pkt_pes_start(pkt_pes_start),
    .pkt_pes_end  (pkt_pes_end),
    .ctx_req      (ctx_b_req),
    .ctx_we       (ctx_b_we),
    .ctx_addr     (ctx_b_addr),
    .ctx_wdata    (ctx_b_wdata),
    .ctx_gnt      (ctx_b_gnt),
    .ctx_rdata    (ctx_b_rdata),
    .ctx_rvalid   (ctx_b_rvalid),
    .rbsp_valid   (rbsp_valid),
    .rbsp_data    (rbsp_data),
    .rbsp_half    (rbsp_half),
    .rbsp_first   (rbsp_first),
    .rbsp_end     (rbsp_end),
    .hdr_valid    (hdr_valid),
    .hdr_half     (hdr_half),
    .hdr_ok       (hdr_ok),
    .hdr_mb_end   (hdr_mb_end),
    .hdr_end      (hdr_end),
    .ev_ps_ignored(events_nal[0]),
    .ev_overflow  (events_nal[1]),
    .busy         (busy_nal)
  );

  wme_selector u_selector (
    .clk           (clk_lane),
    .rst_n         (rst_n),
    .run           (run),
    .pkt_valid     (pkt_valid),
    .pkt_data      (pkt_data),
    .pkt_pos       (pkt_pos),
    .pkt_start     (pkt_start),
    .pkt_last      (pkt_last),
    .pkt_class     (pkt_class),
    .pkt_pusi      (pkt_pusi),
    .pkt_payload   (pkt_payload),
    .pkt_cc        (pkt_cc),
    .pkt_gap       (pkt_gap),
    .rbsp_valid    (rbsp_valid),
    .rbsp_data     (rbsp_data),
    .rbsp_half     (rbsp_half),
    .rbsp_first    (rbsp_first),
    .rbsp_end      (rbsp_end),
    .hdr_valid     (hdr_valid),
    .hdr_half      (hdr_half),
    .hdr_ok        (hdr_ok),
    .hdr_mb_end    (hdr_mb_end),
    .hdr_end       (hdr_end),
    .buf_wr_req    (buf_wr_req),
    .buf_wr_addr   (buf_wr_addr),
    .buf_wr_data   (buf_wr_data),
    .mark_req      (mark_req),
    .mark_index    (mark_index),
    .mark_ack      (link_mark_ack),
    .mark_bit      (link_mark_bit),
    .rw_start      (rw_start),
    .rw_abort      (rw_abort),
    .rw_half       (rw_half),
    .rw_address    (rw_address),
    .rw_rbsp_len   (rw_rbsp_len),
    .rw_ep_total   (rw_ep_total),
    .rw_mb_end     (rw_mb_end),
    .rw_hdr_end    (rw_hdr_end),
    .rw_base       (rw_base),
    .slice_ready   (slice_ready),
    .slice_len     (slice_len),
    .delay_mark    (delay_mark),
    .second_back   (late_valid & late_start & (late_kind == KIND_SPLICE) & late_data[0]),
    .cut_back      (late_valid & (late_kind == KIND_DROP) & late_data[2]),
    .back_tag      (late_data[1]),
    .status        (status),
    .ev_spliced    (events_selector[0]),
    .ev_dropped    (events_selector[1]),
    .ev_invalid    (events_selector[2]),
    .ev_truncated  (events_selector[3]),
    .ev_early      (events_selector[4]),
    .ev_late       (events_selector[5]),
    .ev_fallback   (events_selector[6]),
    .busy          (busy_selector)
  );

  wme_slice_buffer u_slice_buffer (
    .clk     (clk_lane),
    .rst_n   (rst_n),
    .run     (run),
    .wr_req  (buf_wr_req),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data),
    .rd_req  (buf_rd_req),
    .rd_addr (buf_rd_addr),
    .rd_gnt  (buf_rd_gnt),
    .rd_data (buf_rd_data),
    .rd_valid(buf_rd_valid),
    .busy    (busy_buffer)
  );

  wme_rewriter u_rewriter (
    .clk             (clk_lane),
    .rst_n           (rst_n),
    .run             (run),
    .rw_start        (rw_start),
    .rw_abort        (rw_abort),
    .rw_half         (rw_half),
    .rw_address      (rw_address),
    .rw_rbsp_len     (rw_rbsp_len),
    .rw_ep_total     (rw_ep_total),
    .rw_mb_end       (rw_mb_end),
    .rw_hdr_end      (rw_hdr_end),
    .rw_base         (rw_base),
    .rd_req          (buf_rd_req),
    .rd_addr         (buf_rd_addr),
    .rd_gnt          (buf_rd_gnt),
    .rd_data         (buf_rd_data),
    .rd_valid        (buf_rd_valid),
    .slice_ready     (slice_ready),
    .slice_len       (slice_len),
    .slice_data      (slice_data),
    .slice_data_valid(slice_data_valid),
    .slice_pop       (slice_pop),
    .busy            (busy_rewriter)
  );

  // The repacketizer only needs to know whether a byte is passed, renumbered, filled or
  // dropped. Bytes that are filled or dropped are never passed on, so they carry the selector's
  // marks of a run's fields and second packet, and the run's tag, through the delay.
  always_comb begin
    pkt_kind = KIND_DROP;
    if (pkt_class == CLASS_OTHER) begin
      pkt_kind = KIND_PASS;
    end else if (pkt_class == CLASS_MAIN) begin
      pkt_kind = KIND_MAIN;
    end else if ((pkt_class == CLASS_SPLICE) & !pkt_pusi) begin
      pkt_kind = KIND_SPLICE;
    end
  end

  // Bits 7:3 of bytes 0 to 2 of a SPLICE packet carry the MAIN PID sampled at its byte 2, for
  // the inserted packet that takes its place.
  always_comb begin
    pid_piece = 5'd0;
    if (pkt_kind == KIND_SPLICE) begin
      if (pkt_pos == 8'd0) begin
        pid_piece = pkt_pid_main[12:8];
      end else if (pkt_pos == 8'd1) begin
        pid_piece = pkt_pid_main[7:3];
      end else if (pkt_pos == 8'd2) begin
        pid_piece = {2'b00, pkt_pid_main[2:0]};
      end
    end
  end

  assign delay_data = ((pkt_kind == KIND_SPLICE) | (pkt_kind == KIND_DROP)) ? {pid_piece, delay_mark} : pkt_data;

  wme_packet_delay #(
    .DEPTH(PACKET_DELAY)
  ) u_packet_delay (
    .clk      (clk_lane),
    .rst_n    (rst_n),
    .run      (run),
    .in_valid (pkt_valid),
    .in_data  (delay_data),
    .in_start (pkt_start),
    .in_kind  (pkt_kind),
    .out_valid(late_valid),
    .out_data (late_data),
    .out_start(late_start),
    .out_kind (late_kind),
    .busy     (busy_delay)
  );

  wme_repacketizer u_repacketizer (
    .clk             (clk_lane),
    .rst_n           (rst_n),
    .pkt_valid       (late_valid),
    .pkt_data        (late_data),
    .pkt_start       (late_start),
    .pkt_kind        (late_kind),
    .slice_ready     (slice_ready),
    .slice_cut       (rw_abort),
    .slice_len       (slice_len),
    .slice_data      (slice_data),
    .slice_data_valid(slice_data_valid),
    .slice_pop       (slice_pop),
    .ts_out_data     (ts_out_data),
    .ts_out_valid    (ts_out_valid),
    .ts_out_start    (ts_out_start),
    .ts_out_ready    (ts_out_ready),
    .run             (run),
    .busy            (busy_repack)
  );

  // gather events in the pkg order
  assign events_lane[EV_SYNC_ERR]   = events_parser[0];
  assign events_lane[EV_CC_GAP]     = events_parser[1];
  assign events_lane[EV_PS_IGNORED] = events_nal[0];
  assign events_lane[EV_OVERFLOW]   = events_nal[1];
  assign events_lane[EV_SPLICED]    = events_selector[0];
  assign events_lane[EV_DROPPED]    = events_selector[1];
  assign events_lane[EV_INVALID]    = events_selector[2];
  assign events_lane[EV_TRUNCATED]  = events_selector[3];
  assign events_lane[EV_EARLY]      = events_selector[4];
  assign events_lane[EV_LATE]       = events_selector[5];
  assign events_lane[EV_FALLBACK]   = events_selector[6];

  // The event flops sit behind the lane gate and hold their value while it is shut,
  // so a pulse is passed on only while the lane clock runs.
  assign events = events_lane & {EVENTS{lane_enable}};

endmodule
