// Cambrils-WME watermark splicer

module wme
  import wme_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  input  logic [8*LANES-1:0]   ts_in_data,
  input  logic [LANES-1:0]     ts_in_valid,
  input  logic [LANES-1:0]     ts_in_start,
  output logic [LANES-1:0]     ts_in_ready,

  output logic [8*LANES-1:0]   ts_out_data,
  output logic [LANES-1:0]     ts_out_valid,
  output logic [LANES-1:0]     ts_out_start,
  input  logic [LANES-1:0]     ts_out_ready,

  input  logic [31:0]          mark_data,
  input  logic                 mark_valid,
  input  logic                 mark_first,
  output logic                 mark_ready,

  input  logic [7:0]           ring_in_data,
  input  logic                 ring_in_frame,
  output logic [7:0]           ring_out_data,
  output logic                 ring_out_frame,

  input  logic                 scan_en,
  input  logic [2*LANES+1:0]   scan_in,
  output logic [2*LANES+1:0]   scan_out
);

  logic main_rst_n;
  logic ring_domain_rst_n;

  logic [LANES-1:0]             cfg_enable;
  logic [13*LANES-1:0]          cfg_pid_main;
  logic [13*LANES-1:0]          cfg_pid_a;
  logic [13*LANES-1:0]          cfg_pid_b;
  logic [13*LANES-1:0]          cfg_pid_splice;
  logic [4*LANES-1:0]           cfg_pid_write;
  logic [EVENTS*LANES-1:0]      lane_events;
  logic [STATUS_BITS*LANES-1:0] lane_status;
  logic [LANES-1:0]             lane_mark_req;
  logic [7*LANES-1:0]           lane_mark_index;
  logic [LANES-1:0]             lane_mark_ack;
  logic [LANES-1:0]             lane_mark_bit;

  // reset synchronizers, one per domain
  wme_reset_sync u_main_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (scan_en),
    .rst_out_n(main_rst_n)
  );

  wme_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .test_en  (scan_en),
    .rst_out_n(ring_domain_rst_n)
  );

  wme_hub #(
    .LANES(LANES)
  ) u_hub (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .mark_data      (mark_data),
    .mark_valid     (mark_valid),
    .mark_first     (mark_first),
    .mark_ready     (mark_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cfg_enable     (cfg_enable),
    .cfg_pid_main   (cfg_pid_main),
    .cfg_pid_a      (cfg_pid_a),
    .cfg_pid_b      (cfg_pid_b),
    .cfg_pid_splice (cfg_pid_splice),
    .cfg_pid_write  (cfg_pid_write),
    .lane_events    (lane_events),
    .lane_status    (lane_status),
    .lane_mark_req  (lane_mark_req),
    .lane_mark_index(lane_mark_index),
    .lane_mark_ack  (lane_mark_ack),
    .lane_mark_bit  (lane_mark_bit)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wme_lane u_lane (
      .clk           (clk),
      .rst_n         (main_rst_n),
      .scan_en       (scan_en),
      .ts_in_data    (ts_in_data[8*lane +: 8]),
      .ts_in_valid   (ts_in_valid[lane]),
      .ts_in_start   (ts_in_start[lane]),
      .ts_in_ready   (ts_in_ready[lane]),
      .ts_out_data   (ts_out_data[8*lane +: 8]),
      .ts_out_valid  (ts_out_valid[lane]),
      .ts_out_start  (ts_out_start[lane]),
      .ts_out_ready  (ts_out_ready[lane]),
      .cfg_enable    (cfg_enable[lane]),
      .cfg_pid_main  (cfg_pid_main[13*lane +: 13]),
      .cfg_pid_a     (cfg_pid_a[13*lane +: 13]),
      .cfg_pid_b     (cfg_pid_b[13*lane +: 13]),
      .cfg_pid_splice(cfg_pid_splice[13*lane +: 13]),
      .cfg_pid_write (cfg_pid_write[4*lane +: 4]),
      .events        (lane_events[EVENTS*lane +: EVENTS]),
      .status        (lane_status[STATUS_BITS*lane +: STATUS_BITS]),
      .mark_req      (lane_mark_req[lane]),
      .mark_index    (lane_mark_index[7*lane +: 7]),
      .mark_ack      (lane_mark_ack[lane]),
      .mark_bit      (lane_mark_bit[lane])
    );
  end

  // Scan chains are stitched by the flow after placement, which rewires these outputs.
  assign scan_out = '0;

endmodule
