// Rewriter bit packer

module wme_rewriter_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        start,
  input  logic        stop,
  input  logic        count_mode,

  // slice layout from the setup steps
  input  logic [39:0] ue_code,
  input  logic [2:0]  ue_end_byte,
  input  logic [2:0]  ue_end_bit,
  input  logic [6:0]  window_byte,
  input  logic [2:0]  window_shift,
  input  logic [7:0]  align_byte,
  input  logic [2:0]  align_bit,
  input  logic [7:0]  header_last,
  input  logic [7:0]  data_first,
  input  logic [10:0] rbsp_len,

  // original RBSP words in order
  input  logic [31:0] word,
  input  logic        word_valid,
  output logic        word_pop,

  // new RBSP bytes
  output logic        out_push,
  output logic [7:0]  out_data,
  output logic        out_nal,
  output logic        out_tag,
  input  logic        out_ready,

  output logic        primed,
  output logic        finished,
  output logic [9:0]  original_ep
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_NAL,
    PHASE_SKIP,
    PHASE_HEAD,
    PHASE_DATA,
    PHASE_END
  } phase_t;

  phase_t      phase;
  logic [10:0] position;
  logic [7:0]  index;
  logic [7:0]  previous;
  logic [39:0] ue_bits;
  logic        in_ue;
  logic        skipping;
  logic        before_data;
  logic        before_end;
  logic        found;
  logic        observing;
  logic        length_pass;
  logic [1:0]  zeros;

  logic [7:0]  head;
  logic [15:0] window;
  logic [3:0]  window_top;
  logic [7:0]  shifted;
  logic [7:0]  ue_edge;
  logic [7:0]  one_edge;
  logic [7:0]  ue_mask;
  logic [7:0]  one_mask;
  logic [7:0]  mixed;
  logic [10:0] position_next;
  logic [7:0]  index_next;
  logic        produce;
  logic        consume;
  logic        tag;
  logic        escape;

  // pick the head byte of the front word
  always_comb begin
    case (position[1:0])
      2'd0:    head = word[31:24];
      2'd1:    head = word[23:16];
      2'd2:    head = word[15:8];
      default: head = word[7:0];
    endcase
  end

  // Shift the old header bits by the registered amount, so the loop is one
  // 16-to-8 funnel per byte and has no bit-level carry.
  assign window     = {previous, head};
  assign window_top = 4'd15 - {1'b0, window_shift};
  assign shifted    = window[window_top -: 8];

  // merge code bits, shifted bits and alignment ones
  assign ue_edge  = ~(8'hff >> ue_end_bit);
  assign one_edge = 8'hff >> align_bit;
  assign ue_mask  = in_ue ? 8'hff : (index == {5'd0, ue_end_byte}) ? ue_edge : 8'h00;
  assign one_mask = (index == align_byte) ? one_edge : 8'h00;
  assign mixed    = (ue_bits[39:32] & ue_mask) | (shifted & ~ue_mask & ~one_mask) | one_mask;

  // decide what moves in this cycle
  always_comb begin
    produce  = 1'b0;
    consume  = 1'b0;
    tag      = 1'b0;
    out_data = mixed;
    out_nal  = 1'b0;
    case (phase)
      PHASE_NAL: begin
        produce  = word_valid & out_ready;
        consume  = produce;
        out_data = head;
        out_nal  = 1'b1;
      end
      PHASE_SKIP: begin
        consume = skipping & word_valid;
      end
      PHASE_HEAD: begin
        produce = out_ready & (in_ue | word_valid);
        consume = produce & !in_ue & before_data;
      end
      PHASE_DATA: begin
        if (before_end && before_data) begin
          consume = word_valid;
        end else if (before_end) begin
          produce  = word_valid & out_ready;
          consume  = produce;
          out_data = head;
          tag      = produce & !found & (head != 8'h00);
        end
      end
      default: begin
      end
    endcase
  end

  assign out_push      = produce & run;
  assign out_tag       = tag;
  assign word_pop      = consume & run & (position[1:0] == 2'd3);
  assign position_next = position + 11'd1;
  assign index_next    = index + 8'd1;

  // the original stream needs an escape before this byte
  assign escape = (zeros == 2'd2) & (head[7:2] == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= PHASE_IDLE;
      position    <= 11'd0;
      index       <= 8'd0;
      in_ue       <= 1'b0;
      skipping    <= 1'b0;
      before_data <= 1'b0;
      before_end  <= 1'b0;
      found       <= 1'b0;
      observing   <= 1'b0;
      length_pass <= 1'b0;
      zeros       <= 2'd0;
      original_ep <= 10'd0;
    end else if (run) begin
      if (stop) begin
        phase <= PHASE_IDLE;
      end else if (start) begin
        phase       <= PHASE_NAL;
        position    <= 11'd0;
        index       <= 8'd1;
        in_ue       <= ue_end_byte != 3'd1;
        skipping    <= 1'b1;
        before_data <= data_first != 8'd0;
        before_end  <= rbsp_len != 11'd0;
        found       <= 1'b0;
        observing   <= count_mode;
        length_pass <= count_mode;
        zeros       <= 2'd0;
        original_ep <= 10'd0;
      end else begin
        // step the original stream
        if (consume) begin
          position    <= position_next;
          skipping    <= skipping & (position != {4'd0, window_byte});
          before_data <= before_data & (position_next != {3'd0, data_first});
          before_end  <= before_end & (position_next != rbsp_len);
        end

        // count the escapes of the original stream up to the first data byte
        if (consume && observing && before_end && phase != PHASE_NAL) begin
          if (escape) begin
            original_ep <= original_ep + 10'd1;
          end
          if (head != 8'h00) begin
            zeros <= 2'd0;
          end else if (escape) begin
            zeros <= 2'd1;
          end else begin
            zeros <= zeros + 2'd1;
          end
        end
        if (tag) begin
          found     <= 1'b1;
          observing <= 1'b0;
        end

        // step the header bytes
        if (produce && phase == PHASE_HEAD) begin
          index <= index_next;
          in_ue <= in_ue & (index_next != {5'd0, ue_end_byte});
        end

        case (phase)
          PHASE_NAL: begin
            if (produce) begin
              phase <= PHASE_SKIP;
            end
          end
          PHASE_SKIP: begin
            if (!skipping) begin
              phase <= PHASE_HEAD;
            end
          end
          PHASE_HEAD: begin
            if (produce && index == header_last) begin
              phase <= PHASE_DATA;
            end
          end
          PHASE_DATA: begin
            if (!before_end || (tag && length_pass)) begin
              phase <= PHASE_END;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // data registers without reset
  always_ff @(posedge clk) begin
    if (run) begin
      if (start) begin
        ue_bits <= ue_code;
      end else begin
        if (consume) begin
          previous <= head;
        end
        if (produce && phase == PHASE_HEAD) begin
          ue_bits <= {ue_bits[31:0], 8'd0};
        end
      end
    end
  end

  assign primed   = (phase == PHASE_HEAD) | (phase == PHASE_DATA) | (phase == PHASE_END);
  assign finished = phase == PHASE_END;

endmodule
