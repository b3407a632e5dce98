// Slice header rewriter

module wme_rewriter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  // slice from the selector
  input  logic        rw_start,
  input  logic        rw_abort,
  input  logic        rw_half,
  input  logic [15:0] rw_address,
  input  logic [10:0] rw_rbsp_len,
  input  logic [9:0]  rw_ep_total,
  input  logic [9:0]  rw_mb_end,
  input  logic [9:0]  rw_hdr_end,
  input  logic [7:0]  rw_base,

  // slice buffer reads
  output logic        rd_req,
  output logic [8:0]  rd_addr,
  input  logic        rd_gnt,
  input  logic [31:0] rd_data,
  input  logic        rd_valid,

  // inserted NAL unit to the repacketizer
  output logic        slice_ready,
  output logic [11:0] slice_len,
  output logic [7:0]  slice_data,
  output logic        slice_data_valid,
  input  logic        slice_pop,

  output logic        busy
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_SETUP1,
    STATE_SETUP2,
    STATE_SETUP3,
    STATE_SETUP4,
    STATE_SETUP5,
    STATE_COUNT,
    STATE_LEN1,
    STATE_LEN2,
    STATE_LEN3,
    STATE_EMIT,
    STATE_DONE
  } state_t;

  state_t      state;

  // slice layout
  logic [16:0] code_value;
  logic [4:0]  code_half;
  logic [9:0]  header_bits;
  logic [7:0]  data_first;
  logic [2:0]  ue_end_byte;
  logic [2:0]  ue_end_bit;
  logic [10:0] data_count;
  logic [6:0]  window_byte;
  logic [2:0]  window_shift;
  logic [10:0] align_end;
  logic [7:0]  header_last;
  logic [11:0] base_len;
  logic [11:0] ep_rest;
  logic [11:0] remaining;
  logic        last_byte;

  logic [5:0]  code_end;
  logic [9:0]  window_start;
  logic [11:0] len_minus_data;
  logic [39:0] ue_code;
  logic [5:0]  ue_shift;
  logic [4:0]  leading;

  logic        flush;
  logic        fetch_flush;
  logic        pass_start;
  logic        count_mode;
  logic        fetch_enable;
  logic        fetch_busy;
  logic [31:0] word;
  logic        word_valid;
  logic        word_pop;

  logic        packer_push;
  logic [7:0]  packer_data;
  logic        packer_nal;
  logic        packer_tag;
  logic        packer_ready;
  logic        packer_primed;
  logic        packer_finished;
  logic [9:0]  original_ep;
  logic        escape_empty;
  logic [9:0]  new_ep;
  logic        data_found;
  logic        take;

  // find the top set bit of the code value
  always_comb begin
    logic       in_byte;
    logic       in_nibble;
    logic       in_pair;
    logic [7:1] byte_bits;
    logic [2:0] nibble_bits;
    in_byte     = |code_value[15:8];
    byte_bits   = in_byte ? code_value[15:9] : code_value[7:1];
    in_nibble   = |byte_bits[7:4];
    nibble_bits = in_nibble ? byte_bits[7:5] : byte_bits[3:1];
    in_pair     = |nibble_bits[2:1];
    leading     = code_value[16] ? 5'd16
                : {1'b0, in_byte, in_nibble, in_pair, in_pair ? nibble_bits[2] : nibble_bits[0]};
  end

  // Place the ue(v) code at the top of 40 bits. The code is code_value written in
  // 2N+1 bits, where N is the position of its top set bit.
  assign ue_shift = 6'd39 - {code_half, 1'b0};
  assign ue_code  = {23'd0, code_value} << ue_shift;

  // code ends at bit 9 + 2N of the new RBSP
  assign code_end       = 6'd9 + {code_half, 1'b0};
  assign window_start   = rw_mb_end - {7'd0, ue_end_bit};
  assign len_minus_data = {1'b0, rw_rbsp_len} - {4'd0, data_first};

  wme_rewriter_fetch u_fetch (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (run),
    .flush     (fetch_flush),
    .enable    (fetch_enable),
    .half      (rw_half),
    .base      (rw_base),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_gnt    (rd_gnt),
    .rd_data   (rd_data),
    .rd_valid  (rd_valid),
    .word      (word),
    .word_valid(word_valid),
    .word_pop  (word_pop),
    .busy      (fetch_busy)
  );

  wme_rewriter_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .start       (pass_start),
    .stop        (flush & !pass_start),
    .count_mode  (count_mode),
    .ue_code     (ue_code),
    .ue_end_byte (ue_end_byte),
    .ue_end_bit  (ue_end_bit),
    .window_byte (window_byte),
    .window_shift(window_shift),
    .align_byte  (align_end[10:3]),
    .align_bit   (align_end[2:0]),
    .header_last (header_last),
    .data_first  (data_first),
    .rbsp_len    (rw_rbsp_len),
    .word        (word),
    .word_valid  (word_valid),
    .word_pop    (word_pop),
    .out_push    (packer_push),
    .out_data    (packer_data),
    .out_nal     (packer_nal),
    .out_tag     (packer_tag),
    .out_ready   (packer_ready),
    .primed      (packer_primed),
    .finished    (packer_finished),
    .original_ep (original_ep)
  );

  wme_rewriter_escape u_escape (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (run),
    .start     (flush),
    .count_mode(count_mode),
    .in_push   (packer_push),
    .in_data   (packer_data),
    .in_nal    (packer_nal),
    .in_tag    (packer_tag),
    .in_end    (packer_finished),
    .in_ready  (packer_ready),
    .in_empty  (escape_empty),
    .out_data  (slice_data),
    .out_valid (slice_data_valid),
    .out_pop   (take),
    .new_ep    (new_ep),
    .data_found(data_found)
  );

  // Both passes read from word 0. The length pass takes the words that the reader
  // fetched during the setup steps, and the output pass restarts the reader. The
  // flush after the last pop waits a cycle, because slice_pop arrives late.
  assign fetch_flush  = run & (rw_start | rw_abort | (state == STATE_LEN3) | (state == STATE_DONE));
  assign pass_start   = run & !rw_start & !rw_abort & ((state == STATE_SETUP5) | (state == STATE_LEN3));
  assign flush        = fetch_flush | pass_start;
  assign count_mode   = state != STATE_LEN3;
  assign fetch_enable = ((state == STATE_SETUP1) | (state == STATE_SETUP2) | (state == STATE_SETUP3)
                      | (state == STATE_SETUP4) | (state == STATE_SETUP5) | (state == STATE_COUNT)
                      | (state == STATE_EMIT)) & !packer_finished;
  assign take         = slice_pop & slice_ready & run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      slice_ready <= 1'b0;
      slice_len   <= 12'd0;
      remaining   <= 12'd0;
      last_byte   <= 1'b0;
    end else if (run) begin
      if (rw_start) begin
        state       <= STATE_SETUP1;
        slice_ready <= 1'b0;
      end else if (rw_abort) begin
        state       <= STATE_IDLE;
        slice_ready <= 1'b0;
      end else begin
        case (state)
          STATE_SETUP1: state <= STATE_SETUP2;
          STATE_SETUP2: state <= STATE_SETUP3;
          STATE_SETUP3: state <= STATE_SETUP4;
          STATE_SETUP4: state <= STATE_SETUP5;
          STATE_SETUP5: state <= STATE_COUNT;
          STATE_COUNT: begin
            if (packer_finished && escape_empty) begin
              state <= STATE_LEN1;
            end
          end
          STATE_LEN1: begin
            slice_len <= base_len + {2'd0, new_ep};
            state     <= STATE_LEN2;
          end
          STATE_LEN2: begin
            slice_len <= slice_len + ep_rest;
            state     <= STATE_LEN3;
          end
          STATE_LEN3: begin
            slice_len <= slice_len + 12'd4;
            state     <= STATE_EMIT;
          end
          STATE_DONE: state <= STATE_IDLE;
          STATE_EMIT: begin
            // offer the slice once the packer is past its skipped bytes
            if (!slice_ready && packer_primed) begin
              slice_ready <= 1'b1;
              remaining   <= slice_len;
              last_byte   <= slice_len == 12'd1;
            end

            // compare the count a pop ahead
            if (take) begin
              remaining <= remaining - 12'd1;
              last_byte <= remaining == 12'd2;
              if (last_byte) begin
                slice_ready <= 1'b0;
                state       <= STATE_DONE;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // work out the slice layout, one adder deep per step
  always_ff @(posedge clk) begin
    if (run) begin
      case (state)
        STATE_SETUP1: begin
          code_value  <= {1'b0, rw_address} + 17'd1;
          header_bits <= rw_hdr_end - rw_mb_end;
          data_first  <= 8'((11'(rw_hdr_end) + 11'd7) >> 3);
        end
        STATE_SETUP2: begin
          code_half <= leading;
        end
        STATE_SETUP3: begin
          ue_end_byte <= code_end[5:3];
          ue_end_bit  <= code_end[2:0];
          data_count  <= len_minus_data[11] ? 11'd0 : len_minus_data[10:0];
        end
        STATE_SETUP4: begin
          window_byte  <= window_start[9:3];
          window_shift <= window_start[2:0];
          align_end    <= {5'd0, code_end} + {1'b0, header_bits};
        end
        STATE_SETUP5: begin
          header_last <= align_end[10:3] - {7'd0, align_end[2:0] == 3'd0};
        end
        STATE_COUNT: begin
          base_len <= {4'd0, header_last} + {1'b0, data_count};
        end
        // A length pass that found no slice-data byte other than 00 has counted the
        // whole new RBSP with its final 03, and the stored total has nothing more.
        STATE_LEN1: begin
          ep_rest <= data_found ? {2'd0, rw_ep_total} - {2'd0, original_ep} : 12'd0;
        end
        default: begin
        end
      endcase
    end
  end

  assign busy = (state != STATE_IDLE) | fetch_busy;

endmodule
