// TS and PES parser

module wme_ts_parser
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_start,
  input  logic        in_gap,

  input  logic        cfg_enable,
  input  logic [12:0] cfg_pid_main,
  input  logic [12:0] cfg_pid_a,
  input  logic [12:0] cfg_pid_b,
  input  logic [12:0] cfg_pid_splice,
  input  logic [3:0]  pid_written,

  output logic        ctx_req,
  output logic        ctx_we,
  output logic [7:0]  ctx_addr,
  output logic [31:0] ctx_wdata,
  input  logic [31:0] ctx_rdata,
  input  logic        ctx_rvalid,

  output logic        pkt_valid,
  output logic [7:0]  pkt_data,
  output logic [7:0]  pkt_pos,
  output logic        pkt_start,
  output logic        pkt_last,
  output logic [2:0]  pkt_class,
  output logic [12:0] pkt_pid_main,
  output logic        pkt_pusi,
  output logic        pkt_payload,
  output logic        pkt_es,
  output logic        pkt_pes_start,
  output logic        pkt_pes_end,
  output logic [3:0]  pkt_cc,
  output logic        pkt_gap,

  output logic        ev_sync_err,
  output logic        ev_cc_gap,
  output logic        busy
);

  localparam logic [1:0] PES_IDLE   = 2'd0;
  localparam logic [1:0] PES_HEADER = 2'd1;
  localparam logic [1:0] PES_SKIP   = 2'd2;
  localparam logic [1:0] PES_DATA   = 2'd3;

  // ---------------------------------------------------------------------------
  // Framing and header fields, at the pop
  // ---------------------------------------------------------------------------

  logic       pop;
  logic       framed;
  logic [7:0] last_pos;
  logic       packet_tag;
  logic       at_end;
  logic       keep;
  logic       overrun;
  logic [7:0] byte_pos;
  logic       is_pos1;
  logic       is_pos2;
  logic       is_pos3;
  logic       is_pos4;
  logic       past_pos4;

  logic       sync_ok;
  logic       head_pusi;
  logic [4:0] pid_high;
  logic [2:0] head_class;
  logic [1:0] head_afc;
  logic [3:0] head_cc;
  logic [7:0] af_left;
  logic       payload_seen;

  logic       byte_payload;
  logic       byte_payload_first;
  logic [12:0] pid_now;
  logic [2:0] class_now;
  logic       short_packet;
  logic       bad_sync;

  assign pop     = in_valid & run;
  assign at_end  = last_pos == 8'd187;
  assign keep    = in_start | (framed & !at_end);
  assign overrun = !in_start & framed & at_end;

  assign byte_pos = in_start ? 8'd0 : last_pos + 8'd1;
  assign is_pos1  = !in_start & framed & (last_pos == 8'd0);
  assign is_pos2  = !in_start & framed & (last_pos == 8'd1);
  assign is_pos3  = !in_start & framed & (last_pos == 8'd2);
  assign is_pos4  = !in_start & framed & (last_pos == 8'd3);

  assign short_packet = in_start & framed & !at_end;
  assign bad_sync     = in_start & (in_data != 8'h47);

  // classify by PID at byte 2
  assign pid_now = {pid_high, in_data};

  always_comb begin
    class_now = CLASS_OTHER;
    if (cfg_enable & sync_ok & !in_gap) begin
      if (pid_now == cfg_pid_main) begin
        class_now = CLASS_MAIN;
      end else if (pid_now == cfg_pid_a) begin
        class_now = CLASS_A;
      end else if (pid_now == cfg_pid_b) begin
        class_now = CLASS_B;
      end else if (pid_now == cfg_pid_splice) begin
        class_now = CLASS_SPLICE;
      end
    end
  end

  // find the payload from the adaptation field control and length
  always_comb begin
    byte_payload = 1'b0;
    if (is_pos4) begin
      byte_payload = head_afc == 2'b01;
    end else if (!in_start & past_pos4) begin
      byte_payload = (head_afc == 2'b01) | ((head_afc == 2'b11) & (af_left == 8'd0));
    end
  end

  assign byte_payload_first = byte_payload & !payload_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed       <= 1'b0;
      last_pos     <= 8'd0;
      packet_tag   <= 1'b0;
      past_pos4    <= 1'b0;
      sync_ok      <= 1'b0;
      head_pusi    <= 1'b0;
      pid_high     <= 5'd0;
      head_class   <= CLASS_OTHER;
      head_afc     <= 2'b00;
      head_cc      <= 4'd0;
      af_left      <= 8'd0;
      payload_seen <= 1'b0;
    end else if (pop) begin
      if (in_start) begin
        framed       <= 1'b1;
        packet_tag   <= !packet_tag;
        past_pos4    <= 1'b0;
        sync_ok      <= in_data == 8'h47;
        head_pusi    <= 1'b0;
        head_class   <= CLASS_OTHER;
        payload_seen <= 1'b0;
      end else if (overrun) begin
        framed <= 1'b0;
      end

      if (keep) begin
        last_pos <= byte_pos;
      end

      if (is_pos1) begin
        head_pusi <= in_data[6];
        pid_high  <= in_data[4:0];
      end

      if (is_pos2) begin
        head_class <= class_now;
      end

      if (is_pos3) begin
        head_afc <= in_data[5:4];
        head_cc  <= in_data[3:0];
      end

      if (is_pos4) begin
        past_pos4 <= 1'b1;
        af_left   <= in_data;
      end else if (!in_start & past_pos4 & (af_left != 8'd0)) begin
        af_left <= af_left - 8'd1;
      end

      if (byte_payload) begin
        payload_seen <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Byte pipeline, two stages ahead of the output register
  // ---------------------------------------------------------------------------

  logic       decide;
  logic       pusi_now;

  logic       s1_valid;
  logic [7:0] s1_data;
  logic [7:0] s1_pos;
  logic       s1_start;
  logic       s1_pos4;
  logic       s1_payload;
  logic       s1_payload_first;
  logic [2:0] s1_class;
  logic       s1_pusi;
  logic       s1_tag;

  logic       s2_valid;
  logic [7:0] s2_data;
  logic [7:0] s2_pos;
  logic       s2_start;
  logic       s2_pos4;
  logic       s2_payload;
  logic       s2_payload_first;
  logic [2:0] s2_class;
  logic       s2_pusi;
  logic       s2_tag;

  // Bytes 0 and 1 are already in the pipeline when the PID and pusi arrive, so
  // entries of the current packet take them on their way.
  assign decide   = pop & is_pos2;
  assign pusi_now = pop & is_pos1;

  // The MAIN PID in force for this packet goes with it, for the packet that the
  // repacketizer may put in its place behind the packet delay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_pid_main <= 13'h1fff;
    end else if (decide) begin
      pkt_pid_main <= cfg_pid_main;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid         <= 1'b0;
      s1_data          <= 8'd0;
      s1_pos           <= 8'd0;
      s1_start         <= 1'b0;
      s1_pos4          <= 1'b0;
      s1_payload       <= 1'b0;
      s1_payload_first <= 1'b0;
      s1_class         <= CLASS_OTHER;
      s1_pusi          <= 1'b0;
      s1_tag           <= 1'b0;
      s2_valid         <= 1'b0;
      s2_data          <= 8'd0;
      s2_pos           <= 8'd0;
      s2_start         <= 1'b0;
      s2_pos4          <= 1'b0;
      s2_payload       <= 1'b0;
      s2_payload_first <= 1'b0;
      s2_class         <= CLASS_OTHER;
      s2_pusi          <= 1'b0;
      s2_tag           <= 1'b0;
    end else if (run) begin
      s1_valid         <= pop & keep;
      s1_data          <= in_data;
      s1_pos           <= byte_pos;
      s1_start         <= in_start;
      s1_pos4          <= is_pos4;
      s1_payload       <= byte_payload;
      s1_payload_first <= byte_payload_first;
      s1_tag           <= packet_tag ^ in_start;

      if (is_pos2) begin
        s1_class <= class_now;
      end else if (in_start) begin
        s1_class <= CLASS_OTHER;
      end else begin
        s1_class <= head_class;
      end

      if (is_pos1) begin
        s1_pusi <= in_data[6];
      end else if (in_start) begin
        s1_pusi <= 1'b0;
      end else begin
        s1_pusi <= head_pusi;
      end

      s2_valid         <= s1_valid;
      s2_data          <= s1_data;
      s2_pos           <= s1_pos;
      s2_start         <= s1_start;
      s2_pos4          <= s1_pos4;
      s2_payload       <= s1_payload;
      s2_payload_first <= s1_payload_first;
      s2_tag           <= s1_tag;
      s2_class         <= (decide & (s1_tag == packet_tag)) ? class_now : s1_class;
      s2_pusi          <= (pusi_now & (s1_tag == packet_tag)) ? in_data[6] : s1_pusi;
    end
  end

  // ---------------------------------------------------------------------------
  // Context port: reads of the new class, then write-back of the old one
  // ---------------------------------------------------------------------------

  logic [2:0]  slot;
  logic [2:0]  next_class;
  logic [12:0] next_pid;
  logic        next_fresh;
  logic [3:0]  class_hit;
  logic [3:0]  written;
  logic        slot_read;
  logic        slot_write;
  logic        read_word;
  logic [1:0]  read_index;
  logic [1:0]  write_index;

  logic        work_live;
  logic [2:0]  work_class;
  logic [12:0] work_pid;
  logic [3:0]  work_cc;
  logic [1:0]  work_mode;
  logic [7:0]  work_count;
  logic [15:0] work_left;
  logic        work_first;
  logic        work_bounded;
  logic [3:0]  class_valid;

  logic        tag1_valid;
  logic        tag1_word;
  logic        tag2_valid;
  logic        tag2_word;

  logic [15:0] fetch_left;
  logic        fetch_first;
  logic        fetch_bounded;
  logic        fetch_match;
  logic [3:0]  fetch_cc;
  logic [1:0]  fetch_mode;
  logic [7:0]  fetch_count;
  logic        continue_work;

  logic        word1_now;
  logic [3:0]  word1_cc;
  logic [1:0]  word1_mode;
  logic [7:0]  word1_count;

  assign class_hit[0] = class_now == CLASS_MAIN;
  assign class_hit[1] = class_now == CLASS_A;
  assign class_hit[2] = class_now == CLASS_B;
  assign class_hit[3] = class_now == CLASS_SPLICE;

  // Keep each PID write until a packet of its class is classified. The write and the new
  // PID reach this stage in the same cycle, so a packet classified then takes the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 4'd0;
    end else if (decide) begin
      written <= (written | pid_written) & ~class_hit;
    end else begin
      written <= written | pid_written;
    end
  end

  // The four slots are the four run cycles after the pop of byte 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot       <= 3'd0;
      next_class <= CLASS_OTHER;
      next_pid   <= 13'd0;
      next_fresh <= 1'b0;
    end else if (run) begin
      if (decide) begin
        slot       <= 3'd1;
        next_class <= class_now;
        next_pid   <= pid_now;
        next_fresh <= (class_hit & (written | pid_written)) != 4'd0;
      end else if (slot == 3'd4) begin
        slot <= 3'd0;
      end else if (slot != 3'd0) begin
        slot <= slot + 3'd1;
      end
    end
  end

  assign read_index  = next_class[1:0] - 2'd1;
  assign write_index = work_class[1:0] - 2'd1;
  assign slot_read   = ((slot == 3'd1) | (slot == 3'd2)) & (next_class != CLASS_OTHER);
  assign slot_write  = ((slot == 3'd3) | (slot == 3'd4)) & work_live;
  assign read_word   = slot == 3'd2;

  assign ctx_req = run & (slot_read | slot_write);
  assign ctx_we  = slot_write;

  always_comb begin
    if (slot_write) begin
      ctx_addr = {CTX_CLASS_BASE[7:3], write_index, slot == 3'd4};
    end else begin
      ctx_addr = {CTX_CLASS_BASE[7:3], read_index, read_word};
    end
  end

  always_comb begin
    if (slot == 3'd4) begin
      ctx_wdata = {18'd0, work_cc, work_mode, work_count};
    end else begin
      ctx_wdata = {work_pid, work_left, work_first, work_bounded, 1'b0};
    end
  end

  // Track own reads to their data, two cycles later whatever run is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_word  <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_word  <= 1'b0;
    end else begin
      tag1_valid <= ctx_req & !ctx_we;
      tag1_word  <= read_word;
      tag2_valid <= tag1_valid;
      tag2_word  <= tag1_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_left    <= 16'd0;
      fetch_first   <= 1'b0;
      fetch_bounded <= 1'b0;
      fetch_match   <= 1'b0;
      fetch_cc      <= 4'd0;
      fetch_mode    <= PES_IDLE;
      fetch_count   <= 8'd0;
    end else if (ctx_rvalid & tag2_valid) begin
      if (tag2_word) begin
        fetch_cc    <= ctx_rdata[13:10];
        fetch_mode  <= ctx_rdata[9:8];
        fetch_count <= ctx_rdata[7:0];
      end else begin
        fetch_match   <= ctx_rdata[31:19] == next_pid;
        fetch_left    <= ctx_rdata[18:3];
        fetch_first   <= ctx_rdata[2];
        fetch_bounded <= ctx_rdata[1];
      end
    end
  end

  // Word 1 can arrive in the cycle that needs it, so it is forwarded.
  assign word1_now   = ctx_rvalid & tag2_valid & tag2_word;
  assign word1_cc    = word1_now ? ctx_rdata[13:10] : fetch_cc;
  assign word1_mode  = word1_now ? ctx_rdata[9:8] : fetch_mode;
  assign word1_count = word1_now ? ctx_rdata[7:0] : fetch_count;

  // keep the working context when the same PID follows and its register was not written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      continue_work <= 1'b0;
    end else if (run & (slot == 3'd1)) begin
      continue_work <= work_live & (work_class == next_class) & (work_pid == next_pid)
                     & !next_fresh;
    end
  end

  // ---------------------------------------------------------------------------
  // Continuity and PES state, at the output register
  // ---------------------------------------------------------------------------

  logic        switch_now;
  logic        fetch_ok;
  logic        base_ok;
  logic [3:0]  base_cc;
  logic [1:0]  base_mode;
  logic [7:0]  base_count;
  logic [15:0] base_left;
  logic        base_first;
  logic        base_bounded;
  logic        has_payload;
  logic        cc_gap;
  logic [3:0]  new_cc;

  logic        pes_byte;
  logic [1:0]  state_mode;
  logic [7:0]  state_count;
  logic [15:0] state_left;
  logic        state_first;
  logic        state_bounded;
  logic [1:0]  pes_mode;
  logic [7:0]  pes_count;
  logic [15:0] pes_left;
  logic        pes_first;
  logic        pes_bounded;
  logic        pes_data;
  logic        pes_start;
  logic        pes_end;
  logic        consume;
  logic        last_of_pes;
  logic [15:0] left_minus;
  logic        next_start;

  assign switch_now = s2_valid & s2_pos4 & (s2_class != CLASS_OTHER);
  assign fetch_ok   = class_valid[read_index] & fetch_match & !next_fresh
                    & !(work_live & (work_class == next_class));
  assign base_ok    = continue_work | fetch_ok;

  always_comb begin
    if (continue_work) begin
      base_cc      = work_cc;
      base_mode    = work_mode;
      base_count   = work_count;
      base_left    = work_left;
      base_first   = work_first;
      base_bounded = work_bounded;
    end else if (fetch_ok) begin
      base_cc      = word1_cc;
      base_mode    = word1_mode;
      base_count   = word1_count;
      base_left    = fetch_left;
      base_first   = fetch_first;
      base_bounded = fetch_bounded;
    end else begin
      base_cc      = head_cc;
      base_mode    = PES_IDLE;
      base_count   = 8'd0;
      base_left    = 16'd0;
      base_first   = 1'b0;
      base_bounded = 1'b0;
    end
  end

  // check the counter of packets that carry a payload
  assign has_payload = head_afc[0];
  assign cc_gap      = has_payload & base_ok & (head_cc != base_cc + 4'd1);
  assign new_cc      = has_payload ? head_cc : base_cc;

  // pick the state this byte continues from
  assign pes_byte = s2_valid & s2_payload
                  & ((s2_class == CLASS_MAIN) | (s2_class == CLASS_A) | (s2_class == CLASS_B));

  always_comb begin
    if (s2_payload_first & s2_pusi) begin
      state_mode    = PES_HEADER;
      state_count   = 8'd0;
      state_left    = switch_now ? base_left : work_left;
      state_first   = 1'b1;
      state_bounded = 1'b0;
    end else if (switch_now) begin
      state_mode    = base_mode;
      state_count   = base_count;
      state_left    = base_left;
      state_first   = base_first;
      state_bounded = base_bounded;
    end else begin
      state_mode    = work_mode;
      state_count   = work_count;
      state_left    = work_left;
      state_first   = work_first;
      state_bounded = work_bounded;
    end
  end

  // step the PES header and data count by one byte
  assign left_minus  = state_left - 16'd1;
  assign consume     = state_bounded
                     & ((state_mode == PES_SKIP) | (state_mode == PES_DATA)
                        | ((state_mode == PES_HEADER) & (state_count >= 8'd6)));
  assign last_of_pes = consume & (state_left == 16'd1);

  always_comb begin
    pes_mode    = state_mode;
    pes_count   = state_count;
    pes_left    = consume ? left_minus : state_left;
    pes_first   = state_first;
    pes_bounded = state_bounded;
    pes_data    = 1'b0;
    pes_start   = 1'b0;
    pes_end     = 1'b0;

    case (state_mode)
      PES_HEADER: begin
        pes_count = state_count + 8'd1;
        case (state_count)
          8'd0, 8'd1: begin
            if (s2_data != 8'h00) begin
              pes_mode = PES_IDLE;
            end
          end
          8'd2: begin
            if (s2_data != 8'h01) begin
              pes_mode = PES_IDLE;
            end
          end
          8'd4: begin
            pes_left = {s2_data, 8'd0};
          end
          8'd5: begin
            pes_left    = {state_left[15:8], s2_data};
            pes_bounded = (state_left[15:8] != 8'd0) | (s2_data != 8'd0);
          end
          8'd8: begin
            pes_count = s2_data;
            pes_mode  = (s2_data == 8'd0) ? PES_DATA : PES_SKIP;
          end
          default: begin
          end
        endcase
        if (last_of_pes) begin
          pes_mode = PES_IDLE;
        end
      end

      PES_SKIP: begin
        pes_count = state_count - 8'd1;
        if (state_count == 8'd1) begin
          pes_mode = PES_DATA;
        end
        if (last_of_pes) begin
          pes_mode = PES_IDLE;
        end
      end

      PES_DATA: begin
        pes_data  = 1'b1;
        pes_start = state_first;
        pes_first = 1'b0;
        if (last_of_pes) begin
          pes_end  = 1'b1;
          pes_mode = PES_IDLE;
        end
      end

      default: begin
      end
    endcase
  end

  // working context of the class in the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_live    <= 1'b0;
      work_class   <= CLASS_OTHER;
      work_pid     <= 13'd0;
      work_cc      <= 4'd0;
      work_mode    <= PES_IDLE;
      work_count   <= 8'd0;
      work_left    <= 16'd0;
      work_first   <= 1'b0;
      work_bounded <= 1'b0;
      class_valid  <= 4'd0;
    end else if (run) begin
      if (switch_now) begin
        work_live  <= 1'b1;
        work_class <= next_class;
        work_pid   <= next_pid;
        work_cc    <= new_cc;
      end

      if (pes_byte) begin
        work_mode    <= pes_mode;
        work_count   <= pes_count;
        work_left    <= pes_left;
        work_first   <= pes_first;
        work_bounded <= pes_bounded;
      end else if (switch_now) begin
        work_mode    <= base_mode;
        work_count   <= base_count;
        work_left    <= base_left;
        work_first   <= base_first;
        work_bounded <= base_bounded;
      end

      if (slot_write & (slot == 3'd4)) begin
        class_valid[write_index] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Annotated stream and events
  // ---------------------------------------------------------------------------

  assign next_start = s1_valid ? s1_start : (pop & in_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid     <= 1'b0;
      pkt_data      <= 8'd0;
      pkt_pos       <= 8'd0;
      pkt_start     <= 1'b0;
      pkt_last      <= 1'b0;
      pkt_class     <= CLASS_OTHER;
      pkt_pusi      <= 1'b0;
      pkt_payload   <= 1'b0;
      pkt_es        <= 1'b0;
      pkt_pes_start <= 1'b0;
      pkt_pes_end   <= 1'b0;
      pkt_cc        <= 4'd0;
      pkt_gap       <= 1'b0;
    end else if (run) begin
      pkt_valid     <= s2_valid;
      pkt_data      <= s2_data;
      pkt_pos       <= s2_pos;
      pkt_start     <= s2_start;
      pkt_last      <= s2_valid & ((s2_pos == 8'd187) | next_start);
      pkt_class     <= (decide & (s2_tag == packet_tag)) ? class_now : s2_class;
      pkt_pusi      <= (pusi_now & (s2_tag == packet_tag)) ? in_data[6] : s2_pusi;
      pkt_payload   <= s2_valid & s2_payload;
      pkt_es        <= pes_byte & pes_data;
      pkt_pes_start <= pes_byte & pes_start;
      pkt_pes_end   <= pes_byte & pes_end;

      if (s2_valid & s2_pos4) begin
        pkt_cc  <= head_cc;
        pkt_gap <= switch_now & cc_gap;
      end
    end
  end

  // A short packet followed by a bad sync byte is two errors, so the second one is
  // counted in the next run cycle.
  logic sync_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_second <= 1'b0;
      ev_sync_err <= 1'b0;
      ev_cc_gap   <= 1'b0;
    end else begin
      if (run) begin
        sync_second <= pop & short_packet & bad_sync;
      end
      ev_sync_err <= (pop & (short_packet | bad_sync | overrun)) | (decide & in_gap)
                   | (run & sync_second);
      ev_cc_gap   <= run & switch_now & cc_gap;
    end
  end

  assign busy = s1_valid | s2_valid | pkt_valid | (slot != 3'd0) | tag1_valid | tag2_valid
              | sync_second | ev_sync_err | ev_cc_gap | (pid_written != 4'd0);

endmodule
