// Output repacketizer

module wme_repacketizer
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // delayed packet stream
  input  logic        pkt_valid,
  input  logic [7:0]  pkt_data,
  input  logic        pkt_start,
  input  logic [1:0]  pkt_kind,

  // inserted NAL unit
  input  logic        slice_ready,
  input  logic        slice_cut,
  input  logic [11:0] slice_len,
  input  logic [7:0]  slice_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // The rewriter keeps its queue head valid while slice_ready is high, so every
  // pop is taken without looking at the valid bit.
  input  logic        slice_data_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        slice_pop,

  // TS output, east edge
  output logic [7:0]  ts_out_data,
  output logic        ts_out_valid,
  output logic        ts_out_start,
  input  logic        ts_out_ready,

  output logic        run,
  output logic        busy
);

  // packet state
  logic [7:0]  pkt_pos;
  logic [7:0]  last_pos;
  logic        pkt_last;
  logic        fill;
  logic        full;
  logic [7:0]  data_start;
  logic [7:0]  field_len;
  logic [11:0] remaining;
  logic        run_first;
  logic [4:0]  pid_high;
  logic [4:0]  pid_middle;
  logic [3:0]  offset;
  logic [3:0]  last_cc;

  // delay stages and skid entries
  logic        stage1_valid;
  logic        stage1_start;
  logic [7:0]  stage1_data;
  logic        stage2_valid;
  logic        stage2_start;
  logic [7:0]  stage2_data;
  logic        stage3_valid;
  logic        stage3_start;
  logic [7:0]  stage3_data;
  logic        head_valid;
  logic        head_start;
  logic [7:0]  head_data;
  logic        tail_valid;
  logic        tail_start;
  logic [7:0]  tail_data;

  logic        is_main;
  logic        is_splice;
  logic        is_pass;
  logic        new_packet;
  logic        new_fill;
  logic        filled;
  logic        load;
  logic [11:0] count;
  logic        count_full;
  logic        keep;
  logic        take;
  logic [3:0]  main_cc;
  logic [3:0]  insert_cc;
  logic [7:0]  out_byte;

  logic        push;
  logic        pop;
  logic        head_load_stage;
  logic        head_load_tail;
  logic        tail_load;
  logic        next_head_valid;
  logic        next_tail_valid;

  // count the packet's bytes again behind the delay
  assign pkt_pos  = pkt_start ? 8'd0 : last_pos + 8'd1;
  assign pkt_last = pkt_pos == 8'd187;

  assign is_main   = pkt_kind == KIND_MAIN;
  assign is_splice = pkt_kind == KIND_SPLICE;
  assign is_pass   = (pkt_kind == KIND_PASS) | is_main;

  // Decide at byte 0 whether a SPLICE packet carries slice bytes. A slice cut in the
  // cycle before still shows ready, so the cut holds it off.
  assign new_packet = pkt_valid & pkt_start;
  assign new_fill   = new_packet & is_splice & slice_ready & !slice_cut;
  assign filled     = pkt_start ? new_fill : fill;

  // size the packet from the bytes still to send
  assign load       = run_first | (remaining == 12'd0);
  assign count      = load ? slice_len : remaining;
  assign count_full = count >= 12'd184;

  assign take      = pkt_valid & fill & !pkt_start & (pkt_pos >= data_start);
  assign slice_pop = take & run;
  assign keep      = pkt_valid & (is_pass | filled);

  assign main_cc   = pkt_data[3:0] + offset;
  assign insert_cc = last_cc + 4'd1;

  // form the output byte
  always_comb begin
    out_byte = pkt_data;
    if (filled) begin
      if (pkt_pos == 8'd0) begin
        out_byte = 8'h47;
      end else if (pkt_pos == 8'd1) begin
        out_byte = {3'b000, pid_high};
      end else if (pkt_pos == 8'd2) begin
        out_byte = {pid_middle, pkt_data[5:3]};
      end else if (pkt_pos == 8'd3) begin
        out_byte = {2'b00, full ? 2'b01 : 2'b11, insert_cc};
      end else if (take) begin
        out_byte = slice_data;
      end else if (pkt_pos == 8'd4) begin
        out_byte = field_len;
      end else if (pkt_pos == 8'd5) begin
        out_byte = 8'h00;
      end else begin
        out_byte = 8'hff;
      end
    end else if (is_main && pkt_pos == 8'd3) begin
      out_byte = {pkt_data[7:4], main_cc};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pos   <= 8'd0;
      fill       <= 1'b0;
      full       <= 1'b0;
      data_start <= 8'd0;
      field_len  <= 8'd0;
      remaining  <= 12'd0;
      run_first  <= 1'b0;
      pid_high   <= 5'd0;
      pid_middle <= 5'd0;
      offset     <= 4'd0;
      last_cc    <= 4'hf;
    end else if (run) begin
      if (pkt_valid) begin
        last_pos <= pkt_pos;
      end

      if (new_packet) begin
        fill <= new_fill;
      end else if (pkt_valid && pkt_last) begin
        fill <= 1'b0;
      end

      // A slice is sized from its full length until its first packet, so a first SPLICE packet
      // that starts no run leaves the count of the slice being sent alone.
      if (!slice_ready) begin
        run_first <= 1'b1;
      end

      // The last packet puts its stuffing ahead of the r bytes left, so they end
      // at byte 187.
      if (new_fill) begin
        full       <= count_full;
        data_start <= count_full ? 8'd4 : 8'd188 - count[7:0];
        field_len  <= 8'd183 - count[7:0];
        remaining  <= count;
        run_first  <= 1'b0;
        pid_high   <= pkt_data[7:3];
      end else if (take) begin
        remaining <= remaining - 12'd1;
      end

      // the PID's middle bits ride on byte 1 of the SPLICE packet
      if (pkt_valid && fill && pkt_pos == 8'd1) begin
        pid_middle <= pkt_data[7:3];
      end

      // renumber the MAIN PID counters
      if (pkt_valid && pkt_pos == 8'd3) begin
        if (fill) begin
          last_cc <= insert_cc;
          offset  <= offset + 4'd1;
        end else if (is_main) begin
          last_cc <= main_cc;
        end
      end
    end
  end

  // delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (run) begin
      stage1_valid <= keep;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      stage1_start <= pkt_start;
      stage1_data  <= out_byte;
      stage2_start <= stage1_start;
      stage2_data  <= stage1_data;
      stage3_start <= stage2_start;
      stage3_data  <= stage2_data;
    end
  end

  // output skid buffer
  assign push = stage3_valid & run;
  assign pop  = head_valid & ts_out_ready;

  assign head_load_tail  = pop & tail_valid;
  assign head_load_stage = push & (!head_valid | (pop & !tail_valid));
  assign tail_load       = push & head_valid & !pop;

  assign next_head_valid = head_load_stage | head_load_tail | (head_valid & !pop);
  assign next_tail_valid = tail_load | (tail_valid & !pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_start <= 1'b0;
      head_data  <= 8'd0;
      tail_valid <= 1'b0;
      tail_start <= 1'b0;
      tail_data  <= 8'd0;
      run        <= 1'b1;
    end else begin
      head_valid <= next_head_valid;
      tail_valid <= next_tail_valid;

      if (head_load_tail) begin
        head_start <= tail_start;
        head_data  <= tail_data;
      end else if (head_load_stage) begin
        head_start <= stage3_start;
        head_data  <= stage3_data;
      end

      if (tail_load) begin
        tail_start <= stage3_start;
        tail_data  <= stage3_data;
      end

      // advance the lane while an entry is free after this cycle
      run <= !next_tail_valid;
    end
  end

  assign ts_out_data  = head_data;
  assign ts_out_valid = head_valid;
  assign ts_out_start = head_start;

  assign busy = head_valid | stage1_valid | stage2_valid | stage3_valid;

endmodule
