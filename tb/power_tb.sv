// Power activity testbench

`timescale 1ns/100fs

module power_tb;

  parameter int LANES = 3;
  localparam int MAX_ENTRIES = 65536;
  localparam int FRAME_SPACING = 12;
  localparam int FILE_SENTINEL = 32'h7EAD_0BAD;
  localparam logic [7:0] WRITE_HEADER = {2'b01, 1'b0, 5'h01};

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
  string mode;
  string case_dir;
  string case_name;
  string saif_file;
  int    settle_cycles;
  int    window_cycles;

  // case data, one flat array per lane in steps of MAX_ENTRIES
  int    file_buffer [MAX_ENTRIES];
  int    in_word [LANES*MAX_ENTRIES];
  int    out_word [LANES*MAX_ENTRIES];
  int    in_count [LANES];
  int    out_count [LANES];
  int    cfg_words [MAX_ENTRIES];
  int    cfg_total;
  int    mark_words [MAX_ENTRIES];
  int    mark_total;

  // traffic state
  bit    stream_on;
  int    in_next [LANES];
  int    out_next [LANES];
  int    window_in [LANES];
  int    window_out [LANES];
  bit    in_window;
  int    errors;
  longint cycle;
  logic [32:0] mark_queue [$];
  int    mark_sent;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR [%0t] %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    forever #(13.333 / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(7.1);
    forever #25.0 ring_clk = ~ring_clk;
  end

  // drive and check the lanes and the mark link at the falling edge of clk
  always @(negedge clk) begin
    logic [LANES-1:0] next_valid;
    logic [LANES-1:0] next_start;
    logic [8*LANES-1:0] next_data;
    int base;
    int word;

    cycle++;
    next_valid = '0;
    next_start = '0;
    next_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      base = lane * MAX_ENTRIES;

      // check the output against the case
      if (ts_out_valid[lane] === 1'b1) begin
        if (!stream_on) begin
          fail($sformatf("lane %0d: output byte %02h without traffic", lane, ts_out_data[8*lane +: 8]));
        end else if (out_next[lane] >= out_count[lane]) begin
          fail($sformatf("lane %0d: output byte %0d beyond the case", lane, out_next[lane]));
        end else begin
          word = out_word[base + out_next[lane]];
          if (ts_out_data[8*lane +: 8] !== word[7:0] || ts_out_start[lane] !== word[8])
            fail($sformatf("lane %0d: output byte %0d is %02h start %0b, expected %02h start %0b", lane,
                           out_next[lane], ts_out_data[8*lane +: 8], ts_out_start[lane], word[7:0], word[8]));
          out_next[lane]++;
          if (in_window)
            window_out[lane]++;
        end
      end

      // offer the next byte and count it taken when ready is high
      if (stream_on && in_next[lane] < in_count[lane]) begin
        word = in_word[base + in_next[lane]];
        next_valid[lane] = 1'b1;
        next_start[lane] = word[8];
        next_data[8*lane +: 8] = word[7:0];
        if (ts_in_ready[lane] === 1'b1) begin
          in_next[lane]++;
          if (in_window)
            window_in[lane]++;
        end
      end
    end
    ts_in_valid <= next_valid;
    ts_in_start <= next_start;
    ts_in_data <= next_data;

    // send the later marks at their byte count of lane 0
    if (stream_on && mark_sent < mark_total && in_next[0] >= mark_words[1 + 5 * mark_sent]) begin
      for (int w = 0; w < 4; w++)
        mark_queue.push_back({w == 0, 32'(mark_words[2 + 5 * mark_sent + w])});
      $display("[%0t] mark %0d sent after %0d bytes of lane 0", $realtime, mark_sent, in_next[0]);
      mark_sent++;
    end
    mark_valid <= 1'b0;
    mark_first <= 1'b0;
    if (mark_queue.size() > 0) begin
      mark_valid <= 1'b1;
      mark_first <= mark_queue[0][32];
      mark_data <= mark_queue[0][31:0];
      if (mark_ready === 1'b1)
        void'(mark_queue.pop_front());
    end
  end

  // case files
  task automatic load_file(string name, output int count);
    int handle;
    string path;
    path = {case_dir, "/", name};
    count = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < MAX_ENTRIES; i++)
      file_buffer[i] = FILE_SENTINEL;
    $readmemh(path, file_buffer);
    count = file_buffer[0];
    if (count < 0 || count >= MAX_ENTRIES || file_buffer[count] == FILE_SENTINEL) begin
      fail($sformatf("case file %s has a bad count %0d", path, count));
      count = 0;
    end
  endtask

  task automatic load_case();
    int count;
    for (int lane = 0; lane < LANES; lane++) begin
      load_file($sformatf("%s.lane%0d.in.hex", case_name, lane), count);
      in_count[lane] = count;
      for (int i = 0; i < count; i++)
        in_word[lane * MAX_ENTRIES + i] = file_buffer[i + 1];
      load_file($sformatf("%s.lane%0d.out.hex", case_name, lane), count);
      out_count[lane] = count;
      for (int i = 0; i < count; i++)
        out_word[lane * MAX_ENTRIES + i] = file_buffer[i + 1];
      $display("[%0t] case %s lane %0d: %0d input bytes, %0d output bytes", $realtime, case_name, lane,
               in_count[lane], out_count[lane]);
    end

    // keep the writes to the hub and to the lanes that exist
    load_file($sformatf("%s.cfg.hex", case_name), count);
    cfg_total = 0;
    for (int i = 0; i + 1 < count; i += 2) begin
      if (file_buffer[i + 1] < 16 * (LANES + 1)) begin
        cfg_words[cfg_total] = file_buffer[i + 1];
        cfg_words[cfg_total + 1] = file_buffer[i + 2];
        cfg_total += 2;
      end
    end
    load_file($sformatf("%s.mark.hex", case_name), count);
    mark_total = count / 5;
    for (int i = 0; i <= count; i++)
      mark_words[i] = file_buffer[i];
  endtask

  // register ring
  task automatic ring_send(logic frame, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    ring_send(1'b1, WRITE_HEADER);
    ring_send(1'b0, address);
    for (int k = 3; k >= 0; k--)
      ring_send(1'b0, data[8*k +: 8]);
    repeat (FRAME_SPACING - 6)
      ring_send(1'b0, 8'd0);
  endtask

  initial begin
    int n;
    errors = 0;
    cycle = 0;
    stream_on = 1'b0;
    in_window = 1'b0;
    mark_sent = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      in_next[lane] = 0;
      out_next[lane] = 0;
      window_in[lane] = 0;
      window_out[lane] = 0;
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

    if (!$value$plusargs("mode=%s", mode)) mode = "load";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("saif=%s", saif_file)) saif_file = "power.saif";
    if (!$value$plusargs("settle=%d", settle_cycles)) settle_cycles = 400;
    if (!$value$plusargs("window=%d", window_cycles)) window_cycles = 5000;
    $timeformat(-9, 1, " ns", 0);
    $display("[%0t] mode %s, case %s, %0d lanes, window of %0d cycles after %0d", $realtime, mode, case_name,
             LANES, window_cycles, settle_cycles);
    if (mode != "load" && mode != "idle")
      fail($sformatf("unknown mode %s", mode));
    load_case();

    // reset both domains
    repeat (8) @(negedge clk);
    repeat (3) @(negedge ring_clk);
    @(posedge ring_clk);
    #12.5 ring_rst_n = 1'b1;
    @(posedge clk);
    #3.3 rst_n = 1'b1;
    n = 0;
    while (!(ts_in_ready === '1 && mark_ready === 1'b1) && n < 50) begin
      @(negedge clk);
      n++;
    end
    if (n >= 50)
      fail($sformatf("ts_in_ready %b mark_ready %b still low 50 cycles after reset", ts_in_ready, mark_ready));
    repeat (10) @(negedge ring_clk);
    $display("[%0t] reset done", $realtime);

    // configure over the ring
    for (int i = 0; i + 1 < cfg_total; i += 2)
      ring_write(8'(cfg_words[i]), 32'(cfg_words[i + 1]));
    repeat (20) @(negedge ring_clk);
    $display("[%0t] %0d register writes done", $realtime, cfg_total / 2);

    // send the marks due before traffic
    while (mark_sent < mark_total && mark_words[1 + 5 * mark_sent] == 0) begin
      for (int w = 0; w < 4; w++)
        mark_queue.push_back({w == 0, 32'(mark_words[2 + 5 * mark_sent + w])});
      mark_sent++;
    end
    n = 0;
    while (mark_queue.size() > 0 && n < 200) begin
      @(negedge clk);
      n++;
    end
    if (mark_queue.size() > 0)
      fail("mark link: words still waiting for mark_ready");
    repeat (4) @(negedge clk);
    $display("[%0t] %0d marks sent before traffic", $realtime, mark_sent);

    // stream every lane in the full-load run
    if (mode == "load") begin
      stream_on = 1'b1;
      $display("[%0t] streaming", $realtime);
    end

    // record the window
    repeat (settle_cycles) @(negedge clk);
    @(posedge clk);
    #1.0;
    $dumpfile(saif_file);
    $dumpvars(1, dut);
    in_window = 1'b1;
    $timeformat(-12, 1, " ps", 0);
    $display("window opens in cycle %0d at %0t", cycle, $realtime);
    $timeformat(-9, 1, " ns", 0);
    repeat (window_cycles) @(posedge clk);
    #1.0;
    in_window = 1'b0;
    $timeformat(-12, 1, " ps", 0);
    $display("window closes in cycle %0d at %0t", cycle, $realtime);
    $timeformat(-9, 1, " ns", 0);

    // check the traffic of the window
    for (int lane = 0; lane < LANES; lane++) begin
      $display("[%0t] lane %0d: %0d bytes in and %0d bytes out in the window, %0d bytes checked",
               $realtime, lane, window_in[lane], window_out[lane], out_next[lane]);
      if (mode == "load" && window_in[lane] != window_cycles)
        fail($sformatf("lane %0d: %0d bytes accepted in a window of %0d cycles", lane, window_in[lane],
                       window_cycles));
      if (mode == "load" && window_out[lane] == 0)
        fail($sformatf("lane %0d: no output in the window", lane));
      if (mode == "idle" && (window_in[lane] != 0 || window_out[lane] != 0))
        fail($sformatf("lane %0d: traffic in the idle window", lane));
    end
    if (errors == 0)
      $display("POWER_TB PASS");
    else
      $display("POWER_TB FAIL: %0d errors", errors);
    $finish;
  end

endmodule
