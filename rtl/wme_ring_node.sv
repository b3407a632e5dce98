// Cambrils-WME register ring node

module wme_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  output logic        ring_up,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        main_up
);

  localparam logic [1:0] COMMAND_WRITE = 2'b01;
  localparam logic [1:0] COMMAND_READ  = 2'b10;
  localparam logic [4:0] NODE_ID       = 5'd1;

  logic        acknowledge_sync;
  logic        main_up_sync;

  logic [2:0]  position;
  logic        frame_read;
  logic        frame_write;
  logic        pending;
  logic        read_current;
  logic        word_ready;
  logic [31:0] read_word;
  logic [31:0] reply;

  logic        header_read;
  logic        header_write;
  logic        address_byte;
  logic        data_byte;
  logic        last_byte;
  logic        free;
  logic        read_accept;
  logic        read_drop;
  logic        write_issue;
  logic        issue;
  logic        complete;
  logic        reply_ok;

  // synchronize the main side
  wme_sync u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // Start from "main up" after a ring reset, so that a frame in the first cycle
  // after a ring reset alone is served. When the main domain is in reset too,
  // the request that this may raise ends not ready two cycles later.
  wme_sync #(
    .RESET_VALUE(1'b1)
  ) u_main_up_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (main_up),
    .q    (main_up_sync)
  );

  // decode the byte in flight
  assign header_read  = ring_in_frame & (ring_in_data[7:6] == COMMAND_READ) & (ring_in_data[4:0] == NODE_ID);
  assign header_write = ring_in_frame & (ring_in_data[7:6] == COMMAND_WRITE) & (ring_in_data[4:0] == NODE_ID);
  assign address_byte = !ring_in_frame & (position == 3'd1);
  assign data_byte    = !ring_in_frame & (position >= 3'd2);
  assign last_byte    = !ring_in_frame & (position == 3'd5);

  // A frame is taken at its address byte, once the previous request has been acknowledged.
  // The return to zero of that handshake may still be running, so a new request can wait in pending.
  assign free        = !request & !pending & main_up_sync;
  assign read_accept = address_byte & frame_read & free;
  assign read_drop   = address_byte & frame_read & !free;
  assign write_issue = last_byte & frame_write & main_up_sync;
  assign issue       = read_accept | write_issue;
  assign complete    = request & acknowledge_sync;
  assign reply_ok    = word_ready & main_up_sync;

  // track the frame position
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position    <= 3'd0;
      frame_read  <= 1'b0;
      frame_write <= 1'b0;
    end else if (ring_in_frame) begin
      position    <= 3'd1;
      frame_read  <= header_read;
      frame_write <= header_write;
    end else if (position != 3'd0) begin
      position <= (position == 3'd5) ? 3'd0 : position + 3'd1;
      if (last_byte) begin
        frame_read  <= 1'b0;
        frame_write <= 1'b0;
      end else if (address_byte & !free) begin
        frame_write <= 1'b0;
      end
    end
  end

  // capture the held request
  always_ff @(posedge ring_clk) begin
    if (address_byte & (frame_read | frame_write) & free) begin
      request_address <= ring_in_data;
      request_write   <= frame_write;
    end
    if (data_byte & frame_write) begin
      request_data <= {request_data[23:0], ring_in_data};
    end
  end

  // run the four-phase handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
      if (issue) begin
        request <= !acknowledge_sync;
        pending <= acknowledge_sync;
      end else if (pending) begin
        request <= main_up_sync & !acknowledge_sync;
        pending <= main_up_sync & acknowledge_sync;
      end else if (complete | !main_up_sync) begin
        request <= 1'b0;
      end
    end
  end

  // take the read word after the acknowledge
  always_ff @(posedge ring_clk) begin
    if (complete & !request_write) begin
      read_word <= read_data;
    end
  end

  // follow which read the next reply belongs to
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_current <= 1'b0;
      word_ready   <= 1'b0;
    end else if (read_accept | read_drop) begin
      read_current <= read_accept;
      word_ready   <= 1'b0;
    end else if (complete & !request_write) begin
      word_ready <= read_current;
    end
  end

  // load the reply at the header
  always_ff @(posedge ring_clk) begin
    if (header_read) begin
      reply <= reply_ok ? read_word : 32'd0;
    end else if (data_byte & frame_read) begin
      reply <= {reply[23:0], 8'd0};
    end
  end

  // forward every byte one cycle later
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= ring_in_frame;
      if (header_read) begin
        ring_out_data <= {ring_in_data[7:6], reply_ok, ring_in_data[4:0]};
      end else if (data_byte & frame_read) begin
        ring_out_data <= reply[31:24];
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
