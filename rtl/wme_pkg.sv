// Cambrils-WME shared constants

package wme_pkg;

  // packet classes
  localparam logic [2:0] CLASS_OTHER  = 3'd0;
  localparam logic [2:0] CLASS_MAIN   = 3'd1;
  localparam logic [2:0] CLASS_A      = 3'd2;
  localparam logic [2:0] CLASS_B      = 3'd3;
  localparam logic [2:0] CLASS_SPLICE = 3'd4;

  // what the repacketizer does with a byte, given at the packet delay's input
  localparam logic [1:0] KIND_PASS   = 2'd0;
  localparam logic [1:0] KIND_MAIN   = 2'd1;
  localparam logic [1:0] KIND_SPLICE = 2'd2;
  localparam logic [1:0] KIND_DROP   = 2'd3;

  // stages of the packet delay, the rewriter's longest time from the splice fields to the slice
  localparam int PACKET_DELAY = 141;

  // lane events counted by the hub
  localparam int EV_SYNC_ERR    = 0;
  localparam int EV_CC_GAP      = 1;
  localparam int EV_PS_IGNORED  = 2;
  localparam int EV_OVERFLOW    = 3;
  localparam int EV_SPLICED     = 4;
  localparam int EV_DROPPED     = 5;
  localparam int EV_INVALID     = 6;
  localparam int EV_TRUNCATED   = 7;
  localparam int EV_EARLY       = 8;
  localparam int EV_LATE        = 9;
  localparam int EV_FALLBACK    = 10;
  localparam int EVENTS         = 11;

  // lane status bits: selected half, spliced, valid[1:0], gap[1:0], segment[15:0]
  localparam int STATUS_BITS    = 22;

  // context RAM map
  localparam logic [7:0] CTX_PPS_BASE   = 8'd0;
  localparam logic [7:0] CTX_SPS_BASE   = 8'd128;
  localparam logic [7:0] CTX_CLASS_BASE = 8'd192;
  localparam logic [7:0] CTX_SAVE_BASE  = 8'd200;

endpackage
