// Decoder FIFO with admission

module wme_nal_fifo
  import wme_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,

  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic [1:0] in_bank,
  input  logic       in_first,
  input  logic       in_last,
  input  logic       in_empty,

  input  logic       take,
  input  logic       skip,
  output logic       head_valid,
  output logic [7:0] head_data,
  output logic [1:0] head_bank,
  output logic       head_first,
  output logic       head_last,
  output logic       head_empty,

  output logic       ev_overflow,
  output logic       busy
);

  localparam int         DEPTH = 224;
  localparam int         WIDTH = 13;
  localparam int         RUNS  = 4;
  localparam logic [7:0] LAST  = 8'(DEPTH - 1);

  // entry {data, bank, first, last, empty}; an empty entry carries the cut flag in data bit 0
  logic [WIDTH-1:0] memory [DEPTH];
  logic [7:0]       write_pointer;
  logic [7:0]       read_pointer;
  logic [7:0]       stored;
  logic             full;

  // admission state per bank, with the end marker and the start markers still to be pushed
  logic       admitted [3];
  logic       closed   [3];
  logic [6:0] count    [3];
  logic [6:0] limit    [3];
  logic       mark     [3];
  logic       mark_cut [3];
  logic [7:0] starts   [3];
  logic [2:0] pending;

  logic       now_admitted;
  logic       now_closed;
  logic [6:0] now_count;
  logic [6:0] now_limit;
  logic       wanted;
  logic       blocked;
  logic       push_data;
  logic       overflow;
  logic       lost_start;
  logic       lost_marker;
  logic       push_mark;
  logic       push_start;
  logic [2:0] start_add;
  logic [2:0] start_sub;
  logic [1:0] mark_bank;
  logic       push;
  logic [WIDTH-1:0] push_entry;
  logic       load_head;

  // Starts of the runs held behind the head, a run being the entries of one NAL unit
  // between two entries of other banks. A skip drops the rest of the head's run at once.
  logic [7:0] run_start [RUNS];
  logic [2:0] runs;
  logic       runs_lost;
  logic [7:0] lost_run;
  logic       run_dropped;
  logic [1:0] push_bank;
  logic       run_begins;
  logic       skipping;
  logic       skip_all;
  logic [7:0] skipped;
  logic [7:0] taken;
  logic       run_reached;

  assign full = (stored + {7'd0, head_valid}) == 8'(DEPTH);

  // admission of the entry from the byte layer
  always_comb begin
    now_admitted = admitted[in_bank];
    now_closed   = closed[in_bank];
    now_count    = count[in_bank];
    now_limit    = limit[in_bank];
    if (in_first) begin
      now_closed = 1'b0;
      now_count  = 7'd0;
      if (in_bank == 2'd0) begin
        now_admitted = (in_data[4:0] == 5'd7) | (in_data[4:0] == 5'd8);
        now_limit    = (in_data[4:0] == 5'd7) ? 7'd95 : 7'd31;
      end else begin
        now_admitted = (in_data[4:0] == 5'd1) | (in_data[4:0] == 5'd5);
        now_limit    = 7'd63;
      end
    end
    wanted      = in_valid & now_admitted & !now_closed;
    blocked     = full | pending[in_bank];
    push_data   = wanted & !blocked;
    overflow    = wanted & blocked & !in_empty;
    lost_start  = wanted & blocked & in_first;
    lost_marker = wanted & full & !pending[in_bank] & !in_first;
  end

  // A NAL unit whose first byte is not admitted still reaches the decoder as an empty unit, so the
  // decoder gives one result for every slice NAL unit. Markers wait behind the bank's end marker.
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      pending[b] = mark[b] | (starts[b] != 8'd0);
    end
  end

  // pending markers go out when the port is free
  always_comb begin
    push_mark = 1'b0;
    mark_bank = 2'd0;
    if (!push_data && !full) begin
      if (pending[0]) begin
        push_mark = 1'b1;
        mark_bank = 2'd0;
      end else if (pending[1]) begin
        push_mark = 1'b1;
        mark_bank = 2'd1;
      end else if (pending[2]) begin
        push_mark = 1'b1;
        mark_bank = 2'd2;
      end
    end
    push       = push_data | push_mark;
    push_start = push_mark & !mark[mark_bank];
    if (push_data) begin
      push_entry = {in_data, in_bank, in_first, in_last | (now_count == now_limit), in_empty};
    end else begin
      push_entry = {7'd0, push_start | mark_cut[mark_bank], mark_bank, push_start, 1'b1, 1'b1};
    end
  end

  // count lost starts in and pushed start markers out, holding at the top
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      start_add[b] = lost_start & (in_bank == 2'(b)) & (starts[b] != 8'hff);
      start_sub[b] = push_start & (mark_bank == 2'(b));
    end
  end

  // A new run starts at a unit's first entry and at a change of bank.
  assign run_begins = push & (push_entry[2] | (push_entry[4:3] != push_bank));

  // Skip to the oldest run start held, or drop every entry when the head's run is the only
  // one stored. Once a run start was lost to a full list, only the starts held are used
  // until the head reaches the last start lost. A skip only moves the read pointer, and the
  // head is loaded from it in the next cycle, so the decoder's take stays off the memory's
  // read multiplexer.
  assign skipping     = take & skip & ((runs != 3'd0) | !runs_lost);
  assign skip_all     = skipping & (runs == 3'd0);
  assign skipped      = (run_start[0] >= read_pointer) ? run_start[0] - read_pointer
                                                       : run_start[0] + 8'(DEPTH) - read_pointer;
  assign load_head    = (!head_valid | take) & (stored != 8'd0) & !skipping;
  assign run_reached  = load_head & (runs != 3'd0) & (read_pointer == run_start[0]);
  assign taken        = skip_all ? stored : (skipping ? skipped : {7'd0, load_head});
  assign run_dropped  = run_begins & (runs_lost | (runs == 3'(RUNS) & !run_reached));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        admitted[i]   <= 1'b0;
        closed[i]     <= 1'b0;
        count[i]      <= 7'd0;
        limit[i]      <= 7'd0;
        mark[i]       <= 1'b0;
        mark_cut[i]   <= 1'b0;
        starts[i]     <= 8'd0;
      end
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      stored        <= 8'd0;
      head_valid    <= 1'b0;
      push_bank     <= 2'd0;
      runs          <= 3'd0;
      runs_lost     <= 1'b0;
      lost_run      <= 8'd0;
    end else if (run) begin
      if (in_valid) begin
        admitted[in_bank] <= now_admitted;
        limit[in_bank]    <= now_limit;
        closed[in_bank]   <= now_closed;
        count[in_bank]    <= now_count;
        if (push_data) begin
          count[in_bank]  <= now_count + 7'd1;
          closed[in_bank] <= in_last | (now_count == now_limit);
        end
        if (wanted && blocked) begin
          closed[in_bank] <= 1'b1;
        end
        if (lost_marker) begin
          mark[in_bank]     <= 1'b1;
          mark_cut[in_bank] <= !in_empty;
        end
      end
      if (push_mark) begin
        mark[mark_bank] <= 1'b0;
      end
      for (int b = 0; b < 3; b++) begin
        starts[b] <= starts[b] + {7'd0, start_add[b]} - {7'd0, start_sub[b]};
      end
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? 8'd0 : write_pointer + 8'd1;
        push_bank     <= push_entry[4:3];
      end
      if (skip_all) begin
        read_pointer <= write_pointer;
      end else if (skipping) begin
        read_pointer <= run_start[0];
      end else if (load_head) begin
        read_pointer <= (read_pointer == LAST) ? 8'd0 : read_pointer + 8'd1;
      end
      stored <= stored + {7'd0, push} - taken;
      if (load_head) begin
        head_valid <= 1'b1;
      end else if (take) begin
        head_valid <= 1'b0;
      end

      // count the run starts held, and stop adding once one is lost
      if (run_reached && !(run_begins && !run_dropped)) begin
        runs <= runs - 3'd1;
      end else if (!run_reached && run_begins && !run_dropped) begin
        runs <= runs + 3'd1;
      end
      if (run_dropped) begin
        runs_lost <= 1'b1;
        lost_run  <= write_pointer;
      end else if (load_head && read_pointer == lost_run) begin
        runs_lost <= 1'b0;
      end
    end
  end

  // Shift the run starts down as the head reaches the oldest, and add the new one behind.
  logic [2:0] run_slot;

  assign run_slot = run_reached ? runs - 3'd1 : runs;

  always_ff @(posedge clk) begin
    if (run) begin
      for (int k = 0; k < RUNS; k++) begin
        if (run_begins && !run_dropped && run_slot == 3'(k)) begin
          run_start[k] <= write_pointer;
        end else if (run_reached && k < RUNS - 1) begin
          run_start[k] <= run_start[k+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run && push) begin
      memory[write_pointer] <= push_entry;
    end
    if (run && load_head) begin
      {head_data, head_bank, head_first, head_last, head_empty} <= memory[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overflow <= 1'b0;
    end else begin
      ev_overflow <= overflow & run;
    end
  end

  assign busy = head_valid | (stored != 8'd0) | (pending != 3'd0) | ev_overflow;

endmodule
