// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam int LANES = 3;
  localparam real CLK_HALF_NS = 6.667;
  localparam real RING_HALF_NS = 25.0;
  localparam int MAIN_CONTROLS = 3 * LANES + 1;
  localparam int RING_CONTROLS = 1;
  localparam int SYNC_LIMIT = 3;
  localparam int READY_LIMIT = 8;
  localparam int REPORT_LIMIT = 5;

  // ports
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 ring_clk = 1'b0;
  logic                 ring_rst_n = 1'b1;
  logic [8*LANES-1:0]   ts_in_data = '0;
  logic [LANES-1:0]     ts_in_valid = '0;
  logic [LANES-1:0]     ts_in_start = '0;
  logic [LANES-1:0]     ts_in_ready;
  logic [8*LANES-1:0]   ts_out_data;
  logic [LANES-1:0]     ts_out_valid;
  logic [LANES-1:0]     ts_out_start;
  logic [LANES-1:0]     ts_out_ready = '1;
  logic [31:0]          mark_data = '0;
  logic                 mark_valid = 1'b0;
  logic                 mark_first = 1'b0;
  logic                 mark_ready;
  logic [7:0]           ring_in_data = '0;
  logic                 ring_in_frame = 1'b0;
  logic [7:0]           ring_out_data;
  logic                 ring_out_frame;
  logic                 scan_en = 1'b0;
  logic [2*LANES+1:0]   scan_in = '0;
  logic [2*LANES+1:0]   scan_out;

  wme #(
    .LANES(LANES)
  ) dut (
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
  string release_mode = "both";
  string first_release = "main";
  int    run_cycles = 600;
  real   ring_offset_ns = 3.1;
  real   release_gap_ns = 17.3;

  // both clocks, free running, asynchronous phase
  initial begin
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("ring_offset_ns=%f", ring_offset_ns));
    #(ring_offset_ns);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // domain state: 0 before reset, 1 pin asserted, 2 pin released
  int main_phase = 0;
  int ring_phase = 0;
  int main_after = 0;
  int ring_after = 0;
  int main_sync_cycle = -1;
  int ring_sync_cycle = -1;
  int ts_ready_cycle [LANES];
  int mark_ready_cycle = -1;

  int failures = 0;
  int reports = 0;
  int main_unknown [MAIN_CONTROLS];
  int main_first [MAIN_CONTROLS];
  int ring_unknown [RING_CONTROLS];
  int ring_first [RING_CONTROLS];
  int main_samples = 0;
  int ring_samples = 0;
  int reset_value_misses = 0;

  int data_unknown [LANES + 2];
  int main_data_samples = 0;
  int ring_data_samples = 0;

  wire [MAIN_CONTROLS-1:0] main_controls = {mark_ready, ts_out_start, ts_out_valid, ts_in_ready};
  wire [RING_CONTROLS-1:0] ring_controls = ring_out_frame;

  function automatic string main_name(int index);
    if (index < LANES) return $sformatf("ts_in_ready[%0d]", index);
    if (index < 2 * LANES) return $sformatf("ts_out_valid[%0d]", index - LANES);
    if (index < 3 * LANES) return $sformatf("ts_out_start[%0d]", index - 2 * LANES);
    return "mark_ready";
  endfunction

  function automatic string data_name(int index);
    if (index < LANES) return $sformatf("ts_out_data[%0d:%0d]", 8 * index + 7, 8 * index);
    if (index == LANES) return "ring_out_data[7:0]";
    return $sformatf("scan_out[%0d:0]", 2 * LANES + 1);
  endfunction

  function automatic string phase_name(int phase);
    if (phase == 1) return "in reset";
    return "after release";
  endfunction

  task automatic miss(string text);
    failures++;
    if (reports < 40) begin
      $display("reset_x: FAIL %s", text);
    end
    reports++;
  endtask

  // count edges after each release
  always @(posedge clk) begin
    if (main_phase == 2) main_after++;
  end

  always @(posedge ring_clk) begin
    if (ring_phase == 2) ring_after++;
  end

  // sample main domain outputs at mid cycle
  always @(negedge clk) begin
    if (main_phase != 0 && ring_phase != 0) begin
      main_samples++;
      for (int index = 0; index < MAIN_CONTROLS; index++) begin
        if (main_controls[index] !== 1'b0 && main_controls[index] !== 1'b1) begin
          if (main_unknown[index] < REPORT_LIMIT) begin
            miss($sformatf("%s is %b at %.1f ns, clk cycle %0d %s", main_name(index), main_controls[index],
                           $realtime, main_after, phase_name(main_phase)));
          end else begin
            failures++;
          end
          if (main_unknown[index] == 0) main_first[index] = main_after;
          main_unknown[index]++;
        end
      end

      // values the interface gives while the pin is asserted
      if (main_phase == 1 && (ts_in_ready !== '0 || ts_out_valid !== '0 || mark_ready !== 1'b0)) begin
        reset_value_misses++;
        if (reset_value_misses <= REPORT_LIMIT) begin
          miss($sformatf("in main reset ts_in_ready=%b ts_out_valid=%b mark_ready=%b, all must be 0",
                         ts_in_ready, ts_out_valid, mark_ready));
        end else begin
          failures++;
        end
      end

      // Reduce instead of $isunknown, which Icarus 13 gets wrong on a variable part-select.
      if (main_phase == 2) begin
        main_data_samples++;
        for (int lane = 0; lane < LANES; lane++) begin
          if ((^ts_out_data[8*lane +: 8]) === 1'bx) data_unknown[lane]++;
          if (ts_ready_cycle[lane] < 0 && ts_in_ready[lane] === 1'b1) ts_ready_cycle[lane] = main_after;
        end
        if ((^scan_out) === 1'bx) data_unknown[LANES + 1]++;
        if (mark_ready_cycle < 0 && mark_ready === 1'b1) mark_ready_cycle = main_after;
        if (main_sync_cycle < 0 && dut.main_rst_n === 1'b1) main_sync_cycle = main_after;
      end
    end
  end

  // sample ring domain outputs at mid cycle
  always @(negedge ring_clk) begin
    if (main_phase != 0 && ring_phase != 0) begin
      ring_samples++;
      for (int index = 0; index < RING_CONTROLS; index++) begin
        if (ring_controls[index] !== 1'b0 && ring_controls[index] !== 1'b1) begin
          if (ring_unknown[index] < REPORT_LIMIT) begin
            miss($sformatf("ring_out_frame is %b at %.1f ns, ring_clk cycle %0d %s", ring_controls[index],
                           $realtime, ring_after, phase_name(ring_phase)));
          end else begin
            failures++;
          end
          if (ring_unknown[index] == 0) ring_first[index] = ring_after;
          ring_unknown[index]++;
        end
      end

      if (ring_phase == 1 && (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0)) begin
        reset_value_misses++;
        if (reset_value_misses <= REPORT_LIMIT) begin
          miss($sformatf("in ring reset ring_out_frame=%b ring_out_data=%h, both must be 0",
                         ring_out_frame, ring_out_data));
        end else begin
          failures++;
        end
      end

      if (ring_phase == 2) begin
        ring_data_samples++;
        if ((^ring_out_data) === 1'bx) data_unknown[LANES]++;
        if (ring_sync_cycle < 0 && dut.ring_domain_rst_n === 1'b1) ring_sync_cycle = ring_after;
      end
    end
  end

  task automatic release_main();
    rst_n = 1'b1;
    main_phase = 2;
    $display("reset_x: rst_n released at %.1f ns", $realtime);
  endtask

  task automatic release_ring();
    ring_rst_n = 1'b1;
    ring_phase = 2;
    $display("reset_x: ring_rst_n released at %.1f ns", $realtime);
  endtask

  // reset sequence
  initial begin
    void'($value$plusargs("release=%s", release_mode));
    void'($value$plusargs("first=%s", first_release));
    void'($value$plusargs("cycles=%d", run_cycles));
    if (release_mode != "both" && release_mode != "main" && release_mode != "ring") begin
      $display("reset_x: ERROR unknown +release=%s", release_mode);
      $finish;
    end
    if (first_release != "main" && first_release != "ring") begin
      $display("reset_x: ERROR unknown +first=%s", first_release);
      $finish;
    end
    for (int lane = 0; lane < LANES; lane++) ts_ready_cycle[lane] = -1;
    if (release_mode != "both") first_release = release_mode;

    // Assert both resets before the first clock edge, so that no register is cleared by
    // clocking known idle inputs and every flop and memory enters reset unknown.
    #(1.0);
    $display("reset_x: release %s, first %s, %0d clk cycles, ring_clk offset %.1f ns",
             release_mode, first_release, run_cycles, ring_offset_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    main_phase = 1;
    ring_phase = 1;
    $display("reset_x: resets asserted at %.1f ns", $realtime);
    #(200.0);

    // release one or both pins
    if (release_mode == "main") begin
      release_main();
    end else if (release_mode == "ring") begin
      release_ring();
    end else if (first_release == "main") begin
      release_main();
      #(release_gap_ns);
      release_ring();
    end else begin
      release_ring();
      #(release_gap_ns);
      release_main();
    end

    repeat (run_cycles) @(posedge clk);
    summarize();
    $finish;
  end

  // report and verdict
  task automatic summarize();
    $display("reset_x: %0d main samples, %0d ring samples", main_samples, ring_samples);
    if (main_phase == 2) begin
      $display("reset_x: main synchronizer released on clk edge %0d after rst_n", main_sync_cycle);
      if (main_sync_cycle < 0 || main_sync_cycle > SYNC_LIMIT) begin
        miss($sformatf("main reset synchronizer released on edge %0d, limit %0d", main_sync_cycle, SYNC_LIMIT));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (ts_ready_cycle[lane] < 0 || ts_ready_cycle[lane] > READY_LIMIT) begin
          miss($sformatf("ts_in_ready[%0d] not high by clk cycle %0d after release", lane, READY_LIMIT));
        end
      end
      if (mark_ready_cycle < 0 || mark_ready_cycle > READY_LIMIT) begin
        miss($sformatf("mark_ready not high by clk cycle %0d after release", READY_LIMIT));
      end
      $display("reset_x: ts_in_ready[0] high from clk cycle %0d, mark_ready from %0d", ts_ready_cycle[0],
               mark_ready_cycle);
    end
    if (ring_phase == 2) begin
      $display("reset_x: ring synchronizer released on ring_clk edge %0d after ring_rst_n", ring_sync_cycle);
      if (ring_sync_cycle < 0 || ring_sync_cycle > SYNC_LIMIT) begin
        miss($sformatf("ring reset synchronizer released on edge %0d, limit %0d", ring_sync_cycle, SYNC_LIMIT));
      end
    end

    for (int index = 0; index < MAIN_CONTROLS; index++) begin
      if (main_unknown[index] != 0) begin
        $display("reset_x: control %s unknown in %0d samples, first at clk cycle %0d", main_name(index),
                 main_unknown[index], main_first[index]);
      end
    end
    if (ring_unknown[0] != 0) begin
      $display("reset_x: control ring_out_frame unknown in %0d samples, first at ring_clk cycle %0d", ring_unknown[0],
               ring_first[0]);
    end

    // data outputs are reported, never failed
    for (int index = 0; index < LANES + 2; index++) begin
      if (index == LANES) begin
        $display("reset_x: info %s unknown in %0d of %0d ring samples after release", data_name(index),
                 data_unknown[index], ring_data_samples);
      end else begin
        $display("reset_x: info %s unknown in %0d of %0d clk samples after release", data_name(index),
                 data_unknown[index], main_data_samples);
      end
    end

    if (failures == 0) begin
      $display("reset_x: RESULT PASS release=%s first=%s", release_mode, first_release);
    end else begin
      $display("reset_x: RESULT FAIL release=%s first=%s, %0d misses", release_mode, first_release, failures);
    end
  endtask

endmodule
