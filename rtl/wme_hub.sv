// Cambrils-WME hub

module wme_hub
  import wme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,

  input  logic [31:0]                  mark_data,
  input  logic                         mark_valid,
  input  logic                         mark_first,
  output logic                         mark_ready,

  input  logic [7:0]                   ring_in_data,
  input  logic                         ring_in_frame,
  output logic [7:0]                   ring_out_data,
  output logic                         ring_out_frame,

  output logic [LANES-1:0]             cfg_enable,
  output logic [13*LANES-1:0]          cfg_pid_main,
  output logic [13*LANES-1:0]          cfg_pid_a,
  output logic [13*LANES-1:0]          cfg_pid_b,
  output logic [13*LANES-1:0]          cfg_pid_splice,
  output logic [4*LANES-1:0]           cfg_pid_write,
  input  logic [EVENTS*LANES-1:0]      lane_events,
  input  logic [STATUS_BITS*LANES-1:0] lane_status,
  input  logic [LANES-1:0]             lane_mark_req,
  input  logic [7*LANES-1:0]           lane_mark_index,
  output logic [LANES-1:0]             lane_mark_ack,
  output logic [LANES-1:0]             lane_mark_bit
);

  // ring to register handshake
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        ring_up;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        main_up;

  // mark state for the MARK register
  logic        mark_loaded;
  logic [7:0]  mark_loaded_count;
  logic [7:0]  mark_dropped_count;

  wme_mark #(
    .LANES(LANES)
  ) u_mark (
    .clk            (clk),
    .rst_n          (rst_n),
    .mark_data      (mark_data),
    .mark_valid     (mark_valid),
    .mark_first     (mark_first),
    .mark_ready     (mark_ready),
    .lane_mark_req  (lane_mark_req),
    .lane_mark_index(lane_mark_index),
    .lane_mark_ack  (lane_mark_ack),
    .lane_mark_bit  (lane_mark_bit),
    .mark_loaded    (mark_loaded),
    .loaded_count   (mark_loaded_count),
    .dropped_count  (mark_dropped_count)
  );

  wme_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .ring_up        (ring_up),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .main_up        (main_up)
  );

  wme_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .ring_up           (ring_up),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .main_up           (main_up),
    .mark_loaded       (mark_loaded),
    .mark_loaded_count (mark_loaded_count),
    .mark_dropped_count(mark_dropped_count),
    .cfg_enable        (cfg_enable),
    .cfg_pid_main      (cfg_pid_main),
    .cfg_pid_a         (cfg_pid_a),
    .cfg_pid_b         (cfg_pid_b),
    .cfg_pid_splice    (cfg_pid_splice),
    .cfg_pid_write     (cfg_pid_write),
    .lane_events       (lane_events),
    .lane_status       (lane_status)
  );

endmodule
