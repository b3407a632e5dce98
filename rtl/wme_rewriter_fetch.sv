// Rewriter slice buffer reader

module wme_rewriter_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        flush,
  input  logic        enable,
  input  logic        half,
  input  logic [7:0]  base,

  output logic        rd_req,
  output logic [8:0]  rd_addr,
  input  logic        rd_gnt,
  input  logic [31:0] rd_data,
  input  logic        rd_valid,

  output logic [31:0] word,
  output logic        word_valid,
  input  logic        word_pop,

  output logic        busy
);

  localparam logic [1:0] DEPTH = 2'd3;

  logic [7:0]  address;
  logic [1:0]  credit;
  logic [1:0]  inflight;
  logic [1:0]  stale;
  logic [1:0]  count;
  logic [31:0] entry1;
  logic [31:0] entry2;

  logic        take;
  logic        drop;
  logic [1:0]  inflight_next;
  logic [1:0]  count_next;
  logic [1:0]  slot;

  assign rd_req  = enable & run & (credit != DEPTH);
  assign rd_addr = {half, address};

  // sort returning words into kept and stale
  assign drop          = rd_valid & (stale != 2'd0);
  assign take          = rd_valid & (stale == 2'd0) & !flush;
  assign inflight_next = inflight + {1'b0, rd_gnt} - {1'b0, rd_valid};
  assign count_next    = flush ? 2'd0 : count + {1'b0, take} - {1'b0, word_pop};
  assign slot          = count - {1'b0, word_pop};

  // issue reads while the queue has room for their data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 8'd0;
      credit  <= 2'd0;
    end else if (run) begin
      // A variant starts anywhere in its half and wraps at its end.
      if (flush) begin
        address <= base;
        credit  <= 2'd0;
      end else begin
        address <= address + {7'd0, rd_gnt};
        credit  <= credit + {1'b0, rd_gnt} - {1'b0, word_pop};
      end
    end
  end

  // Returning words are written whatever run is, because the buffer holds a read
  // word for one cycle only. Reads still out at a flush are counted as stale and
  // dropped when they return, since they come back in order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= 2'd0;
      stale    <= 2'd0;
      count    <= 2'd0;
    end else begin
      inflight <= inflight_next;
      count    <= count_next;
      if (flush) begin
        stale <= inflight_next;
      end else begin
        stale <= stale - {1'b0, drop};
      end
    end
  end

  // keep the oldest word in front
  always_ff @(posedge clk) begin
    if (word_pop) begin
      word   <= (take && slot == 2'd0) ? rd_data : entry1;
      entry1 <= (take && slot == 2'd1) ? rd_data : entry2;
      entry2 <= rd_data;
    end else if (take) begin
      case (count)
        2'd0:    word   <= rd_data;
        2'd1:    entry1 <= rd_data;
        default: entry2 <= rd_data;
      endcase
    end
  end

  assign word_valid = count != 2'd0;
  assign busy       = inflight != 2'd0;

endmodule
