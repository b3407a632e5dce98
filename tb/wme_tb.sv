// Cambrils-WME top-level testbench

`timescale 1ns/1ps

module wme_tb;

  localparam int LANES = 3;
  localparam int LATENCY = 149;
  localparam int RING_LATENCY = 1;
  localparam int MAX_ENTRIES = 65536;
  localparam int FRAME_SPACING = 12;
  localparam int PACKET_BYTES = 188;
  localparam int HISTORY = 8;
  localparam int HOLD_LIMIT = 200;
  localparam int MAX_WRITES = 64;
  localparam int LIVE_WRITE_CYCLES = 100;
  localparam logic [4:0] HUB_NODE = 5'h01;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_MARK = 8'h01;
  localparam logic [7:0] REG_SCRATCH = 8'h02;
  localparam logic [3:0] OFF_CTRL = 4'h0;
  localparam logic [3:0] OFF_PID_MAIN = 4'h1;
  localparam logic [3:0] OFF_PID_A = 4'h2;
  localparam logic [3:0] OFF_PID_B = 4'h3;
  localparam logic [3:0] OFF_PID_SPLICE = 4'h4;
  localparam logic [3:0] OFF_STATUS = 4'h8;
  localparam logic [3:0] OFF_SEGMENTS = 4'h9;
  localparam logic [3:0] OFF_ERRORS0 = 4'hA;
  localparam logic [3:0] OFF_ERRORS1 = 4'hB;

  localparam logic [3:0] REG_OFFSETS [9] = '{OFF_CTRL, OFF_PID_MAIN, OFF_PID_A, OFF_PID_B, OFF_PID_SPLICE,
                                             OFF_STATUS, OFF_SEGMENTS, OFF_ERRORS0, OFF_ERRORS1};
  localparam logic [3:0] UNLISTED_OFFSETS [7] = '{4'h5, 4'h6, 4'h7, 4'hC, 4'hD, 4'hE, 4'hF};
  localparam logic [4:0] OTHER_NODES [5] = '{5'h00, 5'h02, 5'h03, 5'h11, 5'h1F};
  localparam int FILE_SENTINEL = 32'h7EAD_0BAD;

  localparam int PEND_NONE = 0;
  localparam int PEND_KNOWN = 1;
  localparam int PEND_EITHER = 2;

  // ports
  logic                 clk;
  logic                 rst_n;
  logic                 ring_clk;
  logic                 ring_rst_n;
  logic [8*LANES-1:0]   ts_in_data;
  logic [LANES-1:0]     ts_in_valid;
  logic [LANES-1:0]     ts_in_start;
  logic [LANES-1:0]     ts_in_ready;
  logic [8*LANES-1:0]   ts_out_data;
  logic [LANES-1:0]     ts_out_valid;
  logic [LANES-1:0]     ts_out_start;
  logic [LANES-1:0]     ts_out_ready;
  logic [31:0]          mark_data;
  logic                 mark_valid;
  logic                 mark_first;
  logic                 mark_ready;
  logic [7:0]           ring_in_data;
  logic                 ring_in_frame;
  logic [7:0]           ring_out_data;
  logic                 ring_out_frame;
  logic                 scan_en;
  logic [2*LANES+1:0]   scan_in;
  logic [2*LANES+1:0]   scan_out;

  wme dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ts_in_data    (ts_in_data),
    .ts_in_valid   (ts_in_valid),
    .ts_in_start   (ts_in_start),
    .ts_in_ready   (ts_in_ready),
    .ts_out_data   (ts_out_data),
    .ts_out_valid  (ts_out_valid),
    .ts_out_start  (ts_out_start),
    .ts_out_ready  (ts_out_ready),
    .mark_data     (mark_data),
    .mark_valid    (mark_valid),
    .mark_first    (mark_first),
    .mark_ready    (mark_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run options
  string test_name;
  string case_dir;
  real   period_ns;
  real   ring_period_ns;
  int    seed;
  int    gap_mode;
  bit    stall_mode;
  int    revision;
  bit    exact_timing;
  int    trace_lane;
  bit    probe;
  longint trace_from;
  longint trace_to;

  // bookkeeping
  int    errors;
  int    error_prints;
  int    print_limit;
  longint cycle;
  longint ring_cycle;
  int unsigned rng_state;

  // lane input, one flat array per lane in steps of MAX_ENTRIES
  int    in_word [LANES*MAX_ENTRIES];
  int    out_word [LANES*MAX_ENTRIES];
  longint accept_cycle [LANES*MAX_ENTRIES];
  bit    hot_slot [LANES*MAX_ENTRIES];
  bit    edge_slot [LANES*MAX_ENTRIES];
  int    in_count [LANES];
  int    in_next [LANES];
  int    out_count [LANES];
  int    out_next [LANES];
  bit    generated [LANES];
  bit    stream_on;
  int    gap_left [LANES];
  int    stall_left [LANES];
  int    accepted [LANES];
  int    held_cycles [LANES];
  int    held_hot_cycles [LANES];

  // input rate of the case being played, and offered bytes that the lane did not take
  bit     rate_check;
  real    lowest_mbps;
  int     case_accepted [LANES];
  longint case_first_cycle [LANES];
  longint case_last_cycle [LANES];
  int     refused_cycles [LANES];
  int     refused_runs [LANES];
  longint refused_since [LANES];

  // directed traffic generator
  logic [12:0] gen_pid_main [LANES];
  logic [3:0]  gen_cc_main [LANES];
  logic [3:0]  gen_cc_other [LANES];
  bit          gen_gap_request [LANES];
  int          gen_gaps_sent [LANES];
  int          gen_packets [LANES];

  // A SPLICE run may hold the input after the last byte of a packet while its selection or its slice
  // is pending, up to HOLD_LIMIT cycles. hold_window marks the byte 0s where such a hold may come.
  bit          hold_window [LANES*MAX_ENTRIES];
  int          input_hold [LANES];
  int          longest_input_hold [LANES];

  // ring writes that a case places between two packets, and the input held for them
  int          write_slot [MAX_WRITES];
  int          write_address [MAX_WRITES];
  int          write_data [MAX_WRITES];
  int          write_total;
  int          pause_slot [LANES];
  int          forced_gap_slot [LANES];

  // ring writes that a case starts at an input byte while the input keeps running
  int          live_slot [MAX_WRITES];
  int          live_address [MAX_WRITES];
  int          live_data [MAX_WRITES];
  int          live_total;
  int          live_sent;
  int          live_case;
  longint      frame_end_cycle [256];

  // per-lane history for the stall checks, indexed by cycle modulo HISTORY
  bit    hist_held [LANES][HISTORY];
  bit    hist_offered [LANES][HISTORY];
  bit    hist_ready [LANES][HISTORY];
  bit    hist_dense [LANES][HISTORY];
  bit    hist_active [LANES][HISTORY];

  // main reset tracking
  int    main_since_release;
  bit    main_active;
  bit    main_abort;

  // mark link
  logic [32:0] mark_queue [$];
  int    mark_words [MAX_ENTRIES];
  int    mark_total;
  int    mark_sent_next;
  int    mark_words_sent;

  // ring transmit queue and checks
  logic [8:0]  ring_tx_byte [$];
  int          ring_tx_tag [$];
  logic [8:0]  ring_pipe_byte [RING_LATENCY];
  int          ring_pipe_tag [RING_LATENCY];
  bit          ring_pipe_live [RING_LATENCY];
  int          ring_since_release;
  int          ring_pending_bytes;
  int          frame_id;
  logic [8:0]  frame_expect_a [256][6];
  logic [8:0]  frame_expect_b [256][6];
  bit          frame_has_b [256];
  logic [8:0]  frame_got [256][6];
  string       frame_label [256];

  // register model and posted read state
  logic [31:0] reg_model [256];
  int          pend_state;
  logic [31:0] pend_value;
  logic [7:0]  pend_addr;
  int          ring_transfers;
  int          ring_reads_checked;

  // case configuration seen by the bench
  logic [31:0] cfg_ctrl [LANES];
  logic [12:0] cfg_pid_splice [LANES];
  int          regs_words [MAX_ENTRIES];
  int          cfg_words [MAX_ENTRIES];
  int          cfg_total;
  int          regs_total;
  int          file_buffer [MAX_ENTRIES];

  // helpers

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (error_prints < print_limit) begin
      $display("ERROR [%0t] %s", $realtime, message);
      error_prints++;
    end
  endfunction

  function automatic logic [7:0] lane_reg(int lane, logic [3:0] offset);
    return 8'(16 * (lane + 1)) + 8'(offset);
  endfunction

  function automatic logic [31:0] id_value();
    return {24'h574D45, 4'(LANES), 4'(revision)};
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(7.1);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // main domain: sample, decide and drive at the falling edge of clk
  always @(negedge clk) begin
    main_step();
  end

  function automatic bit slot_dense(int lane, int index);
    int base;
    base = lane * MAX_ENTRIES;
    if (generated[lane])
      return index + 1 < in_count[lane];
    if (index + 1 >= out_count[lane])
      return 1'b0;
    // idle cycles that the case puts before the next byte leave an empty slot
    if (in_word[base + (out_word[base + index + 1] >> 16)][15:12] != 4'd0)
      return 1'b0;
    return (out_word[base + index + 1] >> 16) == (out_word[base + index] >> 16) + 1;
  endfunction

  // The next byte to offer is byte 0 of a packet that a SPLICE run may hold.
  function automatic bit boundary_hold(int lane);
    int index;
    index = in_next[lane];
    return !generated[lane] && index > 0 && index < in_count[lane] && hold_window[lane * MAX_ENTRIES + index];
  endfunction

  function automatic void generate_packet(int lane);
    int base;
    int start;
    logic [12:0] pid;
    logic [3:0] cc;
    bit main_class;
    base = lane * MAX_ENTRIES;
    start = in_count[lane];
    if (start + PACKET_BYTES >= MAX_ENTRIES) begin
      fail($sformatf("lane %0d: directed traffic outgrew the bench memory", lane));
      return;
    end
    main_class = random_below(4) != 0 || gen_gap_request[lane];
    if (main_class) begin
      pid = gen_pid_main[lane];
      cc = gen_cc_main[lane];
      if (gen_gap_request[lane]) begin
        cc = cc + 4'd1;
        gen_gap_request[lane] = 1'b0;
        gen_gaps_sent[lane]++;
      end
      gen_cc_main[lane] = cc + 4'd1;
    end else begin
      pid = 13'h0777 + 13'(lane);
      cc = gen_cc_other[lane];
      gen_cc_other[lane] = cc + 4'd1;
    end
    in_word[base + start] = 32'h147;
    in_word[base + start + 1] = {24'd0, 3'b000, pid[12:8]};
    in_word[base + start + 2] = {24'd0, pid[7:0]};
    in_word[base + start + 3] = {24'd0, 4'b0001, cc};
    for (int i = 4; i < PACKET_BYTES; i++)
      in_word[base + start + i] = random_below(256);
    // passthrough: every byte leaves in its own slot
    for (int i = start; i < start + PACKET_BYTES; i++)
      out_word[base + i] = (i << 16) | (in_word[base + i] & 32'h1FF);
    in_count[lane] = start + PACKET_BYTES;
    out_count[lane] = in_count[lane];
    gen_packets[lane]++;
  endfunction

  function automatic int packet_byte(int lane, int index);
    int base;
    base = lane * MAX_ENTRIES;
    for (int k = 0; k < PACKET_BYTES && k <= index; k++)
      if (in_word[base + index - k][8])
        return k;
    return -1;
  endfunction

  // Called in the cycle that takes a byte which the lane left in earlier cycles.
  function automatic void refused_byte_taken(int lane);
    refused_runs[lane]++;
    if (rate_check)
      fail($sformatf("lane %0d: input byte %0d (byte %0d of its packet) offered from cycle %0d was taken in cycle %0d, %0d cycles late, although ts_out_ready stayed high",
                     lane, in_next[lane], packet_byte(lane, in_next[lane]), refused_since[lane], cycle,
                     cycle - refused_since[lane]));
    refused_since[lane] = -1;
  endfunction

  function automatic void main_step();
    logic [LANES-1:0] next_in_valid;
    logic [LANES-1:0] next_out_ready;
    logic [8*LANES-1:0] next_in_data;
    logic [LANES-1:0] next_in_start;
    int slot;
    int base;
    int head;
    int word;
    int h;
    int h1;
    int h2;
    bit in_reset_window;
    bit header_burst;

    cycle++;
    next_in_valid = '0;
    next_in_start = '0;
    next_in_data = '0;
    next_out_ready = '1;

    // follow the main reset
    if (!rst_n) begin
      main_since_release = 0;
      main_active = 1'b0;
    end else if (main_since_release < 1000) begin
      main_since_release++;
    end
    in_reset_window = !rst_n || !main_active;

    if (!rst_n && cycle > 3) begin
      if (ts_in_ready !== '0)
        fail($sformatf("ts_in_ready %b while rst_n is low", ts_in_ready));
      if (ts_out_valid !== '0)
        fail($sformatf("ts_out_valid %b while rst_n is low", ts_out_valid));
      if (mark_ready !== 1'b0)
        fail("mark_ready high while rst_n is low");
    end
    if (rst_n && !main_active && cycle > 3) begin
      if (main_since_release <= 3) begin
        if (ts_in_ready !== '0)
          fail($sformatf("ts_in_ready %b in cycle %0d after rst_n rose", ts_in_ready, main_since_release));
        if (ts_out_valid !== '0)
          fail($sformatf("ts_out_valid %b in cycle %0d after rst_n rose", ts_out_valid, main_since_release));
        if (mark_ready !== 1'b0)
          fail($sformatf("mark_ready high in cycle %0d after rst_n rose", main_since_release));
      end else if (ts_in_ready === '1 && mark_ready === 1'b1) begin
        main_active = 1'b1;
        $display("[%0t] main domain ready in cycle %0d after rst_n rose", $realtime, main_since_release);
      end else if (main_since_release >= 5) begin
        fail($sformatf("ts_in_ready %b mark_ready %b still low in cycle %0d after rst_n rose",
                       ts_in_ready, mark_ready, main_since_release));
        main_active = 1'b1;
      end
    end
    if (main_active && mark_ready !== 1'b1)
      fail("mark_ready low while the main domain is out of reset");

    // drop lane state at a main reset
    if (main_abort) begin
      main_abort = 1'b0;
      mark_queue.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        if (generated[lane]) begin
          in_count[lane] = in_next[lane];
          out_count[lane] = in_next[lane];
          out_next[lane] = in_next[lane];
        end
        stall_left[lane] = 0;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      base = lane * MAX_ENTRIES;
      h = int'(cycle % HISTORY);

      // take the output
      if (stall_mode && main_active) begin
        head = out_next[lane];
        if (stall_left[lane] > 0) begin
          stall_left[lane]--;
          next_out_ready[lane] = 1'b0;
        end else if (head < out_count[lane] && hot_slot[base + (out_word[base + head] >> 16)]) begin
          if (random_below(2) == 0) begin
            stall_left[lane] = random_below(4);
            next_out_ready[lane] = 1'b0;
          end
        end else if (head < out_count[lane] && edge_slot[base + (out_word[base + head] >> 16)]
                     && random_below(3) == 0) begin
          stall_left[lane] = random_below(3);
          next_out_ready[lane] = 1'b0;
        end else if (random_below(8) == 0) begin
          stall_left[lane] = random_below(6);
          next_out_ready[lane] = 1'b0;
        end
      end

      hist_held[lane][h] = 1'b0;
      hist_dense[lane][h] = 1'b0;
      if (main_active && ts_out_valid[lane] === 1'b1) begin
        head = out_next[lane];
        if (!next_out_ready[lane]) begin
          hist_held[lane][h] = 1'b1;
          held_cycles[lane]++;
          if (head < out_count[lane]) begin
            hist_dense[lane][h] = slot_dense(lane, head) && gap_mode == 0;
            if (hot_slot[base + (out_word[base + head] >> 16)])
              held_hot_cycles[lane]++;
          end
        end else if (head >= out_count[lane]) begin
          fail($sformatf("lane %0d: unexpected output byte %02h start %0b after %0d expected bytes, cycle %0d",
                         lane, ts_out_data[8*lane +: 8], ts_out_start[lane], out_count[lane], cycle));
        end else begin
          word = out_word[base + head];
          slot = word >> 16;
          if (ts_out_data[8*lane +: 8] !== word[7:0] || ts_out_start[lane] !== word[8])
            fail($sformatf("lane %0d: output byte %0d (slot %0d) is %02h start %0b, expected %02h start %0b, cycle %0d",
                           lane, head, slot, ts_out_data[8*lane +: 8], ts_out_start[lane], word[7:0], word[8], cycle));
          else if (exact_timing && slot < in_next[lane] && cycle != accept_cycle[base + slot] + LATENCY)
            fail($sformatf("lane %0d: output byte %0d (slot %0d) in cycle %0d, expected cycle %0d (accepted %0d + %0d)",
                           lane, head, slot, cycle, accept_cycle[base + slot] + LATENCY, accept_cycle[base + slot], LATENCY));
          else if (slot >= in_next[lane])
            fail($sformatf("lane %0d: output byte %0d (slot %0d, %02h start %0b) came as %02h start %0b in cycle %0d, before its input was accepted",
                           lane, head, slot, word[7:0], word[8], ts_out_data[8*lane +: 8], ts_out_start[lane], cycle));
          out_next[lane] = head + 1;
        end
      end

      // offer the input
      if (generated[lane] && stream_on && in_next[lane] >= in_count[lane])
        generate_packet(lane);
      hist_offered[lane][h] = 1'b0;
      if (stream_on && in_next[lane] < in_count[lane]) begin
        word = in_word[base + in_next[lane]];
        // leave out the idle cycles that the case puts before this byte, also inside a header
        if (word[15:12] != 4'd0 && forced_gap_slot[lane] != in_next[lane]) begin
          gap_left[lane] = int'(word[15:12]);
          forced_gap_slot[lane] = in_next[lane];
        end
        // bytes 1 and 2 follow byte 0 without a gap, as the interface requires
        header_burst = !word[8] && ((in_next[lane] >= 1 && in_word[base + in_next[lane] - 1][8])
                       || (in_next[lane] >= 2 && in_word[base + in_next[lane] - 2][8] && !in_word[base + in_next[lane] - 1][8]));
        if (gap_left[lane] > 0) begin
          gap_left[lane]--;
        end else if (header_burst) begin
          next_in_valid[lane] = 1'b1;
          next_in_data[8*lane +: 8] = word[7:0];
          next_in_start[lane] = word[8];
          hist_offered[lane][h] = 1'b1;
        end else if (gap_mode == 1 && random_below(4) == 0) begin
          gap_left[lane] = random_below(3);
        end else if (gap_mode == 2 && word[8] && random_below(3) == 0) begin
          gap_left[lane] = 20 + random_below(300);
        end else if (gap_mode == 2 && random_below(64) == 0) begin
          gap_left[lane] = random_below(40);
        end else begin
          next_in_valid[lane] = 1'b1;
          next_in_data[8*lane +: 8] = word[7:0];
          next_in_start[lane] = word[8];
          hist_offered[lane][h] = 1'b1;
        end
      end
      // hold the input for a ring write that the case places before this byte
      if (stream_on && in_next[lane] == pause_slot[lane]) begin
        next_in_valid[lane] = 1'b0;
        hist_offered[lane][h] = 1'b0;
      end
      if (in_reset_window) begin
        // Keep a byte offered through the reset, so that the first cycle of ts_in_ready takes it.
        if (stream_on && in_next[lane] < in_count[lane] && gap_left[lane] == 0) begin
          word = in_word[base + in_next[lane]];
          next_in_valid[lane] = 1'b1;
          next_in_data[8*lane +: 8] = word[7:0];
          next_in_start[lane] = word[8];
        end
      end
      hist_ready[lane][h] = ts_in_ready[lane] === 1'b1;
      hist_active[lane][h] = main_active;
      if (next_in_valid[lane] && ts_in_ready[lane] === 1'b1) begin
        if (!main_active && rst_n)
          $display("[%0t] lane %0d accepts its first byte in cycle %0d after rst_n rose", $realtime, lane, main_since_release);
        if (!rst_n)
          fail($sformatf("lane %0d: byte accepted while rst_n is low", lane));
        accept_cycle[base + in_next[lane]] = cycle;
        if (case_accepted[lane] == 0)
          case_first_cycle[lane] = cycle;
        case_last_cycle[lane] = cycle;
        case_accepted[lane]++;
        accepted[lane]++;
        if (refused_since[lane] >= 0)
          refused_byte_taken(lane);
        in_next[lane]++;
      end

      // count the cycles in which the lane leaves an offered byte
      if (main_active && next_in_valid[lane] && ts_in_ready[lane] !== 1'b1) begin
        if (refused_since[lane] < 0)
          refused_since[lane] = cycle;
        refused_cycles[lane]++;
      end

      // check the ready rules of the skid buffers
      h1 = int'((cycle - 1) % HISTORY);
      h2 = int'((cycle - 2) % HISTORY);
      if (main_active && hist_active[lane][h1] && hist_active[lane][h2]) begin
        if (ts_in_ready[lane] !== 1'b1 && !hist_held[lane][h2]) begin
          input_hold[lane]++;
          if (input_hold[lane] > longest_input_hold[lane])
            longest_input_hold[lane] = input_hold[lane];
          if (!boundary_hold(lane))
            fail($sformatf("lane %0d: ts_in_ready low in cycle %0d without a held output two cycles before, and not at a packet boundary inside a SPLICE run",
                           lane, cycle));
          else if (input_hold[lane] == HOLD_LIMIT + 1)
            fail($sformatf("lane %0d: ts_in_ready held low for more than %0d cycles before input byte %0d, cycle %0d",
                           lane, HOLD_LIMIT, in_next[lane], cycle));
        end
        if (ts_in_ready[lane] === 1'b1)
          input_hold[lane] = 0;
        if (hist_held[lane][h2] && hist_dense[lane][h2] && hist_offered[lane][h2] && hist_offered[lane][h1]
            && hist_ready[lane][h1] && hist_ready[lane][h])
          fail($sformatf("lane %0d: ts_in_ready still high two cycles after a held output in cycle %0d", lane, cycle - 2));
      end
    end

    // mark link
    if (mark_total > 0 && mark_sent_next < mark_total && stream_on
        && accepted[0] >= mark_words[1 + 5 * mark_sent_next]) begin
      for (int w = 0; w < 4; w++)
        mark_queue.push_back({w == 0, 32'(mark_words[2 + 5 * mark_sent_next + w])});
      $display("[%0t] mark %0d sent after %0d bytes of lane 0", $realtime, mark_sent_next, accepted[0]);
      mark_sent_next++;
    end
    mark_valid <= 1'b0;
    mark_first <= 1'b0;
    mark_data <= 32'(random32());
    if (mark_queue.size() > 0) begin
      mark_valid <= 1'b1;
      mark_first <= mark_queue[0][32];
      mark_data <= mark_queue[0][31:0];
      if (mark_ready === 1'b1) begin
        if (!rst_n)
          fail("mark word accepted while rst_n is low");
        void'(mark_queue.pop_front());
        mark_words_sent++;
      end
    end

    if (trace_lane >= 0 && cycle >= trace_from && cycle <= trace_to)
      $display("TRACE cycle %0d lane %0d: in valid %0b data %02h start %0b ready %0b | out valid %0b data %02h start %0b ready %0b | accepted %0d taken %0d",
               cycle, trace_lane, next_in_valid[trace_lane], next_in_data[8*trace_lane +: 8], next_in_start[trace_lane],
               ts_in_ready[trace_lane], ts_out_valid[trace_lane], ts_out_data[8*trace_lane +: 8], ts_out_start[trace_lane],
               next_out_ready[trace_lane], in_next[trace_lane], out_next[trace_lane]);
    ts_in_valid <= next_in_valid;
    ts_in_data <= next_in_data;
    ts_in_start <= next_in_start;
    ts_out_ready <= next_out_ready;
  endfunction

  // ring: sample, check and drive at the falling edge of ring_clk
  always @(negedge ring_clk) begin
    ring_step();
  end

  function automatic void ring_step();
    logic [8:0] got;
    logic [8:0] sent;
    int tag;
    int index;
    bit live;
    bit match_a;
    bit match_b;

    ring_cycle++;
    got = {ring_out_frame, ring_out_data};
    if (!ring_rst_n)
      ring_since_release = 0;
    else if (ring_since_release < 1000)
      ring_since_release++;

    // check the byte forwarded one cycle ago
    if (ring_cycle > 3 && (!ring_rst_n || ring_since_release <= 3)) begin
      if (got !== 9'd0)
        fail($sformatf("ring output %03h while the ring node is in reset (cycle %0d after release)", got, ring_since_release));
    end else if (ring_pipe_live[RING_LATENCY-1]) begin
      sent = ring_pipe_byte[RING_LATENCY-1];
      tag = ring_pipe_tag[RING_LATENCY-1];
      if (tag < 0) begin
        if (got !== sent)
          fail($sformatf("ring byte %03h outside a frame came out as %03h", sent, got));
      end else begin
        index = tag & 7;
        tag = tag >> 3;
        frame_got[tag][index] = got;
        if (index == 5) begin
          match_a = 1'b1;
          match_b = frame_has_b[tag];
          for (int k = 0; k < 6; k++) begin
            if (frame_got[tag][k] !== frame_expect_a[tag][k]) match_a = 1'b0;
            if (frame_got[tag][k] !== frame_expect_b[tag][k]) match_b = 1'b0;
          end
          if (!match_a && !match_b)
            fail($sformatf("ring frame %s came out as header %02h address %02h data %08h, expected header %02h address %02h data %08h",
                           frame_label[tag], frame_got[tag][0][7:0], frame_got[tag][1][7:0],
                           {frame_got[tag][2][7:0], frame_got[tag][3][7:0], frame_got[tag][4][7:0], frame_got[tag][5][7:0]},
                           frame_expect_a[tag][0][7:0], frame_expect_a[tag][1][7:0],
                           {frame_expect_a[tag][2][7:0], frame_expect_a[tag][3][7:0], frame_expect_a[tag][4][7:0],
                            frame_expect_a[tag][5][7:0]}));
          for (int k = 0; k < 6; k++)
            if (frame_got[tag][k][8] !== (k == 0))
              fail($sformatf("ring frame %s: ring_out_frame %0b on byte %0d", frame_label[tag], frame_got[tag][k][8], k));
          ring_reads_checked++;
          ring_pending_bytes--;
        end
      end
    end

    // drive the next byte
    live = ring_rst_n && ring_since_release >= 3;
    if (live && ring_tx_byte.size() > 0) begin
      sent = ring_tx_byte.pop_front();
      tag = ring_tx_tag.pop_front();
    end else begin
      sent = {1'b0, 8'(random32())};
      tag = -1;
    end
    for (int k = RING_LATENCY - 1; k > 0; k--) begin
      ring_pipe_byte[k] = ring_pipe_byte[k-1];
      ring_pipe_tag[k] = ring_pipe_tag[k-1];
      ring_pipe_live[k] = ring_pipe_live[k-1];
    end
    ring_pipe_byte[0] = sent;
    ring_pipe_tag[0] = tag;
    ring_pipe_live[0] = live;
    if (tag >= 0 && (tag & 7) == 5)
      frame_end_cycle[tag >> 3] = cycle;
    ring_in_frame <= sent[8];
    ring_in_data <= sent[7:0];
  endfunction

  // queue a frame and what must come back out of the node
  task automatic ring_send_frame(logic [7:0] header, logic [7:0] address, logic [31:0] data,
                                 logic [31:0] expect_data, bit expect_ready, bit has_alternative,
                                 logic [31:0] alternative_data, bit alternative_ready, bit changed,
                                 int idle_after, string label);
    int tag;
    logic [7:0] bytes [6];
    logic [7:0] expect_header;
    tag = frame_id;
    frame_id = (frame_id + 1) % 256;
    frame_end_cycle[tag] = -1;
    bytes[0] = header;
    bytes[1] = address;
    bytes[2] = data[31:24];
    bytes[3] = data[23:16];
    bytes[4] = data[15:8];
    bytes[5] = data[7:0];
    for (int k = 0; k < 6; k++)
      frame_expect_a[tag][k] = {k == 0, bytes[k]};
    frame_has_b[tag] = has_alternative;
    if (changed) begin
      expect_header = {header[7:6], expect_ready, header[4:0]};
      frame_expect_a[tag][0] = {1'b1, expect_header};
      frame_expect_a[tag][2] = {1'b0, expect_data[31:24]};
      frame_expect_a[tag][3] = {1'b0, expect_data[23:16]};
      frame_expect_a[tag][4] = {1'b0, expect_data[15:8]};
      frame_expect_a[tag][5] = {1'b0, expect_data[7:0]};
      frame_expect_b[tag] = frame_expect_a[tag];
      frame_expect_b[tag][0] = {1'b1, header[7:6], alternative_ready, header[4:0]};
      frame_expect_b[tag][2] = {1'b0, alternative_data[31:24]};
      frame_expect_b[tag][3] = {1'b0, alternative_data[23:16]};
      frame_expect_b[tag][4] = {1'b0, alternative_data[15:8]};
      frame_expect_b[tag][5] = {1'b0, alternative_data[7:0]};
    end
    frame_label[tag] = label;
    ring_pending_bytes++;
    for (int k = 0; k < 6; k++) begin
      ring_tx_byte.push_back({k == 0, bytes[k]});
      ring_tx_tag.push_back(tag * 8 + k);
    end
    for (int k = 0; k < idle_after; k++) begin
      ring_tx_byte.push_back({1'b0, 8'(random32())});
      ring_tx_tag.push_back(-1);
    end
  endtask

  task automatic ring_wait_idle();
    while (ring_tx_byte.size() > 0 || ring_pending_bytes > 0)
      @(negedge ring_clk);
    // let the last request cross and finish before anything else changes
    repeat (RING_LATENCY + 5) @(negedge ring_clk);
  endtask

  function automatic void model_reset_registers();
    for (int a = 0; a < 256; a++)
      reg_model[a] = 32'd0;
    reg_model[REG_ID] = id_value();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_model[lane_reg(lane, OFF_PID_MAIN)] = 32'h1FFF;
      reg_model[lane_reg(lane, OFF_PID_A)] = 32'h1FFF;
      reg_model[lane_reg(lane, OFF_PID_B)] = 32'h1FFF;
      reg_model[lane_reg(lane, OFF_PID_SPLICE)] = 32'h1FFF;
    end
  endfunction

  // Only in-field values are written by the directed tests, so the model keeps them as written.
  function automatic void model_write(logic [7:0] address, logic [31:0] data);
    int lane;
    int offset;
    if (address == REG_SCRATCH) begin
      reg_model[address] = data;
      return;
    end
    lane = int'(address >> 4) - 1;
    offset = int'(address & 8'h0F);
    if (address < 8'h10 || lane >= LANES)
      return;
    case (offset)
      OFF_CTRL: reg_model[address] = data & 32'h1;
      OFF_PID_MAIN, OFF_PID_A, OFF_PID_B, OFF_PID_SPLICE: reg_model[address] = data & 32'h1FFF;
      OFF_STATUS: reg_model[address] = reg_model[address] & ~(data & 32'h1);
      OFF_SEGMENTS, OFF_ERRORS0, OFF_ERRORS1: reg_model[address] = 32'd0;
      default: ;
    endcase
  endfunction

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    ring_send_frame({2'b01, 1'b0, HUB_NODE}, address, data, 32'd0, 1'b0, 1'b0, 32'd0, 1'b0, 1'b0,
                    FRAME_SPACING - 6, $sformatf("write %02h = %08h", address, data));
    if (rst_n)
      model_write(address, data);
    ring_transfers++;
  endtask

  // Reads are posted: the frame returns the word of the previous read and asks for this one.
  task automatic ring_read(logic [7:0] address, logic [31:0] expect_value);
    string label;
    bit check_ready;
    logic [31:0] check_data;
    label = $sformatf("read %02h (returns %02h)", address, pend_addr);
    check_ready = pend_state != PEND_NONE;
    check_data = pend_state != PEND_NONE ? pend_value : 32'd0;
    if (!rst_n) begin
      check_ready = 1'b0;
      check_data = 32'd0;
      label = $sformatf("read %02h during main reset", address);
    end
    ring_send_frame({2'b10, random_below(2) == 1, HUB_NODE}, address, 32'(random32()),
                    check_data, check_ready, pend_state == PEND_EITHER && rst_n,
                    32'd0, 1'b0, 1'b1, FRAME_SPACING - 6, label);
    pend_addr = address;
    if (rst_n) begin
      pend_state = PEND_KNOWN;
      pend_value = expect_value;
    end else begin
      pend_state = PEND_NONE;
    end
    ring_transfers++;
  endtask

  task automatic ring_read_model(logic [7:0] address);
    ring_read(address, reg_model[address]);
  endtask

  task automatic ring_flush_read();
    ring_read(REG_ID, id_value());
  endtask

  task automatic ring_read_all_registers();
    ring_read_model(REG_ID);
    ring_read_model(REG_MARK);
    ring_read_model(REG_SCRATCH);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (REG_OFFSETS[k])
        ring_read_model(lane_reg(lane, REG_OFFSETS[k]));
    end
    ring_flush_read();
    ring_wait_idle();
  endtask

  // resets

  task automatic main_reset_assert();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    main_abort = 1'b1;
    if (pend_state == PEND_KNOWN)
      pend_state = PEND_EITHER;
    model_reset_registers();
  endtask

  task automatic main_reset_release();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_rst_n = 1'b0;
    ring_tx_byte.delete();
    ring_tx_tag.delete();
    ring_pending_bytes = 0;
    for (int k = 0; k < RING_LATENCY; k++)
      ring_pipe_live[k] = 1'b0;
    if (pend_state == PEND_KNOWN) begin
      pend_state = PEND_EITHER;
    end
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_main_active(int limit);
    int n;
    n = 0;
    while (!main_active) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        fail("main domain never became ready after reset");
        return;
      end
    end
  endtask

  task automatic wait_ring_live();
    while (!(ring_rst_n && ring_since_release >= 2))
      @(negedge ring_clk);
  endtask

  task automatic power_up_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    repeat (3) @(negedge ring_clk);
    ring_reset_release();
    main_reset_release();
    model_reset_registers();
    pend_state = PEND_NONE;
    wait_main_active(20);
    wait_ring_live();
    // the hub takes ring requests about 7 ring_clk cycles after a main reset ends
    repeat (10) @(negedge ring_clk);
    $display("[%0t] reset done", $realtime);
  endtask

  // case files

  task automatic load_file(string name, output int count, input bit required);
    int handle;
    string path;
    path = {case_dir, "/", name};
    count = -1;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      if (required)
        fail($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < MAX_ENTRIES; i++)
      file_buffer[i] = FILE_SENTINEL;
    $readmemh(path, file_buffer);
    count = file_buffer[0];
    if (count < 0 || count >= MAX_ENTRIES) begin
      fail($sformatf("case file %s has a bad count %0d", path, count));
      count = -1;
      return;
    end
    for (int i = 1; i <= count; i++) begin
      if (file_buffer[i] == FILE_SENTINEL) begin
        fail($sformatf("case file %s is shorter than its count %0d", path, count));
        count = -1;
        return;
      end
    end
    $display("[%0t] loaded %s: %0d entries", $realtime, path, count);
  endtask

  task automatic load_case(string name);
    int count;
    int base;
    int pid;
    int packet_start;
    bit first_of_run;
    int lane_splice_packets;
    bit in_run;
    int payload_start;
    int write_lane;

    for (int lane = 0; lane < LANES; lane++) begin
      base = lane * MAX_ENTRIES;
      load_file($sformatf("%s.lane%0d.in.hex", name, lane), count, 1'b1);
      in_count[lane] = count < 0 ? 0 : count;
      for (int i = 0; i < in_count[lane]; i++)
        in_word[base + i] = file_buffer[i + 1];
      load_file($sformatf("%s.lane%0d.out.hex", name, lane), count, 1'b1);
      out_count[lane] = count < 0 ? 0 : count;
      for (int i = 0; i < out_count[lane]; i++)
        out_word[base + i] = file_buffer[i + 1];
      in_next[lane] = 0;
      out_next[lane] = 0;
      generated[lane] = 1'b0;
      for (int i = 0; i < out_count[lane]; i++) begin
        if ((out_word[base + i] >> 16) >= in_count[lane]) begin
          fail($sformatf("case %s lane %0d: output %0d names slot %0d beyond the input", name, lane, i, out_word[base + i] >> 16));
          out_count[lane] = i;
          break;
        end
      end
    end

    // keep the writes and checks of the first LANES lanes and of the hub
    load_file($sformatf("%s.cfg.hex", name), count, 1'b1);
    cfg_total = 0;
    for (int i = 0; i + 1 < count; i += 2) begin
      if (file_buffer[i + 1] < 16 * (LANES + 1)) begin
        cfg_words[cfg_total] = file_buffer[i + 1];
        cfg_words[cfg_total + 1] = file_buffer[i + 2];
        cfg_total += 2;
      end
    end
    load_file($sformatf("%s.mark.hex", name), count, 1'b1);
    mark_total = count < 0 ? 0 : count / 5;
    for (int i = 0; i <= 5 * mark_total; i++)
      mark_words[i] = file_buffer[i];
    mark_sent_next = 0;
    load_file($sformatf("%s.regs.hex", name), count, 1'b1);
    regs_total = 0;
    for (int i = 0; i + 1 < count; i += 2) begin
      if (file_buffer[i + 1] < 16 * (LANES + 1)) begin
        regs_words[2 * regs_total] = file_buffer[i + 1];
        regs_words[2 * regs_total + 1] = file_buffer[i + 1] == REG_ID ? id_value() : file_buffer[i + 2];
        regs_total++;
      end
    end

    // find the configuration the case leaves before traffic
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_ctrl[lane] = 32'd0;
      cfg_pid_splice[lane] = 13'h1FFF;
    end
    for (int i = 0; i + 1 < cfg_total; i += 2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (cfg_words[i][7:0] == lane_reg(lane, OFF_CTRL))
          cfg_ctrl[lane] = cfg_words[i + 1];
        if (cfg_words[i][7:0] == lane_reg(lane, OFF_PID_SPLICE))
          cfg_pid_splice[lane] = 13'(cfg_words[i + 1]);
      end
    end

    // mark the slots around the first and the last packet of each SPLICE run
    for (int lane = 0; lane < LANES; lane++) begin
      base = lane * MAX_ENTRIES;
      lane_splice_packets = 0;
      for (int i = 0; i < MAX_ENTRIES; i++) begin
        hot_slot[base + i] = 1'b0;
        edge_slot[base + i] = 1'b0;
      end

      // stall often while a packet's context comes back from the context RAM
      for (int i = 0; i < in_count[lane]; i++)
        if (in_word[base + i][8])
          for (int k = i - 10; k < i + 5; k++)
            if (k >= 0 && k < MAX_ENTRIES) edge_slot[base + k] = 1'b1;
      packet_start = -1;
      for (int i = 0; i + 2 < in_count[lane]; i++) begin
        if (!in_word[base + i][8])
          continue;
        pid = {in_word[base + i + 1][4:0], in_word[base + i + 2][7:0]};
        if (!cfg_ctrl[lane][0] || pid != int'(cfg_pid_splice[lane]))
          continue;
        lane_splice_packets++;
        first_of_run = in_word[base + i + 1][6];
        if (first_of_run) begin
          for (int k = i - 32; k < i + 2 * PACKET_BYTES + 16; k++)
            if (k >= 0 && k < MAX_ENTRIES) hot_slot[base + k] = 1'b1;
          if (packet_start >= 0)
            for (int k = packet_start - 16; k < packet_start + PACKET_BYTES + 32; k++)
              if (k >= 0 && k < MAX_ENTRIES) hot_slot[base + k] = 1'b1;
        end
        packet_start = i;
      end
      if (packet_start >= 0)
        for (int k = packet_start - 16; k < packet_start + PACKET_BYTES + 32; k++)
          if (k >= 0 && k < MAX_ENTRIES) hot_slot[base + k] = 1'b1;
      $display("[%0t] case %s lane %0d: %0d input bytes, %0d output bytes, %0d SPLICE packets",
               $realtime, name, lane, in_count[lane], out_count[lane], lane_splice_packets);
    end

    // mark the byte 0s from the packet after each run's first SPLICE packet up to its second
    for (int l = 0; l < LANES; l++) begin
      base = l * MAX_ENTRIES;
      in_run = 1'b0;
      input_hold[l] = 0;
      longest_input_hold[l] = 0;
      for (int i = 0; i < MAX_ENTRIES; i++)
        hold_window[base + i] = 1'b0;
      for (int i = 0; i + 4 < in_count[l]; i++) begin
        if (!in_word[base + i][8])
          continue;
        hold_window[base + i] = in_run;
        pid = {in_word[base + i + 1][4:0], in_word[base + i + 2][7:0]};
        if (!cfg_ctrl[l][0] || pid != int'(cfg_pid_splice[l]) || in_word[base + i + 1][15:12] != 4'd0
            || in_word[base + i + 2][15:12] != 4'd0)
          continue;
        in_run = 1'b0;
        payload_start = in_word[base + i + 3][5:4] == 2'b01 ? 4 : 5 + int'(in_word[base + i + 4][7:0]);
        if (in_word[base + i + 1][6] && in_word[base + i + 3][4] && PACKET_BYTES - payload_start >= 5)
          in_run = 1'b1;
      end
    end

    // take the ring writes of the lanes that the bench has, and hold each lane before its first
    load_file($sformatf("%s.writes.hex", name), count, 1'b0);
    write_total = 0;
    for (int i = 0; i + 2 < count && write_total < MAX_WRITES; i += 3) begin
      if (file_buffer[i + 2] < 16 * (LANES + 1)) begin
        write_slot[write_total] = file_buffer[i + 1];
        write_address[write_total] = file_buffer[i + 2];
        write_data[write_total] = file_buffer[i + 3];
        write_total++;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      pause_slot[l] = -1;
      forced_gap_slot[l] = -1;
    end
    for (int k = write_total - 1; k >= 0; k--) begin
      write_lane = write_address[k] / 16 - 1;
      pause_slot[write_lane] = write_slot[k];
    end

    // take the ring writes that start at an input byte without holding the input
    load_file($sformatf("%s.live.hex", name), count, 1'b0);
    live_total = 0;
    live_sent = 0;
    live_case++;
    for (int i = 0; i + 2 < count && live_total < MAX_WRITES; i += 3) begin
      if (file_buffer[i + 2] < 16 * (LANES + 1)) begin
        live_slot[live_total] = file_buffer[i + 1];
        live_address[live_total] = file_buffer[i + 2];
        live_data[live_total] = file_buffer[i + 3];
        live_total++;
      end
    end
  endtask

  // Hold a lane before each of its ring writes until the write has reached the registers, so that
  // it lands between the two packets that the case puts it between.
  task automatic play_lane_writes(int lane);
    int n;
    for (int k = 0; k < write_total; k++) begin
      if (write_address[k] / 16 - 1 != lane)
        continue;
      pause_slot[lane] = write_slot[k];
      n = 0;
      while (in_next[lane] < write_slot[k]) begin
        @(negedge clk);
        n++;
        if (n > 8 * MAX_ENTRIES) begin
          fail($sformatf("lane %0d: input never reached byte %0d for its ring write", lane, write_slot[k]));
          pause_slot[lane] = -1;
          return;
        end
      end
      wait_cycles(2 * LATENCY);
      $display("[%0t] lane %0d: ring write %02h = %08h before input byte %0d", $realtime, lane, write_address[k],
               write_data[k], write_slot[k]);
      ring_write(8'(write_address[k]), 32'(write_data[k]));
      ring_wait_idle();
      wait_cycles(2 * LATENCY);
    end
    pause_slot[lane] = -1;
  endtask

  // Start each ring write of a lane once the lane has accepted the byte before its index, and keep
  // the input running. The case counts on the lane seeing the write before byte 0 of that packet
  // leaves the packet delay, so a frame that ends late on a busy ring fails the run.
  task automatic play_live_writes(int lane);
    int n;
    int tag;
    int own_case;
    longint taken;
    own_case = live_case;
    for (int k = 0; k < live_total; k++) begin
      if (live_address[k] / 16 - 1 != lane)
        continue;
      n = 0;
      while (in_next[lane] < live_slot[k]) begin
        @(negedge clk);
        // a write left over from an earlier case is never sent into the next one
        if (live_case != own_case)
          return;
        n++;
        if (n > 8 * MAX_ENTRIES) begin
          fail($sformatf("lane %0d: input never reached byte %0d for its ring write", lane, live_slot[k]));
          return;
        end
      end
      taken = accept_cycle[lane * MAX_ENTRIES + live_slot[k] - 1];
      tag = frame_id;
      ring_write(8'(live_address[k]), 32'(live_data[k]));
      while (frame_end_cycle[tag] < 0)
        @(negedge clk);
      $display("[%0t] lane %0d: ring write %02h = %08h at input byte %0d, frame ended %0d cycles after byte %0d was accepted",
               $realtime, lane, live_address[k], live_data[k], live_slot[k], frame_end_cycle[tag] - taken,
               live_slot[k] - 1);
      if (frame_end_cycle[tag] - taken > LIVE_WRITE_CYCLES)
        fail($sformatf("lane %0d: ring write %02h ended %0d cycles after input byte %0d, more than the %0d that the case allows",
                       lane, live_address[k], frame_end_cycle[tag] - taken, live_slot[k] - 1, LIVE_WRITE_CYCLES));
      live_sent++;
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_drained(int limit);
    int idle;
    bit pending;
    idle = 0;
    forever begin
      @(negedge clk);
      pending = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (in_next[lane] < in_count[lane] || out_next[lane] < out_count[lane])
          pending = 1'b1;
      if (!pending)
        break;
      idle++;
      if (idle > limit) begin
        for (int lane = 0; lane < LANES; lane++)
          if (out_next[lane] < out_count[lane])
            fail($sformatf("lane %0d: output stopped at byte %0d of %0d (expected %03h, slot %0d), %0d of %0d inputs accepted",
                           lane, out_next[lane], out_count[lane], out_word[lane * MAX_ENTRIES + out_next[lane]] & 32'h1FF,
                           out_word[lane * MAX_ENTRIES + out_next[lane]] >> 16, in_next[lane], in_count[lane]));
        return;
      end
    end
  endtask

  task automatic report_lanes(string phase);
    for (int lane = 0; lane < LANES; lane++)
      $display("[%0t] %s lane %0d: %0d bytes in, %0d bytes out, %0d held output cycles (%0d near SPLICE slots), input held up to %0d cycles in SPLICE runs",
               $realtime, phase, lane, in_next[lane], out_next[lane], held_cycles[lane], held_hot_cycles[lane],
               longest_input_hold[lane]);
  endtask

  // main reset alone between two cases of one test
  task automatic play_case_after_reset(string name);
    main_reset_assert();
    wait_cycles(12);
    main_reset_release();
    wait_main_active(20);
    repeat (10) @(negedge ring_clk);
    play_case(name, 1'b0, 0);
  endtask

  task automatic play_case(string name, bit reset_first, int mark_dropped_extra);
    logic [31:0] expect_value;
    int limit;

    $display("[%0t] case %s: loading", $realtime, name);
    load_case(name);
    start_rate(name);
    if (reset_first)
      power_up_reset();

    $display("[%0t] case %s: %0d register writes", $realtime, name, cfg_total / 2);
    for (int i = 0; i + 1 < cfg_total; i += 2)
      ring_write(8'(cfg_words[i]), 32'(cfg_words[i + 1]));
    ring_wait_idle();

    while (mark_sent_next < mark_total && mark_words[1 + 5 * mark_sent_next] == 0) begin
      for (int w = 0; w < 4; w++)
        mark_queue.push_back({w == 0, 32'(mark_words[2 + 5 * mark_sent_next + w])});
      mark_sent_next++;
    end
    wait_mark_sent();

    $display("[%0t] case %s: streaming", $realtime, name);
    stream_on = 1'b1;
    limit = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (in_count[lane] > limit) limit = in_count[lane];
    limit = 4 * limit + 4000;
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int held = lane;
      if (pause_slot[held] >= 0)
        fork
          play_lane_writes(held);
        join_none
      if (live_total > 0)
        fork
          play_live_writes(held);
        join_none
    end
    wait_drained(limit);
    if (mark_sent_next < mark_total)
      fail($sformatf("case %s: only %0d of %0d marks were sent", name, mark_sent_next, mark_total));
    if (live_sent < live_total)
      fail($sformatf("case %s: only %0d of %0d ring writes at input bytes were sent", name, live_sent, live_total));
    report_lanes({"case ", name});
    report_rate(name);

    // check that nothing more comes out
    wait_cycles(200);
    stream_on = 1'b0;

    $display("[%0t] case %s: reading %0d registers", $realtime, name, regs_total);
    for (int i = 0; i + 1 < 2 * regs_total; i += 2) begin
      expect_value = 32'(regs_words[i + 1]);
      if (8'(regs_words[i]) == REG_MARK)
        expect_value[23:16] = expect_value[23:16] + 8'(mark_dropped_extra);
      ring_read(8'(regs_words[i]), expect_value);
    end
    ring_flush_read();
    ring_wait_idle();
  endtask

  // input rate

  // Every case must be taken at one byte a cycle whenever ts_out_ready stays high.
  task automatic start_rate(string name);
    rate_check = !stall_mode;
    for (int lane = 0; lane < LANES; lane++) begin
      case_accepted[lane] = 0;
      case_first_cycle[lane] = 0;
      case_last_cycle[lane] = 0;
      refused_cycles[lane] = 0;
      refused_runs[lane] = 0;
      refused_since[lane] = -1;
    end
  endtask

  task automatic report_rate(string name);
    longint window;
    real rate;
    for (int lane = 0; lane < LANES; lane++) begin
      if (case_accepted[lane] == 0)
        continue;
      window = case_last_cycle[lane] - case_first_cycle[lane] + 1;
      rate = case_accepted[lane] * 8.0 * 1000.0 / (window * period_ns);
      $display("[%0t] case %s lane %0d: %0d bytes accepted in %0d cycles, %0.1f Mbit/s, offered bytes left for %0d cycles in %0d stretches",
               $realtime, name, lane, case_accepted[lane], window, rate, refused_cycles[lane], refused_runs[lane]);
      if (rate_check && refused_since[lane] >= 0)
        fail($sformatf("lane %0d: input byte %0d offered from cycle %0d was never taken", lane, in_next[lane],
                       refused_since[lane]));
      if (rate_check && refused_cycles[lane] > 0)
        fail($sformatf("lane %0d: case %s accepted at %0.1f Mbit/s, below one byte a cycle, with offered bytes left for %0d cycles",
                       lane, name, rate, refused_cycles[lane]));
      if (lowest_mbps < 0.0 || rate < lowest_mbps)
        lowest_mbps = rate;
    end
    rate_check = 1'b0;
  endtask

  // lowest lane rate over the cases of the run
  task automatic report_workload();
    $display("FIGURE lane_mbps %0.1f", lowest_mbps);
  endtask

  // directed traffic

  task automatic start_directed_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      generated[lane] = 1'b1;
      in_count[lane] = 0;
      in_next[lane] = 0;
      out_count[lane] = 0;
      out_next[lane] = 0;
      gen_pid_main[lane] = 13'h0100 + 13'(lane);
      gen_cc_main[lane] = 4'(lane);
      gen_cc_other[lane] = 4'd0;
      gen_gap_request[lane] = 1'b0;
      gen_gaps_sent[lane] = 0;
    end
    stream_on = 1'b1;
  endtask

  // finish the packets in progress and let the output drain
  task automatic stop_directed_traffic();
    for (int lane = 0; lane < LANES; lane++)
      generated[lane] = 1'b0;
    wait_drained(2000);
    stream_on = 1'b0;
    wait_cycles(20);
  endtask

  task automatic configure_lanes_for_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      ring_write(lane_reg(lane, OFF_PID_MAIN), 32'(gen_pid_main[lane]));
      ring_write(lane_reg(lane, OFF_PID_A), 32'h0200 + 32'(lane));
      ring_write(lane_reg(lane, OFF_PID_B), 32'h0300 + 32'(lane));
      ring_write(lane_reg(lane, OFF_PID_SPLICE), 32'h0400 + 32'(lane));
      ring_write(lane_reg(lane, OFF_CTRL), 32'h1);
    end
    ring_write(REG_SCRATCH, 32'hC0DE_0000 | 32'(random_below(65536)));
    ring_wait_idle();
  endtask

  // Each gap is sent after the last write that clears the counter, so the model can count it.
  task automatic inject_continuity_gap(int lane);
    int sent_before;
    sent_before = gen_gaps_sent[lane];
    gen_gap_request[lane] = 1'b1;
    while (gen_gaps_sent[lane] == sent_before)
      @(negedge clk);
    wait_cycles(PACKET_BYTES + 64);
    reg_model[lane_reg(lane, OFF_ERRORS0)][15:8] = reg_model[lane_reg(lane, OFF_ERRORS0)][15:8] + 8'd1;
  endtask

  task automatic send_mark(logic [127:0] mark, int words);
    for (int w = 0; w < words; w++)
      mark_queue.push_back({w == 0, mark[32*w +: 32]});
  endtask

  task automatic send_mark_words(logic [127:0] mark, int first_word, int last_word);
    for (int w = first_word; w <= last_word; w++)
      mark_queue.push_back({w == 0, mark[32*w +: 32]});
  endtask

  task automatic wait_mark_sent();
    int n;
    n = 0;
    while (mark_queue.size() > 0) begin
      @(negedge clk);
      n++;
      if (n > 200) begin
        fail($sformatf("mark link: %0d words still waiting for mark_ready", mark_queue.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // make the number of ring transfers odd or even
  task automatic set_transfer_parity(int parity);
    if (ring_transfers % 2 != parity)
      ring_read_model(REG_SCRATCH);
  endtask

  // ring test
  task automatic test_ring();
    logic [31:0] value;
    logic [7:0] address;

    power_up_reset();
    start_directed_traffic();

    $display("[%0t] ring: first reads of ID and SCRATCH", $realtime);
    ring_read_model(REG_ID);
    ring_read_model(REG_SCRATCH);
    ring_read_model(REG_ID);
    ring_read_model(REG_MARK);
    ring_read_model(REG_ID);
    ring_wait_idle();

    $display("[%0t] ring: read after write to the same address", $realtime);
    ring_write(REG_SCRATCH, 32'hA5C3_0F96);
    ring_read_model(REG_SCRATCH);
    ring_read_model(REG_SCRATCH);
    ring_write(REG_SCRATCH, 32'h5A3C_F069);
    ring_read_model(REG_SCRATCH);
    ring_write(REG_SCRATCH, 32'h0000_0001);
    ring_write(REG_SCRATCH, 32'h8000_0000);
    ring_read_model(REG_SCRATCH);
    ring_read_model(REG_ID);
    ring_wait_idle();

    $display("[%0t] ring: reset values and writes of every lane register", $realtime);
    ring_read_all_registers();
    for (int lane = 0; lane < LANES; lane++) begin
      ring_write(lane_reg(lane, OFF_CTRL), 32'h1);
      ring_write(lane_reg(lane, OFF_PID_MAIN), 32'(random_below(8192)));
      ring_write(lane_reg(lane, OFF_PID_A), 32'(random_below(8192)));
      ring_write(lane_reg(lane, OFF_PID_B), 32'(random_below(8192)));
      ring_write(lane_reg(lane, OFF_PID_SPLICE), 32'(random_below(8192)));
      ring_write(lane_reg(lane, OFF_STATUS), 32'h1);
      ring_write(lane_reg(lane, OFF_SEGMENTS), 32'hFFFF_FFFF);
      ring_write(lane_reg(lane, OFF_ERRORS0), 32'hFFFF_FFFF);
      ring_write(lane_reg(lane, OFF_ERRORS1), 32'hFFFF_FFFF);
    end
    ring_read_all_registers();
    for (int lane = 0; lane < LANES; lane++)
      ring_write(lane_reg(lane, OFF_CTRL), 32'h0);
    ring_read_all_registers();

    $display("[%0t] ring: read-only and unlisted addresses", $realtime);
    ring_write(REG_ID, 32'h1234_5678);
    ring_write(REG_MARK, 32'hFFFF_FFFF);
    for (int a = 3; a < 16; a++) begin
      ring_write(8'(a), 32'hFFFF_FFFF);
      ring_read(8'(a), 32'd0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (UNLISTED_OFFSETS[k]) begin
        address = lane_reg(lane, UNLISTED_OFFSETS[k]);
        ring_write(address, 32'hFFFF_FFFF);
        ring_read(address, 32'd0);
      end
    end
    for (int a = 16 * (LANES + 1); a < 16 * (LANES + 2); a++) begin
      ring_write(8'(a), 32'hFFFF_FFFF);
      ring_read(8'(a), 32'd0);
    end
    ring_write(8'hFF, 32'hFFFF_FFFF);
    ring_read(8'hFF, 32'd0);
    ring_read(8'h80, 32'd0);
    ring_read_model(REG_ID);
    ring_read_model(REG_MARK);
    ring_flush_read();
    ring_wait_idle();

    $display("[%0t] ring: frames for other nodes and frames without a command", $realtime);
    value = reg_model[REG_SCRATCH];
    foreach (OTHER_NODES[k]) begin
      ring_send_frame({2'b01, 1'b0, OTHER_NODES[k]}, REG_SCRATCH, 32'(random32()), 32'd0, 1'b0, 1'b0, 32'd0, 1'b0,
                      1'b0, random_below(3), $sformatf("write for node %02h", OTHER_NODES[k]));
      ring_send_frame({2'b10, 1'b1, OTHER_NODES[k]}, REG_SCRATCH, 32'(random32()), 32'd0, 1'b0, 1'b0, 32'd0, 1'b0,
                      1'b0, random_below(3), $sformatf("read for node %02h", OTHER_NODES[k]));
    end
    ring_send_frame({2'b00, 1'b0, HUB_NODE}, REG_SCRATCH, 32'h1111_2222, 32'd0, 1'b0, 1'b0, 32'd0, 1'b0,
                    1'b0, FRAME_SPACING - 6, "command 00 for the hub");
    ring_send_frame({2'b11, 1'b1, HUB_NODE}, REG_SCRATCH, 32'h3333_4444, 32'd0, 1'b0, 1'b0, 32'd0, 1'b0,
                    1'b0, FRAME_SPACING - 6, "command 11 for the hub");
    ring_read_model(REG_SCRATCH);
    ring_read_model(REG_ID);
    ring_wait_idle();

    $display("[%0t] ring: mark counters", $realtime);
    send_mark({32'h0123_4567, 32'h89AB_CDEF, 32'hDEAD_BEEF, 32'h0F1E_2D3C}, 4);
    wait_mark_sent();
    reg_model[REG_MARK] = 32'h0000_0101;
    ring_read_model(REG_MARK);
    ring_wait_idle();
    send_mark(128'h5, 2);
    send_mark(128'h6, 4);
    wait_mark_sent();
    reg_model[REG_MARK] = 32'h0001_0201;
    ring_read_model(REG_MARK);
    ring_wait_idle();
    send_mark_words(128'h7, 3, 3);
    wait_mark_sent();
    reg_model[REG_MARK] = 32'h0002_0201;
    ring_read_model(REG_MARK);
    ring_flush_read();
    ring_wait_idle();

    $display("[%0t] ring: reads and writes during a main reset", $realtime);
    ring_write(REG_SCRATCH, 32'h2468_ACE0);
    ring_read_model(REG_SCRATCH);
    ring_wait_idle();
    main_reset_assert();
    repeat (4) @(negedge ring_clk);
    ring_read(REG_SCRATCH, 32'd0);
    ring_write(REG_SCRATCH, 32'h1357_9BDF);
    ring_read(REG_ID, 32'd0);
    ring_wait_idle();
    main_reset_release();
    wait_main_active(20);
    repeat (10) @(negedge ring_clk);
    ring_read_model(REG_SCRATCH);
    ring_read_model(REG_ID);
    ring_read_all_registers();

    stop_directed_traffic();
    report_lanes("ring");
  endtask

  // reset test
  task automatic reset_phase_ring(int parity);
    $display("[%0t] resets: ring reset alone after an %s number of ring transfers", $realtime,
             parity ? "odd" : "even");
    set_transfer_parity(1 - parity);
    ring_write(lane_reg(0, OFF_ERRORS0), 32'd0);
    ring_wait_idle();
    inject_continuity_gap(0);
    if (probe) begin
      ring_read_model(lane_reg(0, OFF_ERRORS0));
      ring_flush_read();
      ring_wait_idle();
    end
    if (ring_transfers % 2 != parity && !probe)
      fail("internal: transfer parity");
    $display("[%0t] resets: %0d ring transfers before the ring reset", $realtime, ring_transfers);
    ring_reset_assert();
    repeat (5) @(negedge ring_clk);

    // start the first frame in the first cycle after the ring domain leaves reset
    ring_transfers = 0;
    ring_reset_release();
    wait_ring_live();
    ring_read_model(lane_reg(0, OFF_ERRORS0));
    send_mark({32'h1, 32'h2, 32'h3, 32'(parity)}, 4);
    wait_mark_sent();
    reg_model[REG_MARK][15:8] = reg_model[REG_MARK][15:8] + 8'd1;
    reg_model[REG_MARK][0] = 1'b1;
    ring_read_all_registers();
  endtask

  task automatic reset_phase_main(int parity);
    $display("[%0t] resets: main reset alone after an %s number of ring transfers", $realtime,
             parity ? "odd" : "even");
    configure_lanes_for_traffic();
    set_transfer_parity(1 - parity);
    ring_write(REG_SCRATCH, 32'h600D_0000 | 32'(parity));
    ring_wait_idle();
    if (ring_transfers % 2 != parity)
      fail("internal: transfer parity");
    $display("[%0t] resets: %0d ring transfers before the main reset", $realtime, ring_transfers);
    wait_cycles(random_below(PACKET_BYTES) + 20);
    main_reset_assert();
    wait_cycles(12);
    main_reset_release();
    send_mark({32'h4, 32'h5, 32'h6, 32'h7}, 4);
    wait_main_active(20);
    wait_mark_sent();
    reg_model[REG_MARK] = 32'h0000_0101;
    repeat (10) @(negedge ring_clk);

    // write another register first, so that a replayed SCRATCH write stays visible
    ring_write(lane_reg(LANES - 1, OFF_PID_B), 32'h0A5A | 32'(parity));
    ring_read_model(REG_SCRATCH);
    ring_read_all_registers();
  endtask

  task automatic test_resets();
    power_up_reset();
    start_directed_traffic();
    configure_lanes_for_traffic();
    ring_read_all_registers();

    reset_phase_ring(1);
    reset_phase_ring(0);
    reset_phase_main(1);
    reset_phase_main(0);
    stop_directed_traffic();
    report_lanes("resets");

    $display("[%0t] resets: main reset between mark words 1 and 2, then case splice", $realtime);
    ring_reset_assert();
    main_reset_assert();
    wait_cycles(8);
    ring_reset_release();
    main_reset_release();
    wait_main_active(20);
    wait_ring_live();
    load_case("splice");
    if (mark_total > 0)
      send_mark_words(~{mark_words[5], mark_words[4], mark_words[3], mark_words[2]}, 0, 1);
    wait_mark_sent();
    main_reset_assert();
    wait_cycles(6);
    main_reset_release();
    send_mark_words(~{mark_words[5], mark_words[4], mark_words[3], mark_words[2]}, 2, 3);
    wait_main_active(20);
    wait_mark_sent();
    repeat (10) @(negedge ring_clk);
    play_case("splice", 1'b0, 2);
    report_lanes("resets");
  endtask

  // plusargs, start and end of the run
  initial begin
    int watchdog_us;
    errors = 0;
    error_prints = 0;
    cycle = 0;
    ring_cycle = 0;
    stream_on = 1'b0;
    rate_check = 1'b0;
    lowest_mbps = -1.0;
    main_since_release = 0;
    main_active = 1'b0;
    main_abort = 1'b0;
    mark_total = 0;
    mark_sent_next = 0;
    mark_words_sent = 0;
    ring_since_release = 0;
    ring_pending_bytes = 0;
    frame_id = 0;
    pend_state = PEND_NONE;
    pend_value = 0;
    pend_addr = 0;
    ring_transfers = 0;
    ring_reads_checked = 0;
    regs_total = 0;
    cfg_total = 0;
    write_total = 0;
    live_total = 0;
    live_sent = 0;
    live_case = 0;
    for (int k = 0; k < RING_LATENCY; k++) begin
      ring_pipe_live[k] = 1'b0;
      ring_pipe_byte[k] = '0;
      ring_pipe_tag[k] = -1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      in_count[lane] = 0;
      in_next[lane] = 0;
      out_count[lane] = 0;
      out_next[lane] = 0;
      generated[lane] = 1'b0;
      gap_left[lane] = 0;
      stall_left[lane] = 0;
      accepted[lane] = 0;
      case_accepted[lane] = 0;
      refused_cycles[lane] = 0;
      refused_runs[lane] = 0;
      refused_since[lane] = -1;
      held_cycles[lane] = 0;
      held_hot_cycles[lane] = 0;
      pause_slot[lane] = -1;
      forced_gap_slot[lane] = -1;
      input_hold[lane] = 0;
      longest_input_hold[lane] = 0;
      for (int i = 0; i < MAX_ENTRIES; i++) begin
        hot_slot[lane * MAX_ENTRIES + i] = 1'b0;
        edge_slot[lane * MAX_ENTRIES + i] = 1'b0;
        hold_window[lane * MAX_ENTRIES + i] = 1'b0;
      end
      gen_gap_request[lane] = 1'b0;
      gen_gaps_sent[lane] = 0;
      gen_packets[lane] = 0;
      for (int k = 0; k < HISTORY; k++) begin
        hist_held[lane][k] = 1'b0;
        hist_offered[lane][k] = 1'b0;
        hist_ready[lane][k] = 1'b0;
        hist_dense[lane][k] = 1'b0;
        hist_active[lane][k] = 1'b0;
      end
    end

    // drive every input from time zero
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ts_in_data = '0;
    ts_in_valid = '0;
    ts_in_start = '0;
    ts_out_ready = '1;
    mark_data = '0;
    mark_valid = 1'b0;
    mark_first = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    ring_period_ns = 50.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gaps=%d", gap_mode)) gap_mode = 0;
    if (!$value$plusargs("revision=%d", revision)) revision = 0;
    if (!$value$plusargs("trace_lane=%d", trace_lane)) trace_lane = -1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = 0;
    stall_mode = $test$plusargs("stalls");
    probe = $test$plusargs("probe");
    if (!$value$plusargs("print_limit=%d", print_limit)) print_limit = 40;
    exact_timing = !stall_mode;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(random32());
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 2000;
    $timeformat(-9, 1, " ns", 0);
    $display("[%0t] test %s seed %0d gaps %0d stalls %0d clk %0.3f ns ring_clk %0.1f ns lanes %0d",
             $realtime, test_name, seed, gap_mode, stall_mode, period_ns, ring_period_ns, LANES);

    fork
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR watchdog: test %s still running after %0d us", test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": begin
        play_case("workload", 1'b1, 0);
        // Splice fields at the end of the first SPLICE packet, and selected slice headers that end
        // 234 cycles before its byte 187, must not slow the lane below one byte a cycle.
        play_case_after_reset("fullrate");
        report_workload();
      end
      "splice": begin
        play_case("splice", 1'b1, 0);
        // The decoder still works on the selected half when the splice fields arrive, so the
        // selection and the rewriter must wait for its results and still use this run's address.
        main_reset_assert();
        wait_cycles(12);
        main_reset_release();
        wait_main_active(20);
        repeat (10) @(negedge ring_clk);
        play_case("backlog", 1'b0, 0);
        // The selected half's results arrive exactly at the latest result time, with the splice
        // fields at the start of the payload and again at the end of the packet, and the slice must
        // still be inserted.
        main_reset_assert();
        wait_cycles(12);
        main_reset_release();
        wait_main_active(20);
        repeat (10) @(negedge ring_clk);
        play_case("deadline", 1'b0, 0);
        // The selected half's results arrive one cycle after the latest result time, too late for
        // the rewriter, so no slice is inserted and the segment counts as spliced and late.
        main_reset_assert();
        wait_cycles(12);
        main_reset_release();
        wait_main_active(20);
        repeat (10) @(negedge ring_clk);
        play_case("late", 1'b0, 0);
        // A full FIFO cuts the selected slice just past its pic_parameter_set_id. Its results reach
        // the selector just after byte 0 of the second SPLICE packet, and a run after the dropped
        // segment finds both halves with a gap.
        main_reset_assert();
        wait_cycles(12);
        main_reset_release();
        wait_main_active(20);
        repeat (10) @(negedge ring_clk);
        play_case("overflow", 1'b0, 0);
        // Splice fields behind adaptation fields of 0 to 179 bytes must still give spliced segments.
        play_case_after_reset("adaptation");
        // An inserted slice that ends in cabac_zero_words gets a final 03, counted in its length.
        play_case_after_reset("zerowords");
        // A first SPLICE packet with 4 or 1 payload bytes starts no run and leaves both halves.
        play_case_after_reset("shortrun");
        // A run whose last packet is cut short before its slice bytes leaves a slice that is never
        // finished, and the next run's fields let it go, uncounted, so that the next segment is spliced.
        play_case_after_reset("shortlast");
        // A slice cut by a run one packet short is held until the next run's fifth payload byte
        // reaches the repacketizer. A next segment whose second SPLICE packet gets there first is
        // dropped and counted late, with nothing sent in that slot.
        play_case_after_reset("cutslot");
        // A segment dropped late uses up the PES starts before it, so a half that sends no variant in
        // the next segment reads with its gap bit set.
        play_case_after_reset("missinghalf");
        // Slices that keep the rewriter 118 cycles, fields at packet bytes 183 to 187, spliced at full rate.
        play_case_after_reset("tmax");
      end
      "params": begin
        play_case("params", 1'b1, 0);
        // The variant NAL unit between the two packets of a spanning PPS is not admitted to the
        // decoder, and the PPS must still be stored whole.
        main_reset_assert();
        wait_cycles(12);
        main_reset_release();
        wait_main_active(20);
        repeat (10) @(negedge ring_clk);
        play_case("spans", 1'b0, 0);
        // An access unit delimiter after the selected slice in its own PES is ignored whole.
        main_reset_assert();
        wait_cycles(12);
        main_reset_release();
        wait_main_active(20);
        repeat (10) @(negedge ring_clk);
        play_case("trailer", 1'b0, 0);
        // A restarted variant is rewritten with its own decoder results, not an earlier unit's.
        play_case_after_reset("restart");
        // An SPS with 205 one-bit offset_for_ref_frame codes must not overflow the decoder FIFO.
        play_case_after_reset("offsets");
        // Slow SPSs with their PPSs in two MAIN packets in a row must not overflow the decoder FIFO.
        play_case_after_reset("twosps");
        // Three to six such MAIN packets in a row, with the slow or the densest SPS, still must not.
        play_case_after_reset("threesps");
        // A monochrome P slice with one reference has a weight table of its denominator and one luma flag.
        play_case_after_reset("monochrome");
        // Scaling lists with delta_scale values of every size, many of them ended early by a nextScale
        // of 0, must leave the SPS fields after them where the slices expect them.
        play_case_after_reset("scalelists");
        // The decoder still works well after the last byte has left the lane, and its last unit must
        // still be counted before the registers are read.
        play_case_after_reset("tailbacklog");
      end
      "gaps": begin
        play_case("gaps", 1'b1, 0);
        // A selected half without a PES start since the last selection has a gap, whatever its counter.
        play_case_after_reset("unstarted");
      end
      "idle": begin
        play_case("idle", 1'b1, 0);
        // A packet with an input gap inside its header passes whole as OTHER, counted as a sync error.
        play_case_after_reset("headergap");
      end
      "violations", "marks":
        play_case(test_name, 1'b1, 0);
      "case": begin
        // play one case of tests/cases by name, for work on a single case
        string single;
        if (!$value$plusargs("case=%s", single))
          fail("test case needs +case=NAME");
        else
          play_case(single, 1'b1, 0);
      end
      "corners": begin
        // Fill the context RAM first, so that a PPS stored flag that survived the main reset would
        // find an old PPS there.
        play_case("splice", 1'b1, 0);
        main_reset_assert();
        wait_cycles(12);
        main_reset_release();
        wait_main_active(20);
        repeat (10) @(negedge ring_clk);
        play_case("corners", 1'b0, 0);
      end
      "ring": begin
        test_ring();
        // A PID write of any value starts its class fresh and cuts the variant in progress on it.
        play_case_after_reset("pidwrite");
        // PID_MAIN written just after byte 2 of a second SPLICE packet: the inserted packet in that
        // slot keeps the PID sampled at its own byte 2, and the new PID starts with the next packet.
        play_case_after_reset("pidsample");
      end
      "resets":
        test_resets();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("[%0t] %0d ring frames checked, %0d mark words sent", $realtime, ring_reads_checked, mark_words_sent);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
