--- a/model/check_model.py
+++ b/model/check_model.py
@@ -301,7 +301,7 @@
     parser.add_argument("names", nargs="*")
     args = parser.parse_args()
     directory = args.cases or (gc.CASES_DIR if args.revision == 0 else os.path.join(gc.CASES_DIR, "fallback"))
-    names = args.names or ([name for name, _ in gc.CASES] if args.revision == 0 else ["gaps"])
+    names = args.names or ([name for name, _ in gc.CASES] if args.revision == 0 else gc.FALLBACK_CASES)
     failed = 0
     print("syntax round trip of random SPS, PPS and slice headers")
     try:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -142,8 +142,9 @@
         return st.output_packets(len(slice_.rewritten(address)))
 
     def segment(self, slice_a, slice_b, bit=None, address=None, loss=None, between=0, bad=(), run_slots=None,
-                interleave=False, send_run=True, first_payload=None, mark=None):
-        """Append one segment; loss is (half, 'first' | 'middle' | 'last'), bad names halves that must not splice."""
+                interleave=False, send_run=True, first_payload=None, mark=None, splice_loss=None):
+        """Append one segment; loss is (half, 'first' | 'middle' | 'last') or a list of them, bad names halves
+        that must not splice, and splice_loss drops that packet of the SPLICE run after the first."""
         bit = self.rng.randint(0, 1) if bit is None else bit
         segment = self.next_segment(bit, mark)
         address = self.rng.randrange(0, 4000) if address is None else address
@@ -152,8 +153,7 @@
         counter_a = packets_a[-1].data[3] & 0x0F if packets_a else self.counters.current(self.pids["A"])
         counter_b = packets_b[-1].data[3] & 0x0F if packets_b else self.counters.current(self.pids["B"])
         lost = {}
-        if loss is not None:
-            half, where = loss
+        for half, where in ([loss] if isinstance(loss, tuple) else loss or []):
             group = packets_a if half == "A" else packets_b
             position = {"first": 0, "middle": len(group) // 2, "last": len(group) - 1}[where]
             assert where != "middle" or 0 < position < len(group) - 1
@@ -175,19 +175,31 @@
                  "B": self.needed(slice_b, address) if slice_b else 0}
         slots = max(needs.values()) if run_slots is None else run_slots
         if send_run:
-            self.packets += self.run_packets(segment, address, counter_a, counter_b, slots + 1)
+            run = self.run_packets(segment, address, counter_a, counter_b, slots + 1)
+            if splice_loss is not None:
+                assert 0 < splice_loss < len(run)
+                run.pop(splice_loss)
+                slots -= 1
+            self.packets += run
 
         # expected outcome, from what was sent
         chosen = "B" if mark_bit(self.mark if mark is None else mark, segment) else "A"
         other = "A" if chosen == "B" else "B"
         faulty = set(bad) | set(lost)
+        absent = set()
         for half, slice_ in (("A", slice_a), ("B", slice_b)):
             if slice_ is None:
                 faulty.add(half)
+                absent.add(half)
+
+        # A half sent on a PID that the lane does not take leaves its counter behind, and a half not
+        # sent has no PES start since the last selection. The fallback revision sees both as a gap.
+        unseen = {half for half, offset in (("A", wm.LANE_PID_A), ("B", wm.LANE_PID_B))
+                  if self.config[offset] != self.pids[half]}
         used = None
         if chosen not in faulty:
             used = chosen
-        elif self.revision == 1 and chosen in lost and other not in faulty:
+        elif self.revision == 1 and chosen in set(lost) | unseen | absent and other not in faulty:
             used = other
         entry = {"segment": segment, "address": address, "chosen": chosen, "used": used,
                  "slice": {"A": slice_a, "B": slice_b}.get(used), "run": send_run, "slots": slots}
@@ -528,11 +540,11 @@
     return lanes, [(0, mark)], []
 
 
-def case_violations(rng, mark):
+def case_violations(rng, mark, revision=0):
     lanes = []
 
     # short and long packets, byte 0 other than 47
-    b = LaneBuilder(rng, 0, mark)
+    b = LaneBuilder(rng, 0, mark, revision)
     b.setup(pps_count=1)
     b.null(1)
     b.packets[-1].data = b.packets[-1].data[:100]
@@ -552,7 +564,7 @@
     lanes.append(b)
 
     # variant over 1024 bytes, CAVLC slice
-    b = LaneBuilder(rng, 1, mark)
+    b = LaneBuilder(rng, 1, mark, revision)
     b.setup(pps_count=1)
     cavlc = b.new_pps(4, 0, entropy=0)
     b.parameter_sets([("pps", cavlc)])
@@ -570,7 +582,7 @@
     lanes.append(b)
 
     # SPLICE run too short, then variants of the next segment before its last SPLICE packet
-    b = LaneBuilder(rng, 2, mark)
+    b = LaneBuilder(rng, 2, mark, revision)
     b.setup(pps_count=1)
     slice_a = b.slice(0, 500)
     slice_b = b.slice(0, 500)
@@ -608,7 +620,7 @@
     lanes.append(b)
 
     # PID_B register differs from the stream
-    b = LaneBuilder(rng, 3, mark)
+    b = LaneBuilder(rng, 3, mark, revision)
     b.config[wm.LANE_PID_B] = 0x1F00
     b.setup(pps_count=1)
     b.segment(b.slice(0, 120), b.slice(0, 120), bit=0)
@@ -618,7 +630,7 @@
     lanes.append(b)
 
     # missing SPLICE run
-    b = LaneBuilder(rng, 4, mark)
+    b = LaneBuilder(rng, 4, mark, revision)
     b.setup(pps_count=1)
     b.segment(b.slice(0, 150), b.slice(0, 150), bit=0, send_run=False)
     b.main(1)
@@ -1632,6 +1644,81 @@
 def case_trailer(rng, mark):
     return spanning_pps(rng, mark, True)
 
+
+def case_fallback(rng, mark, revision=1):
+    """Lanes 0 and 3 fall back in every segment, for the bench's probes of the fallback flag. Lanes 1
+    and 4 have gaps that must not make a lane fall back, and lane 2 falls back in other ways."""
+    lanes = []
+    for lane in range(LANES):
+        b = LaneBuilder(rng, lane, mark, revision)
+        b.setup(pps_count=2)
+        counts = {"gaps": 0, "invalid": 0}
+
+        # a whole segment first, so that every class has a counter to compare with
+        b.segment(b.slice(0, 100), b.slice(1, 100))
+        b.main(1)
+
+        if lane % 3 == 0:
+            # the last packet of the selected half is lost, which only the splice fields show
+            for k in range(14):
+                bit = k % 2
+                long_slice = b.slice(bit, 200)
+                short_slice = b.slice(1 - bit, 100)
+                halves = (short_slice, long_slice) if bit else (long_slice, short_slice)
+                b.segment(*halves, bit=bit, loss=("B" if bit else "A", "last"), between=1)
+                b.main(1)
+                counts["gaps"] += 1
+
+        elif lane % 3 == 1:
+            # gaps in both halves
+            b.segment(b.slice(0, 400), b.slice(1, 400), bit=0, loss=[("A", "middle"), ("B", "last")])
+            b.main(1)
+            b.segment(b.slice(0, 400), b.slice(1, 400), bit=1, loss=[("A", "last"), ("B", "middle")])
+            b.main(1)
+            counts["gaps"] += 4
+
+            # a gap in the half that the mark does not select
+            b.segment(b.slice(0, 120), b.slice(1, 400), bit=0, loss=("B", "middle"))
+            b.main(1)
+            b.segment(b.slice(0, 400), b.slice(1, 120), bit=1, loss=("A", "last"))
+            b.main(1)
+            counts["gaps"] += 2
+
+            # a SPLICE packet lost after the selection, in a run with one packet to spare
+            slice_a = b.slice(0, 300)
+            slice_b = b.slice(1, 320)
+            address = rng.randrange(0, 3000)
+            spare = max(b.needed(slice_a, address), b.needed(slice_b, address)) + 1
+            b.segment(slice_a, slice_b, address=address, run_slots=spare, splice_loss=1)
+            b.main(1)
+            counts["gaps"] += 1
+
+            # a selected half that is unsupported but whole
+            b.segment(misaligned_slice(b, 0, 150), b.slice(1, 150), bit=0, bad=("A",))
+            b.main(1)
+            counts["invalid"] += 1
+
+            # a gap in the selected half while the other is unsupported
+            b.segment(misaligned_slice(b, 0, 150), b.slice(1, 400), bit=1, loss=("B", "middle"), bad=("A",))
+            b.main(1)
+            counts["gaps"] += 1
+            counts["invalid"] += 1
+
+        else:
+            # the selected half lost whole, and a gap in interleaved halves
+            b.segment(b.slice(0, 100), b.slice(1, 130), bit=0, loss=("A", "first"))
+            b.main(1)
+            b.segment(b.slice(0, 400), b.slice(1, 380), bit=1, loss=("B", "middle"), interleave=True)
+            b.main(1)
+            counts["gaps"] += 2
+
+        # end on a whole segment, so that every loss shows as a gap
+        b.segment(b.slice(0, 110), b.slice(1, 120))
+        b.main(1)
+        b.counts = counts
+        lanes.append(b)
+    return lanes, [(0, mark)], []
+
 CASES = [
     ("workload", case_workload),
     ("splice", case_splice),
@@ -1661,12 +1748,18 @@
 ]
 
 
+# Cases whose outcome depends on the revision, and those that the fallback revision writes
+REVISED_CASES = {"gaps", "unstarted", "violations", "fallback"}
+FALLBACK_CASES = ["gaps", "unstarted", "violations", "fallback"]
+FALLBACK_ONLY = [("fallback", case_fallback)]
+
+
 def build_case(name, revision=0):
     seed = sum(ord(c) * (k + 1) for k, c in enumerate(name))
     rng = random.Random(seed)
     mark = rng.getrandbits(128)
-    function = dict(CASES)[name]
-    if name in ("gaps", "unstarted"):
+    function = dict(CASES + FALLBACK_ONLY)[name]
+    if name in REVISED_CASES:
         lanes, marks, extra = function(rng, mark, revision)
     else:
         lanes, marks, extra = function(rng, mark)
@@ -1736,12 +1829,12 @@
     parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
     parser.add_argument("--out", help="output folder (default tests/cases, or tests/cases/fallback)")
     parser.add_argument("--revision", type=int, default=0, choices=(0, 1), help="0 base, 1 fallback")
-    parser.add_argument("cases", nargs="*", help="case names (default all, or gaps for the fallback)")
+    parser.add_argument("cases", nargs="*", help="case names (default all, or those of the fallback revision)")
     args = parser.parse_args()
     default_out = CASES_DIR if args.revision == 0 else os.path.join(CASES_DIR, "fallback")
     args.out = args.out or default_out
     os.makedirs(args.out, exist_ok=True)
-    names = args.cases or ([name for name, _ in CASES] if args.revision == 0 else ["gaps"])
+    names = args.cases or ([name for name, _ in CASES] if args.revision == 0 else FALLBACK_CASES)
     for name in names:
         case = build_case(name, args.revision)
         write_case(case, args.out)
--- a/rtl/wme_regs.sv
+++ b/rtl/wme_regs.sv
@@ -32,7 +32,7 @@
   input  logic [STATUS_BITS*LANES-1:0] lane_status
 );
 
-  localparam logic [3:0]  REVISION      = 4'd0;
+  localparam logic [3:0]  REVISION      = 4'd1;
   localparam logic [23:0] ID_TAG        = 24'h574d45;
 
   localparam logic [7:0]  ADDR_ID       = 8'h00;
@@ -234,14 +234,14 @@
     assign cfg_pid_b[13*lane +: 13]      = pid_b;
     assign cfg_pid_splice[13*lane +: 13] = pid_splice;
 
-    // sticky fallback flag, the clear wins
+    // sticky fallback flag, the set wins
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         fallback <= 1'b0;
-      end else if (write_block & (offset == OFS_STATUS) & access_data[0]) begin
-        fallback <= 1'b0;
       end else if (event_pulse[EV_FALLBACK]) begin
         fallback <= 1'b1;
+      end else if (write_block & (offset == OFS_STATUS) & access_data[0]) begin
+        fallback <= 1'b0;
       end
     end
 
--- a/rtl/wme_selector.sv
+++ b/rtl/wme_selector.sv
@@ -329,10 +329,12 @@
   logic [1:0]  usable;
   logic [1:0]  waiting;
   logic        choose_b;
+  logic        try_other;
   logic        use_half;
   logic        use_ok;
   logic        select_ready;
   logic        use_fallback;
+  logic        report_half;
 
   assign splice_byte = run & pkt_valid & (pkt_class == CLASS_SPLICE);
   assign run_begin   = splice_byte & pkt_start & pkt_pusi;
@@ -366,11 +368,15 @@
   assign waiting[1] = have[1] & !bad[1] & !hdr_got[1];
 
   // selection term
+  // A gap in the selected half turns the choice to the other half, whose decoder results are then
+  // awaited under the same deadline. A dropped segment still reports the half that the mark selected.
   assign choose_b     = mark_value;
-  assign use_half     = choose_b;
+  assign try_other    = segment_gap[choose_b];
+  assign use_half     = choose_b ^ try_other;
   assign use_ok       = usable[use_half];
   assign select_ready = !waiting[use_half];
-  assign use_fallback = 1'b0;
+  assign use_fallback = try_other & use_ok;
+  assign report_half  = use_ok ? use_half : choose_b;
 
   // A new selection waits until the slice of the run before has been let go.
   assign decide = run & (phase == PHASE_SELECT) & mark_got & select_ready & !drop_late & !reading_now;
@@ -499,7 +505,7 @@
         result_wait <= waiting & ~result_in;
         phase       <= PHASE_DONE;
         run_spliced <= use_ok;
-        status      <= {segment, segment_gap, fine | (waiting & result_in & result_fine), use_ok, use_half};
+        status      <= {segment, segment_gap, fine | (waiting & result_in & result_fine), use_ok, report_half};
         if (use_ok) begin
           rw_half     <= use_half;
           rw_address  <= address;
@@ -510,7 +516,7 @@
           rw_base     <= base[use_half];
         end
       end else if (drop_late) begin
-        status <= {segment, segment_gap[1], segment_gap[0], fine[1], fine[0], 1'b0, use_half};
+        status <= {segment, segment_gap[1], segment_gap[0], fine[1], fine[0], 1'b0, choose_b};
       end
 
       // hold a slice still being sent at the next run's fields until its packets have left
--- a/tb/wme_tb.sv
+++ b/tb/wme_tb.sv
@@ -37,6 +37,9 @@
   localparam int PEND_NONE = 0;
   localparam int PEND_KNOWN = 1;
   localparam int PEND_EITHER = 2;
+  localparam int PEND_CAPTURE = 3;
+  localparam int MAX_RUNS = 64;
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
 
   // ports
   logic                 clk;
@@ -101,6 +104,7 @@
   bit    exact_timing;
   int    trace_lane;
   bit    probe;
+  bit    flag_probes;
   longint trace_from;
   longint trace_to;
 
@@ -195,6 +199,10 @@
   bit          frame_has_b [256];
   logic [8:0]  frame_got [256][6];
   string       frame_label [256];
+  bit          frame_capture [256];
+  bit          capture_next;
+  logic [31:0] captured_word;
+  bit          captured_ready;
 
   // register model and posted read state
   logic [31:0] reg_model [256];
@@ -213,6 +221,16 @@
   int          regs_total;
   int          file_buffer [MAX_ENTRIES];
 
+  // SPLICE runs of the case, and a lane held before one of them
+  int          run_start [LANES*MAX_RUNS];
+  int          run_count [LANES];
+  int          hold_slot [LANES];
+  longint      hold_release [LANES];
+
+  // ring clock locked to clk, and where it stands in its pattern
+  bit          ring_lock;
+  int          ring_slot;
+
   // helpers
 
   function automatic int unsigned random32();
@@ -248,10 +266,25 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
+  // Once locked, ring_clk keeps one phase against clk, four of its cycles to fifteen of clk, so a
+  // ring access reaches the registers in a known clk cycle. It locks only while ring_clk is low.
   initial begin
     ring_clk = 1'b0;
+    ring_slot = 0;
     #(7.1);
-    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
+    while (!ring_lock || ring_clk)
+      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
+    forever begin
+      @(posedge clk);
+      #(period_ns / 10.0);
+      for (int k = 0; k < 8; k++) begin
+        if (k > 0)
+          #(period_ns * 1.875);
+        ring_slot = k;
+        ring_clk = ~ring_clk;
+      end
+      @(posedge clk);
+    end
   end
 
   // main domain: sample, decide and drive at the falling edge of clk
@@ -481,7 +514,9 @@
         // bytes 1 and 2 follow byte 0 without a gap, as the interface requires
         header_burst = !word[8] && ((in_next[lane] >= 1 && in_word[base + in_next[lane] - 1][8])
                        || (in_next[lane] >= 2 && in_word[base + in_next[lane] - 2][8] && !in_word[base + in_next[lane] - 1][8]));
-        if (gap_left[lane] > 0) begin
+        if (in_next[lane] == hold_slot[lane] && cycle < hold_release[lane]) begin
+          hist_offered[lane][h] = 1'b0;
+        end else if (gap_left[lane] > 0) begin
           gap_left[lane]--;
         end else if (header_burst) begin
           next_in_valid[lane] = 1'b1;
@@ -632,7 +667,12 @@
         index = tag & 7;
         tag = tag >> 3;
         frame_got[tag][index] = got;
-        if (index == 5) begin
+        if (index == 5 && frame_capture[tag]) begin
+          captured_word = {frame_got[tag][2][7:0], frame_got[tag][3][7:0], frame_got[tag][4][7:0], frame_got[tag][5][7:0]};
+          captured_ready = frame_got[tag][0][5];
+          ring_reads_checked++;
+          ring_pending_bytes--;
+        end else if (index == 5) begin
           match_a = 1'b1;
           match_b = frame_has_b[tag];
           for (int k = 0; k < 6; k++) begin
@@ -710,6 +750,8 @@
       frame_expect_b[tag][5] = {1'b0, alternative_data[7:0]};
     end
     frame_label[tag] = label;
+    frame_capture[tag] = capture_next;
+    capture_next = 1'b0;
     ring_pending_bytes++;
     for (int k = 0; k < 6; k++) begin
       ring_tx_byte.push_back({k == 0, bytes[k]});
@@ -775,6 +817,7 @@
     bit check_ready;
     logic [31:0] check_data;
     label = $sformatf("read %02h (returns %02h)", address, pend_addr);
+    capture_next = pend_state == PEND_CAPTURE && rst_n;
     check_ready = pend_state != PEND_NONE;
     check_data = pend_state != PEND_NONE ? pend_value : 32'd0;
     if (!rst_n) begin
@@ -795,6 +838,12 @@
     ring_transfers++;
   endtask
 
+  // The next read frame returns this register's word to captured_word instead of checking it.
+  task automatic ring_read_capture(logic [7:0] address);
+    ring_read(address, 32'd0);
+    pend_state = PEND_CAPTURE;
+  endtask
+
   task automatic ring_read_model(logic [7:0] address);
     ring_read(address, reg_model[address]);
   endtask
@@ -996,6 +1045,8 @@
     for (int lane = 0; lane < LANES; lane++) begin
       base = lane * MAX_ENTRIES;
       lane_splice_packets = 0;
+      run_count[lane] = 0;
+      hold_slot[lane] = -1;
       for (int i = 0; i < MAX_ENTRIES; i++) begin
         hot_slot[base + i] = 1'b0;
         edge_slot[base + i] = 1'b0;
@@ -1015,6 +1066,10 @@
           continue;
         lane_splice_packets++;
         first_of_run = in_word[base + i + 1][6];
+        if (first_of_run && run_count[lane] < MAX_RUNS) begin
+          run_start[lane * MAX_RUNS + run_count[lane]] = i;
+          run_count[lane]++;
+        end
         if (first_of_run) begin
           for (int k = i - 32; k < i + 2 * PACKET_BYTES + 16; k++)
             if (k >= 0 && k < MAX_ENTRIES) hot_slot[base + k] = 1'b1;
@@ -1171,7 +1226,13 @@
     wait_mark_sent();
 
     $display("[%0t] case %s: streaming", $realtime, name);
+    if (flag_probes) begin
+      hold_slot[0] = run_start[1];
+      hold_release[0] = NEVER;
+    end
     stream_on = 1'b1;
+    if (flag_probes)
+      sweep_fallback_flag();
     limit = 0;
     for (int lane = 0; lane < LANES; lane++)
       if (in_count[lane] > limit) limit = in_count[lane];
@@ -1547,6 +1608,174 @@
     report_lanes("resets");
   endtask
 
+  // fallback flag
+
+  // Hold lane 0 before SPLICE run `index`, clear its fallback flag, and send a probe frame at a fixed
+  // phase of the locked ring clock. The run is let go `delay` clk cycles after that phase, so each
+  // step of `delay` moves the flag's set by one cycle against the probe's access. A read probe gives
+  // the flag as the access found it, a clear probe the flag after the run.
+  task automatic flag_probe(int index, int delay, bit clear, output bit flag);
+    logic [7:0] address;
+    longint phase_cycle;
+    int n;
+
+    address = lane_reg(0, OFF_STATUS);
+    flag = 1'b0;
+    n = 0;
+    while (in_next[0] != run_start[index]) begin
+      @(negedge clk);
+      n++;
+      if (n > 50000) begin
+        fail($sformatf("fallback: lane 0 never reached SPLICE run %0d", index));
+        return;
+      end
+    end
+
+    // clear the flag, then start the probe at the fixed phase
+    ring_write(address, 32'h1);
+    ring_wait_idle();
+    do @(negedge ring_clk); while (ring_slot != 3);
+    phase_cycle = cycle;
+    hold_release[0] = phase_cycle + delay;
+
+    // A read is taken at its address byte and a write after its last byte, four ring cycles (fifteen
+    // clk cycles) later, so a read probe starts that much later to reach the registers with a clear.
+    repeat (clear ? 8 : 12) @(negedge ring_clk);
+
+    // queue after this edge's byte, so that the frame starts at the next edge
+    #1;
+    if (clear)
+      ring_write(address, 32'h1);
+    else
+      ring_read_capture(address);
+
+    // let the run pass, and hold before the next one
+    n = 0;
+    while (in_next[0] <= run_start[index]) begin
+      @(negedge clk);
+      n++;
+      if (n > 1000) begin
+        fail($sformatf("fallback: lane 0 did not start SPLICE run %0d when released", index));
+        return;
+      end
+    end
+    hold_slot[0] = index + 1 < run_count[0] ? run_start[index + 1] : -1;
+    hold_release[0] = NEVER;
+    wait_cycles(400);
+    ring_wait_idle();
+
+    // read the flag back
+    if (clear)
+      ring_read_capture(address);
+    ring_flush_read();
+    ring_wait_idle();
+    if (!captured_ready)
+      fail($sformatf("fallback: the read of STATUS for run %0d came back not ready", index));
+    flag = captured_word[0];
+    $display("[%0t] fallback: run %0d, %s probe, released %0d cycles after the ring phase: flag %0b",
+             $realtime, index, clear ? "clear" : "read", delay, flag);
+  endtask
+
+  // Lane 0 of the fallback case falls back in every SPLICE run but its first and its last, and the
+  // probes take runs 1 to 12. The read probes find the delay at which the flag is set in the cycle of
+  // the ring access, then clear probes are released one cycle before, at and after that delay.
+  task automatic sweep_fallback_flag();
+    bit flag;
+    int index;
+    int early;
+    int late;
+    int middle;
+
+    if (run_count[0] < 14) begin
+      fail($sformatf("fallback: lane 0 has %0d SPLICE runs, the probes need 14", run_count[0]));
+      hold_slot[0] = -1;
+      return;
+    end
+    index = 1;
+    early = 0;
+    late = 127;
+    flag_probe(index++, early, 1'b0, flag);
+    if (!flag)
+      fail($sformatf("fallback: a read %0d cycles after the release does not see the flag", early));
+    flag_probe(index++, late, 1'b0, flag);
+    if (flag)
+      fail($sformatf("fallback: a read %0d cycles before the release sees the flag", late));
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      flag_probe(index++, middle, 1'b0, flag);
+      if (flag)
+        early = middle;
+      else
+        late = middle;
+    end
+    $display("[%0t] fallback: released %0d cycles after the ring phase, the flag is set in the cycle of the access",
+             $realtime, late);
+
+    flag_probe(index++, late - 1, 1'b1, flag);
+    if (flag)
+      fail("fallback: a clear one cycle after the set left the flag set");
+    flag_probe(index++, late, 1'b1, flag);
+    if (!flag)
+      fail("fallback: a clear in the cycle of the set cleared the flag, but the set must win");
+    flag_probe(index++, late + 1, 1'b1, flag);
+    if (!flag)
+      fail("fallback: a set one cycle after the clear was lost");
+    hold_slot[0] = -1;
+  endtask
+
+  task automatic test_fallback();
+    for (int i = 0; i < regs_total; i++)
+      reg_model[8'(regs_words[2 * i])] = 32'(regs_words[2 * i + 1]);
+
+    // The gaps case left every lane's flag set. Splicing is turned off, so that the directed
+    // traffic passes unchanged whatever MAIN numbering the case left, and the ring clock locks to
+    // clk while the ring domain is in reset.
+    $display("[%0t] fallback: ring reset alone with the flags set, in mid-traffic", $realtime);
+    for (int lane = 0; lane < LANES; lane++)
+      ring_write(lane_reg(lane, OFF_CTRL), 32'h0);
+    ring_wait_idle();
+    start_directed_traffic();
+    wait_cycles(random_below(PACKET_BYTES) + 50);
+    ring_reset_assert();
+    ring_lock = 1'b1;
+    repeat (5) @(negedge ring_clk);
+    ring_transfers = 0;
+    ring_reset_release();
+    wait_ring_live();
+    ring_read_all_registers();
+
+    $display("[%0t] fallback: writes of 0 and of 1 to the flag", $realtime);
+    ring_write(lane_reg(0, OFF_STATUS), 32'hFFFF_FFFE);
+    ring_write(lane_reg(1, OFF_STATUS), 32'h0000_0001);
+    ring_read_model(lane_reg(0, OFF_STATUS));
+    ring_read_model(lane_reg(1, OFF_STATUS));
+    ring_read_model(lane_reg(2, OFF_STATUS));
+    ring_flush_read();
+    ring_wait_idle();
+
+    $display("[%0t] fallback: main reset alone clears the flags, in mid-traffic", $realtime);
+    wait_cycles(random_below(PACKET_BYTES) + 20);
+    main_reset_assert();
+    wait_cycles(12);
+    main_reset_release();
+    wait_main_active(20);
+    repeat (10) @(negedge ring_clk);
+    ring_read_all_registers();
+    stop_directed_traffic();
+    report_lanes("fallback resets");
+
+    $display("[%0t] fallback: flag probes on the fallback case", $realtime);
+    main_reset_assert();
+    wait_cycles(12);
+    main_reset_release();
+    wait_main_active(20);
+    repeat (10) @(negedge ring_clk);
+    gap_mode = 0;
+    flag_probes = 1'b1;
+    play_case("fallback", 1'b0, 0);
+    flag_probes = 1'b0;
+  endtask
+
   // plusargs, start and end of the run
   initial begin
     int watchdog_us;
@@ -1566,6 +1795,9 @@
     ring_since_release = 0;
     ring_pending_bytes = 0;
     frame_id = 0;
+    capture_next = 1'b0;
+    ring_lock = 1'b0;
+    flag_probes = 1'b0;
     pend_state = PEND_NONE;
     pend_value = 0;
     pend_addr = 0;
@@ -1606,6 +1838,9 @@
       gen_gap_request[lane] = 1'b0;
       gen_gaps_sent[lane] = 0;
       gen_packets[lane] = 0;
+      hold_slot[lane] = -1;
+      hold_release[lane] = 0;
+      run_count[lane] = 0;
       for (int k = 0; k < HISTORY; k++) begin
         hist_held[lane][k] = 1'b0;
         hist_offered[lane][k] = 1'b0;
@@ -1780,6 +2015,10 @@
         fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // the fallback flag, after the gaps case has set it
+    if (test_name == "gaps" && revision == 1)
+      test_fallback();
+
     $display("[%0t] %0d ring frames checked, %0d mark words sent", $realtime, ring_reads_checked, mark_words_sent);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) begin
