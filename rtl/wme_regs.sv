// Cambrils-WME configuration and status registers

module wme_regs
  import wme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         request,
  input  logic                         request_write,
  input  logic [7:0]                   request_address,
  input  logic [31:0]                  request_data,
  input  logic                         ring_up,
  output logic                         acknowledge,
  output logic [31:0]                  read_data,
  output logic                         main_up,

  input  logic                         mark_loaded,
  input  logic [7:0]                   mark_loaded_count,
  input  logic [7:0]                   mark_dropped_count,

  output logic [LANES-1:0]             cfg_enable,
  output logic [13*LANES-1:0]          cfg_pid_main,
  output logic [13*LANES-1:0]          cfg_pid_a,
  output logic [13*LANES-1:0]          cfg_pid_b,
  output logic [13*LANES-1:0]          cfg_pid_splice,
  output logic [4*LANES-1:0]           cfg_pid_write,

  input  logic [EVENTS*LANES-1:0]      lane_events,
  input  logic [STATUS_BITS*LANES-1:0] lane_status
);

  localparam logic [3:0]  REVISION      = 4'd0;
  localparam logic [23:0] ID_TAG        = 24'h574d45;

  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_MARK     = 8'h01;
  localparam logic [7:0]  ADDR_SCRATCH  = 8'h02;

  localparam logic [3:0]  OFS_CTRL       = 4'h0;
  localparam logic [3:0]  OFS_PID_MAIN   = 4'h1;
  localparam logic [3:0]  OFS_PID_A      = 4'h2;
  localparam logic [3:0]  OFS_PID_B      = 4'h3;
  localparam logic [3:0]  OFS_PID_SPLICE = 4'h4;
  localparam logic [3:0]  OFS_STATUS     = 4'h8;
  localparam logic [3:0]  OFS_SEGMENTS   = 4'h9;
  localparam logic [3:0]  OFS_ERRORS0    = 4'hA;
  localparam logic [3:0]  OFS_ERRORS1    = 4'hB;

  logic        request_sync;
  logic        ring_up_sync;
  logic        request_seen;
  logic [3:0]  settle;
  logic        take;
  logic        access_go;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        perform;
  logic        write_strobe;
  logic        read_strobe;

  logic [3:0]  offset;
  logic [31:0] scratch;
  logic [31:0] hub_word;
  logic [31:0] merged [LANES+1];
  logic [31:0] read_word;

  logic [EVENTS*LANES-1:0]      events;
  logic [STATUS_BITS*LANES-1:0] status;

  // synchronize the ring side
  wme_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  wme_sync u_ring_up_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ring_up),
    .q    (ring_up_sync)
  );

  // The ring side sees main_up up to three ring cycles late, so it may still raise a request
  // after a short main reset. Hold main_up low for 16 cycles and until the request is seen low,
  // so such a request is never taken and the ring side ends it as not ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle  <= 4'd0;
      main_up <= 1'b0;
    end else begin
      if (settle != 4'd15) begin
        settle <= settle + 4'd1;
      end
      if ((settle == 4'd15) & !request_sync) begin
        main_up <= 1'b1;
      end
    end
  end

  // take a rising request, access one cycle later unless the ring side has gone
  assign take    = request_sync & !request_seen & main_up & ring_up_sync;
  assign perform = access_go & request_sync & ring_up_sync;

  assign offset       = access_address[3:0];
  assign write_strobe = perform & access_write;
  assign read_strobe  = perform & !access_write;

  // detect the rising request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_go    <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_go    <= take;
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_sync | !ring_up_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // capture the held request
  always_ff @(posedge clk) begin
    if (take) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // register the lane links
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      status <= '0;
    end else begin
      events <= lane_events;
      status <= lane_status;
    end
  end

  // hub registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (write_strobe & (access_address == ADDR_SCRATCH)) begin
      scratch <= access_data;
    end
  end

  always_comb begin
    case (access_address)
      ADDR_ID:      hub_word = {ID_TAG, 4'(LANES), REVISION};
      ADDR_MARK:    hub_word = {8'd0, mark_dropped_count, mark_loaded_count, 7'd0, mark_loaded};
      ADDR_SCRATCH: hub_word = scratch;
      default:      hub_word = 32'd0;
    endcase
  end

  // lane registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [3:0] BLOCK = 4'(lane + 1);

    logic                     select;
    logic                     write_block;
    logic [12:0]              pid_main;
    logic [12:0]              pid_a;
    logic [12:0]              pid_b;
    logic [12:0]              pid_splice;
    logic [3:0]               pid_write;
    logic                     fallback;
    logic [31:0]              segments;
    logic [31:0]              errors0;
    logic [31:0]              errors1;
    logic [EVENTS-1:0]        event_pulse;
    logic [STATUS_BITS-1:0]   state;
    logic                     enable;
    logic [31:0]              ctrl_word;
    logic [31:0]              status_word;
    logic [31:0]              word;

    assign select      = access_address[7:4] == BLOCK;
    assign write_block = write_strobe & select;
    assign event_pulse = events[EVENTS*lane +: EVENTS];
    assign state       = status[STATUS_BITS*lane +: STATUS_BITS];

    // configuration
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable           <= 1'b0;
        pid_main         <= 13'h1fff;
        pid_a            <= 13'h1fff;
        pid_b            <= 13'h1fff;
        pid_splice       <= 13'h1fff;
      end else if (write_block) begin
        case (offset)
          OFS_CTRL:       enable           <= access_data[0];
          OFS_PID_MAIN:   pid_main         <= access_data[12:0];
          OFS_PID_A:      pid_a            <= access_data[12:0];
          OFS_PID_B:      pid_b            <= access_data[12:0];
          OFS_PID_SPLICE: pid_splice       <= access_data[12:0];
          default:        ;
        endcase
      end
    end

    // Pulse every PID write to the lane beside the new value, so that the class's context
    // is dropped even when the value is unchanged.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pid_write <= 4'd0;
      end else begin
        pid_write[0] <= write_block & (offset == OFS_PID_MAIN);
        pid_write[1] <= write_block & (offset == OFS_PID_A);
        pid_write[2] <= write_block & (offset == OFS_PID_B);
        pid_write[3] <= write_block & (offset == OFS_PID_SPLICE);
      end
    end

    assign cfg_pid_write[4*lane +: 4] = pid_write;

    assign cfg_enable[lane]              = enable;
    assign cfg_pid_main[13*lane +: 13]   = pid_main;
    assign cfg_pid_a[13*lane +: 13]      = pid_a;
    assign cfg_pid_b[13*lane +: 13]      = pid_b;
    assign cfg_pid_splice[13*lane +: 13] = pid_splice;

    // sticky fallback flag, the clear wins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fallback <= 1'b0;
      end else if (write_block & (offset == OFS_STATUS) & access_data[0]) begin
        fallback <= 1'b0;
      end else if (event_pulse[EV_FALLBACK]) begin
        fallback <= 1'b1;
      end
    end

    // segment counters, the clear wins
    for (genvar field = 0; field < 2; field++) begin : g_segments
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          segments[16*field +: 16] <= 16'd0;
        end else if (write_block & (offset == OFS_SEGMENTS)) begin
          segments[16*field +: 16] <= 16'd0;
        end else if (event_pulse[EV_SPLICED + field] & !(&segments[16*field +: 16])) begin
          segments[16*field +: 16] <= segments[16*field +: 16] + 16'd1;
        end
      end
    end

    // error counters, the clear wins
    for (genvar field = 0; field < 4; field++) begin : g_errors
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          errors0[8*field +: 8] <= 8'd0;
        end else if (write_block & (offset == OFS_ERRORS0)) begin
          errors0[8*field +: 8] <= 8'd0;
        end else if (event_pulse[EV_SYNC_ERR + field] & !(&errors0[8*field +: 8])) begin
          errors0[8*field +: 8] <= errors0[8*field +: 8] + 8'd1;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          errors1[8*field +: 8] <= 8'd0;
        end else if (write_block & (offset == OFS_ERRORS1)) begin
          errors1[8*field +: 8] <= 8'd0;
        end else if (event_pulse[EV_INVALID + field] & !(&errors1[8*field +: 8])) begin
          errors1[8*field +: 8] <= errors1[8*field +: 8] + 8'd1;
        end
      end
    end

    // select the lane word
    assign ctrl_word   = {31'd0, enable};
    assign status_word = {state[21:6], 9'd0, state[5:0], fallback};

    always_comb begin
      case (offset)
        OFS_CTRL:       word = ctrl_word;
        OFS_PID_MAIN:   word = {19'd0, pid_main};
        OFS_PID_A:      word = {19'd0, pid_a};
        OFS_PID_B:      word = {19'd0, pid_b};
        OFS_PID_SPLICE: word = {19'd0, pid_splice};
        OFS_STATUS:     word = status_word;
        OFS_SEGMENTS:   word = segments;
        OFS_ERRORS0:    word = errors0;
        OFS_ERRORS1:    word = errors1;
        default:        word = 32'd0;
      endcase
    end

    // merge the read word
    assign merged[lane + 1] = merged[lane] | (select ? word : 32'd0);
  end

  assign merged[0] = (access_address[7:4] == 4'd0) ? hub_word : 32'd0;
  assign read_word = merged[LANES];

  // hold the read data for the ring side
  always_ff @(posedge clk) begin
    if (read_strobe) begin
      read_data <= read_word;
    end
  end

endmodule
