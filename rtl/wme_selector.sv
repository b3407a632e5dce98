// Variant selector

module wme_selector
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        pkt_valid,
  input  logic [7:0]  pkt_data,
  input  logic [7:0]  pkt_pos,
  input  logic        pkt_start,
  input  logic        pkt_last,
  input  logic [2:0]  pkt_class,
  input  logic        pkt_pusi,
  input  logic        pkt_payload,
  input  logic [3:0]  pkt_cc,
  input  logic        pkt_gap,

  input  logic        rbsp_valid,
  input  logic [7:0]  rbsp_data,
  input  logic        rbsp_half,
  input  logic        rbsp_first,
  input  logic        rbsp_end,

  input  logic        hdr_valid,
  input  logic        hdr_half,
  input  logic        hdr_ok,
  input  logic [9:0]  hdr_mb_end,
  input  logic [9:0]  hdr_end,

  output logic        buf_wr_req,
  output logic [8:0]  buf_wr_addr,
  output logic [31:0] buf_wr_data,

  output logic        mark_req,
  output logic [6:0]  mark_index,
  input  logic        mark_ack,
  input  logic        mark_bit,

  output logic        rw_start,
  output logic        rw_abort,
  output logic        rw_half,
  output logic [15:0] rw_address,
  output logic [10:0] rw_rbsp_len,
  output logic [9:0]  rw_ep_total,
  output logic [9:0]  rw_mb_end,
  output logic [9:0]  rw_hdr_end,
  output logic [7:0]  rw_base,
  input  logic        slice_ready,
  input  logic [11:0] slice_len,

  // run events marked here and seen again behind the packet delay
  output logic [2:0]  delay_mark,
  input  logic        second_back,
  input  logic        cut_back,
  input  logic        back_tag,

  output logic [STATUS_BITS-1:0] status,
  output logic        ev_spliced,
  output logic        ev_dropped,
  output logic        ev_invalid,
  output logic        ev_truncated,
  output logic        ev_early,
  output logic        ev_late,
  output logic        ev_fallback,
  output logic        busy
);

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_SELECT = 2'd1;
  localparam logic [1:0] PHASE_DONE   = 2'd2;

  localparam logic [10:0] RBSP_LIMIT = 11'd1024;

  // ---------------------------------------------------------------------------
  // Half state
  // ---------------------------------------------------------------------------

  logic [1:0]  have;
  logic [1:0]  bad;
  logic [1:0]  complete;
  logic [1:0]  dropping;
  logic [1:0]  hdr_got;
  logic [1:0]  hdr_good;
  logic [9:0]  mb_end    [2];
  logic [9:0]  header_end[2];
  logic [10:0] length    [2];
  logic [9:0]  ep_count  [2];
  logic [1:0]  zero_run  [2];
  logic [23:0] packer    [2];
  logic [3:0]  last_cc   [2];
  logic [7:0]  base      [2];
  logic [1:0]  gap;
  logic [1:0]  fresh;
  logic [1:0]  ignoring;
  logic [1:0]  started;
  logic [1:0]  expect_result;
  logic [8:0]  results_due  [2];
  logic [8:0]  results_stale[2];

  logic        reading;
  logic        ready_seen;
  logic        reading_now;
  logic [3:0]  packets_seen;
  logic [3:0]  packets_count;
  logic [3:0]  packets_needed;
  logic        packets_short;
  logic        counted;
  logic        pending;
  logic        cut_wait;

  // ---------------------------------------------------------------------------
  // RBSP byte steering
  // ---------------------------------------------------------------------------

  logic        take;
  logic        half;
  logic        nal_first;
  logic        ignored;
  logic        slice_type;
  logic        claim;
  logic        slice_start;
  logic [1:0]  result_here;
  logic        result_take;
  logic        early_hit;
  logic        early_event;
  logic        restart;
  logic        store;
  logic        overflow;
  logic        finish;
  logic [10:0] length_now;
  logic [10:0] length_next;
  logic [1:0]  byte_slot;
  logic [23:0] packer_next;
  logic        emit_full;
  logic        emit_part;
  logic [1:0]  zero_next;
  logic        ep_add;
  logic        count_byte;
  logic        ends_zero;
  logic        final_add;

  assign take = run & (rbsp_valid | rbsp_end);
  assign half = rbsp_half;

  // A NAL unit after the first one of its variant PES packet is ignored whole. The PES start
  // is taken at byte 4 of the packet, after the previous PES's last bytes have left the NAL
  // parser and well before the first NAL header byte of the new PES can reach the selector.
  assign nal_first   = rbsp_valid & rbsp_first;
  assign ignored     = nal_first ? !fresh[half] : ignoring[half];
  assign slice_type  = (rbsp_data[4:0] == 5'd1) | (rbsp_data[4:0] == 5'd5);
  assign claim       = nal_first & fresh[half];
  assign slice_start = nal_first & slice_type;

  // The decoder gives one result for every slice NAL unit of a class, in the order of the units,
  // and may still owe results for units before the stored one. Those are counted off first.
  assign result_here[0] = hdr_valid & !hdr_half;
  assign result_here[1] = hdr_valid & hdr_half;
  assign result_take    = hdr_valid & expect_result[hdr_half] & (results_stale[hdr_half] == 9'd0);

  // The slice leaves behind the packet delay, so the rewriter still reads it after the
  // last SPLICE packet that it needs has passed here. Only while that packet is still to
  // come are bytes for the half being read dropped, and the new variant of that half is
  // invalid. A later variant is written after the slice, which is read out long before
  // the writes come round to it.
  always_comb begin
    packets_count = 4'd1;
    for (int k = 1; k < 9; k++) begin
      if (slice_len > 12'(184 * k)) begin
        packets_count = 4'(k + 1);
      end
    end
  end

  // Count and compare in registers, two cycles behind, long before the first RBSP byte of a
  // variant can follow the SPLICE packet that was counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets_needed <= 4'd1;
      packets_short  <= 1'b0;
      counted        <= 1'b0;
    end else if (run) begin
      packets_needed <= packets_count;
      packets_short  <= packets_seen < packets_needed;
      counted        <= ready_seen;
    end
  end

  assign reading_now = reading & !(ready_seen & !slice_ready);
  assign pending     = reading_now & !cut_wait & (!counted | packets_short);
  assign early_hit   = rbsp_valid & !ignored & pending & (rw_half == half)
                     & (rbsp_first | !dropping[half]);
  assign early_event = run & early_hit;

  assign restart  = nal_first & !ignored & !early_hit;
  assign store    = rbsp_valid & !ignored & !early_hit
                  & (rbsp_first | (!dropping[half] & have[half] & !bad[half]
                                   & (length[half] != RBSP_LIMIT)));
  assign overflow = rbsp_valid & !rbsp_first & !ignored & !early_hit & !dropping[half] & have[half]
                  & (length[half] == RBSP_LIMIT);

  assign length_now  = rbsp_first ? 11'd0 : length[half];
  assign byte_slot   = length_now[1:0];
  assign length_next = length_now + 11'd1;

  always_comb begin
    packer_next = rbsp_first ? 24'd0 : packer[half];
    case (byte_slot)
      2'd0: packer_next = {rbsp_data, 16'd0};
      2'd1: packer_next[15:8] = rbsp_data;
      2'd2: packer_next[7:0] = rbsp_data;
      default: begin
      end
    endcase
  end

  // pack four bytes a word, pad the last one with zeros
  assign finish    = rbsp_end & !ignored & !early_hit
                   & (restart | (have[half] & !bad[half] & !dropping[half]));
  assign emit_full = store & (byte_slot == 2'd3);
  assign emit_part = finish & (store ? (length_next[1:0] != 2'd0) : (length[half][1:0] != 2'd0));

  // count emulation prevention by the insertion rule, after the header byte
  assign count_byte = store & !rbsp_first;

  always_comb begin
    ep_add    = 1'b0;
    zero_next = 2'd0;
    if ((zero_run[half] == 2'd2) & (rbsp_data <= 8'h03)) begin
      ep_add    = 1'b1;
      zero_next = (rbsp_data == 8'h00) ? 2'd1 : 2'd0;
    end else if (rbsp_data == 8'h00) begin
      zero_next = (zero_run[half] == 2'd2) ? 2'd2 : zero_run[half] + 2'd1;
    end
  end

  // An RBSP whose last byte is 00 needs a final 03 after it, counted at the end of the variant.
  assign ends_zero = store ? (!rbsp_first & (zero_next != 2'd0)) : (zero_run[half] != 2'd0);
  assign final_add = finish & ends_zero;

  logic        wr_pending;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;

  // A variant starts at the word after the previous variant of its half, modulo the half. The
  // previous variant's length has long stopped changing when the next one restarts the half.
  logic [7:0] base_after [2];
  logic [7:0] base_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_after[0] <= 8'd0;
      base_after[1] <= 8'd0;
    end else if (run) begin
      for (int h = 0; h < 2; h++) begin
        base_after[h] <= base[h] + 8'(({1'b0, length[h]} + 12'd3) >> 2);
      end
    end
  end

  assign base_now = restart ? base_after[half] : base[half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_pending <= 1'b0;
      wr_addr    <= 9'd0;
      wr_data    <= 32'd0;
    end else if (run) begin
      wr_pending <= take & (emit_full | emit_part);
      if (take & emit_full) begin
        wr_addr <= {half, base_now + length_now[9:2]};
        wr_data <= {packer[half], rbsp_data};
      end else if (take & emit_part) begin
        wr_addr <= {half, base_now + (store ? length_now[9:2] : length[half][9:2])};
        wr_data <= {store ? packer_next : packer[half], 8'd0};
      end
    end
  end

  assign buf_wr_req  = wr_pending & run;
  assign buf_wr_addr = wr_addr;
  assign buf_wr_data = wr_data;

  // ---------------------------------------------------------------------------
  // SPLICE run
  // ---------------------------------------------------------------------------

  logic [1:0]  phase;
  logic        opening;
  logic        payload_flag;
  logic        few_fields;
  logic [2:0]  field_index;
  logic [15:0] segment;
  logic [15:0] address;
  logic [1:0]  segment_gap;
  logic        second_seen;
  logic        run_spliced;
  logic        mark_wait;
  logic        mark_got;
  logic        mark_value;
  logic [1:0]  result_wait;
  logic [1:0]  invalid_due;
  logic [1:0]  invalid_new;
  logic [1:0]  early_bad;
  logic [1:0]  counted_bad;
  logic [1:0]  counted_result;
  logic [1:0]  result_in;
  logic [1:0]  result_fine;
  logic [1:0]  result_lost;
  logic [1:0]  restart_half;

  logic        splice_byte;
  logic        run_begin;
  logic        run_second;
  logic        second_due;
  logic        cut_due;
  logic        run_tag;
  logic        field_byte;
  logic        fields_done;
  logic        undecided;
  logic        truncated;
  logic        abort_late;
  logic        drop_late;
  logic        decide;

  logic [1:0]  fine;
  logic [1:0]  usable;
  logic [1:0]  waiting;
  logic        choose_b;
  logic        use_half;
  logic        use_ok;
  logic        select_ready;
  logic        use_fallback;

  assign splice_byte = run & pkt_valid & (pkt_class == CLASS_SPLICE);
  assign run_begin   = splice_byte & pkt_start & pkt_pusi;
  assign run_second  = splice_byte & pkt_start & !pkt_pusi & !second_seen & (phase != PHASE_IDLE);
  // The check at the second SPLICE packet is made when that packet reaches the repacketizer, and
  // a slice still held at the next run's fields is let go when their byte gets there, after the
  // last packet before it has taken its slice bytes. A mark of an earlier run, possible only with
  // short SPLICE packets, is ignored.
  assign delay_mark = {fields_done, fields_done ^ run_tag, run_second};
  assign second_due = run & second_back & (back_tag == run_tag);
  assign cut_due    = run & cut_back & (back_tag == run_tag) & cut_wait;
  assign field_byte  = splice_byte & pkt_payload & opening;
  assign fields_done = field_byte & (field_index == 3'd4);

  // a first SPLICE packet with fewer than five payload bytes is known at byte 4
  assign few_fields = splice_byte & (pkt_pos == 8'd4) & !pkt_payload & (!payload_flag | (pkt_data > 8'd178));

  // A run starts at its fifth field byte, so a first SPLICE packet with fewer payload bytes leaves
  // the run before it as it was. Only a run still undecided is closed at byte 0.
  assign undecided       = phase == PHASE_SELECT;
  assign truncated       = fields_done & pending & slice_ready;
  assign abort_late      = (fields_done & reading_now & !slice_ready)
                         | (second_due & run_spliced & !slice_ready);
  assign drop_late       = (run_begin | second_due) & undecided;

  // half condition at the selection
  assign fine[0]    = have[0] & !bad[0] & complete[0] & hdr_got[0] & hdr_good[0];
  assign fine[1]    = have[1] & !bad[1] & complete[1] & hdr_got[1] & hdr_good[1];
  assign usable     = fine & ~segment_gap;
  assign waiting[0] = have[0] & !bad[0] & !hdr_got[0];
  assign waiting[1] = have[1] & !bad[1] & !hdr_got[1];

  // selection term
  assign choose_b     = mark_value;
  assign use_half     = choose_b;
  assign use_ok       = usable[use_half];
  assign select_ready = !waiting[use_half];
  assign use_fallback = 1'b0;

  // A new selection waits until the slice of the run before has been let go.
  assign decide = run & (phase == PHASE_SELECT) & mark_got & select_ready & !drop_late & !reading_now;

  // A decoder result that is still due for the other half is awaited after the
  // selection, so that its variant is not counted invalid only for being slow.
  assign restart_half[0] = restart & !half;
  assign restart_half[1] = restart & half;
  assign result_in[0]    = result_take & !hdr_half;
  assign result_in[1]    = result_take & hdr_half;
  assign result_fine     = have & ~bad & complete & {hdr_ok, hdr_ok};
  assign result_lost     = result_wait & (restart_half | {2{fields_done | second_due}});

  // Only a variant that is too long or unsupported counts as invalid. An absent
  // or incomplete one does not, and an early one counts only as early.
  assign counted_bad    = have & ~early_bad & (bad | (hdr_got & ~hdr_good));
  assign counted_result = have & ~early_bad & (bad | {~hdr_ok, ~hdr_ok});

  always_comb begin
    invalid_new = 2'b00;
    if (decide) begin
      invalid_new = (counted_bad & ~waiting) | (waiting & result_in & counted_result);
    end
    invalid_new = invalid_new | result_lost
                | (result_wait & ~result_lost & result_in & counted_result);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= PHASE_IDLE;
      opening         <= 1'b0;
      payload_flag    <= 1'b0;
      field_index     <= 3'd0;
      segment         <= 16'd0;
      address         <= 16'd0;
      segment_gap     <= 2'b00;
      second_seen     <= 1'b0;
      run_spliced     <= 1'b0;
      result_wait     <= 2'b00;
      invalid_due     <= 2'b00;
      status          <= '0;
      rw_start        <= 1'b0;
      rw_abort        <= 1'b0;
      rw_half         <= 1'b0;
      rw_address      <= 16'd0;
      rw_rbsp_len     <= 11'd0;
      rw_ep_total     <= 10'd0;
      rw_mb_end       <= 10'd0;
      rw_hdr_end      <= 10'd0;
      rw_base         <= 8'd0;
      run_tag         <= 1'b0;
      cut_wait        <= 1'b0;
      packets_seen    <= 4'd0;
      reading         <= 1'b0;
      ready_seen      <= 1'b0;
      mark_index      <= 7'd0;
    end else if (run) begin
      rw_start        <= decide & use_ok;
      rw_abort        <= cut_due | abort_late;
      invalid_due     <= (invalid_due & (invalid_due - 2'd1)) | invalid_new;

      // collect the fields within their own packet
      if (run_begin) begin
        opening     <= 1'b1;
        field_index <= 3'd0;
      end else if (fields_done | few_fields | (pkt_valid & (pkt_start | pkt_last))) begin
        opening <= 1'b0;
      end
      if (splice_byte & (pkt_pos == 8'd3)) begin
        payload_flag <= pkt_data[4];
      end

      // start a run, or note its second packet
      if (fields_done) begin
        second_seen <= 1'b0;
        run_spliced <= 1'b0;
        run_tag     <= !run_tag;
      end else if (run_second) begin
        second_seen <= 1'b1;
      end

      // count the run's packets that can carry the slice
      if (fields_done) begin
        packets_seen <= 4'd0;
      end else if (splice_byte & pkt_start & !pkt_pusi & (packets_seen != 4'd15)) begin
        packets_seen <= packets_seen + 4'd1;
      end

      // close a run still undecided
      if (drop_late) begin
        phase <= PHASE_DONE;
      end

      // read the splice fields
      if (field_byte) begin
        field_index <= field_index + 3'd1;
        case (field_index)
          3'd0: segment[15:8] <= pkt_data;
          3'd1: segment[7:0]  <= pkt_data;
          3'd2: address[15:8] <= pkt_data;
          3'd3: address[7:0]  <= pkt_data;
          default: begin
          end
        endcase
      end

      if (fields_done) begin
        phase          <= PHASE_SELECT;
        mark_index     <= segment[6:0];
        segment_gap[0] <= gap[0] | !started[0] | (pkt_data[7:4] != last_cc[0]);
        segment_gap[1] <= gap[1] | !started[1] | (pkt_data[3:0] != last_cc[1]);
      end

      // settle results that came after the selection
      for (int h = 0; h < 2; h++) begin
        if (result_wait[h] & (result_lost[h] | result_in[h])) begin
          result_wait[h] <= 1'b0;
          if (!result_lost[h]) begin
            status[2 + h] <= result_fine[h];
          end
        end
      end

      // select and hand the half to the rewriter
      if (decide) begin
        result_wait <= waiting & ~result_in;
        phase       <= PHASE_DONE;
        run_spliced <= use_ok;
        status      <= {segment, segment_gap, fine | (waiting & result_in & result_fine), use_ok, use_half};
        if (use_ok) begin
          rw_half     <= use_half;
          rw_address  <= address;
          rw_rbsp_len <= length[use_half];
          rw_ep_total <= ep_count[use_half];
          rw_mb_end   <= mb_end[use_half];
          rw_hdr_end  <= header_end[use_half];
          rw_base     <= base[use_half];
        end
      end else if (drop_late) begin
        status <= {segment, segment_gap[1], segment_gap[0], fine[1], fine[0], 1'b0, use_half};
      end

      // hold a slice still being sent at the next run's fields until its packets have left
      if (fields_done & reading_now & slice_ready) begin
        cut_wait <= 1'b1;
      end else if (cut_due | !reading_now) begin
        cut_wait <= 1'b0;
      end

      // follow the slice until the rewriter lets it go
      if (decide & use_ok) begin
        reading    <= 1'b1;
        ready_seen <= 1'b0;
      end else if (cut_due | abort_late | (reading & ready_seen & !slice_ready)) begin
        reading    <= 1'b0;
        ready_seen <= 1'b0;
      end else if (reading & slice_ready) begin
        ready_seen <= 1'b1;
      end
    end
  end

  // mark lookup, answered whatever run is
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_req   <= 1'b0;
      mark_wait  <= 1'b0;
      mark_got   <= 1'b0;
      mark_value <= 1'b0;
    end else begin
      mark_req <= fields_done;

      if (fields_done) begin
        mark_wait <= 1'b1;
        mark_got  <= 1'b0;
      end else if (mark_ack) begin
        mark_wait <= 1'b0;
      end

      if (mark_ack & mark_wait) begin
        mark_got   <= 1'b1;
        mark_value <= mark_bit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Half bookkeeping
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have      <= 2'b00;
      bad       <= 2'b00;
      complete  <= 2'b00;
      dropping  <= 2'b00;
      early_bad <= 2'b00;
      hdr_got   <= 2'b00;
      hdr_good  <= 2'b00;
      gap       <= 2'b00;
      fresh     <= 2'b00;
      ignoring  <= 2'b00;
      started   <= 2'b00;
      expect_result <= 2'b00;
      for (int h = 0; h < 2; h++) begin
        results_due[h]   <= 9'd0;
        results_stale[h] <= 9'd0;
        mb_end[h]     <= 10'd0;
        header_end[h] <= 10'd0;
        length[h]     <= 11'd0;
        ep_count[h]   <= 10'd0;
        zero_run[h]   <= 2'd0;
        packer[h]     <= 24'd0;
        last_cc[h]    <= 4'd0;
        base[h]       <= 8'd0;
      end
    end else if (run) begin
      // decoder results for the stored slice of a half
      if (result_take) begin
        expect_result[hdr_half] <= 1'b0;
        hdr_got[hdr_half]    <= 1'b1;
        hdr_good[hdr_half]   <= hdr_ok;
        mb_end[hdr_half]     <= hdr_mb_end;
        header_end[hdr_half] <= hdr_end;
      end

      // count the results owed to slice NAL units, and those owed ahead of the stored one
      for (int h = 0; h < 2; h++) begin
        results_due[h] <= results_due[h] + {8'd0, slice_start & (half == 1'(h))} - {8'd0, result_here[h]};
        if (claim & (half == 1'(h))) begin
          results_stale[h] <= results_due[h] - {8'd0, result_here[h]};
        end else if (result_here[h] & (results_stale[h] != 9'd0)) begin
          results_stale[h] <= results_stale[h] - 9'd1;
        end
      end

      // A selection uses up the PES starts that came before it.
      if (decide | drop_late) begin
        started <= 2'b00;
      end

      // continuity of the variant packets
      if (pkt_valid & (pkt_pos == 8'd4) & ((pkt_class == CLASS_A) | (pkt_class == CLASS_B))) begin
        last_cc[pkt_class[0]] <= pkt_cc;
        gap[pkt_class[0]]     <= !pkt_pusi & (gap[pkt_class[0]] | pkt_gap);
        if (pkt_pusi) begin
          fresh[pkt_class[0]]   <= 1'b1;
          started[pkt_class[0]] <= 1'b1;
        end
      end

      // first NAL unit of a variant PES
      if (nal_first) begin
        fresh[half]    <= 1'b0;
        ignoring[half] <= !fresh[half];
        if (fresh[half]) begin
          expect_result[half] <= slice_type;
        end
      end

      // a selection uses up both halves
      if (decide) begin
        have <= have & waiting & ~result_in;
      end else if (drop_late) begin
        have <= 2'b00;
      end

      for (int h = 0; h < 2; h++) begin
        if (result_wait[h] & (result_lost[h] | result_in[h])) begin
          have[h] <= 1'b0;
        end
      end

      // RBSP bytes and ends
      if (rbsp_valid & early_hit) begin
        dropping[half]  <= 1'b1;
        bad[half]       <= 1'b1;
        early_bad[half] <= 1'b1;
        if (rbsp_first) begin
          have[half]     <= 1'b1;
          complete[half] <= 1'b0;
          hdr_got[half]  <= 1'b0;
        end
      end else if (restart) begin
        base[half]      <= base_now;
        have[half]      <= 1'b1;
        bad[half]       <= 1'b0;
        early_bad[half] <= 1'b0;
        dropping[half] <= 1'b0;
        complete[half] <= 1'b0;
        hdr_got[half]  <= 1'b0;
        zero_run[half] <= 2'd0;
        ep_count[half] <= 10'd0;
      end

      if (store) begin
        length[half] <= length_next;
        packer[half] <= packer_next;
      end

      if (count_byte) begin
        zero_run[half] <= zero_next;
      end
      if (count_byte | final_add) begin
        ep_count[half] <= ep_count[half] + {9'd0, count_byte & ep_add} + {9'd0, final_add};
      end

      if (overflow) begin
        bad[half] <= 1'b1;
      end

      if (rbsp_end & !ignored) begin
        if (finish) begin
          complete[half] <= 1'b1;
        end else begin
          dropping[half] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_spliced   <= 1'b0;
      ev_dropped   <= 1'b0;
      ev_invalid   <= 1'b0;
      ev_truncated <= 1'b0;
      ev_early     <= 1'b0;
      ev_late      <= 1'b0;
      ev_fallback  <= 1'b0;
    end else begin
      ev_spliced   <= decide & use_ok;
      ev_dropped   <= (decide & !use_ok) | (run & drop_late);
      ev_invalid   <= run & (invalid_due != 2'b00);
      ev_truncated <= run & truncated;
      ev_early     <= early_event;
      ev_late      <= run & (abort_late | drop_late);
      ev_fallback  <= decide & use_fallback;
    end
  end

  assign busy = wr_pending | mark_req | mark_wait | (invalid_due != 2'b00) | rw_start | rw_abort
              | ((phase == PHASE_SELECT) & mark_got & select_ready)
              | ev_spliced | ev_dropped | ev_invalid | ev_truncated | ev_early | ev_late
              | ev_fallback;

endmodule
