// Element decoder and syntax sequencer

module wme_nal_decoder
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  // FIFO head
  input  logic        head_valid,
  input  logic [7:0]  head_data,
  input  logic [1:0]  head_bank,
  input  logic        head_first,
  input  logic        head_last,
  input  logic        head_empty,
  output logic        take,
  output logic        skip,

  // context RAM, client b
  output logic        ctx_req,
  output logic        ctx_we,
  output logic [7:0]  ctx_addr,
  output logic [31:0] ctx_wdata,
  input  logic        ctx_gnt,
  input  logic [31:0] ctx_rdata,
  input  logic        ctx_rvalid,

  // slice results
  output logic        hdr_valid,
  output logic        hdr_half,
  output logic        hdr_ok,
  output logic [9:0]  hdr_mb_end,
  output logic [9:0]  hdr_end,

  output logic        ev_ps_ignored,
  output logic        busy
);

  // syntax elements
  localparam logic [6:0] E_START         = 7'd0;
  localparam logic [6:0] E_HEADER        = 7'd1;
  localparam logic [6:0] E_DONE          = 7'd2;
  localparam logic [6:0] E_FAIL          = 7'd3;
  localparam logic [6:0] S_PROFILE       = 7'd4;
  localparam logic [6:0] S_CONSTRAINT    = 7'd5;
  localparam logic [6:0] S_LEVEL         = 7'd6;
  localparam logic [6:0] S_ID            = 7'd7;
  localparam logic [6:0] S_CHROMA        = 7'd8;
  localparam logic [6:0] S_SEPARATE      = 7'd9;
  localparam logic [6:0] S_DEPTH_LUMA    = 7'd10;
  localparam logic [6:0] S_DEPTH_CHROMA  = 7'd11;
  localparam logic [6:0] S_BYPASS        = 7'd12;
  localparam logic [6:0] S_MATRIX        = 7'd13;
  localparam logic [6:0] S_LISTS         = 7'd14;
  localparam logic [6:0] S_LISTS_END     = 7'd15;
  localparam logic [6:0] S_FRAME_NUM     = 7'd16;
  localparam logic [6:0] S_POC_TYPE      = 7'd17;
  localparam logic [6:0] S_POC_LSB       = 7'd18;
  localparam logic [6:0] S_DELTA_ZERO    = 7'd19;
  localparam logic [6:0] S_OFFSET_NONREF = 7'd20;
  localparam logic [6:0] S_OFFSET_FIELD  = 7'd21;
  localparam logic [6:0] S_CYCLE         = 7'd22;
  localparam logic [6:0] S_OFFSETS       = 7'd23;
  localparam logic [6:0] S_MAX_REFS      = 7'd24;
  localparam logic [6:0] S_GAPS          = 7'd25;
  localparam logic [6:0] S_WIDTH         = 7'd26;
  localparam logic [6:0] S_HEIGHT        = 7'd27;
  localparam logic [6:0] S_FRAME_MBS     = 7'd28;
  localparam logic [6:0] S_OFFSETS_END   = 7'd29;
  localparam logic [6:0] P_ID            = 7'd32;
  localparam logic [6:0] P_SPS_ID        = 7'd33;
  localparam logic [6:0] P_ENTROPY       = 7'd34;
  localparam logic [6:0] P_BOTTOM        = 7'd35;
  localparam logic [6:0] P_GROUPS        = 7'd36;
  localparam logic [6:0] P_L0            = 7'd37;
  localparam logic [6:0] P_L1            = 7'd38;
  localparam logic [6:0] P_WP            = 7'd39;
  localparam logic [6:0] P_WBI           = 7'd40;
  localparam logic [6:0] P_QP            = 7'd41;
  localparam logic [6:0] P_QS            = 7'd42;
  localparam logic [6:0] P_CHROMA_QP     = 7'd43;
  localparam logic [6:0] P_DEBLOCK       = 7'd44;
  localparam logic [6:0] P_CONSTRAINED   = 7'd45;
  localparam logic [6:0] P_REDUNDANT     = 7'd46;
  localparam logic [6:0] H_FIRST_MB      = 7'd48;
  localparam logic [6:0] H_TYPE          = 7'd49;
  localparam logic [6:0] H_PPS_ID        = 7'd50;
  localparam logic [6:0] H_FETCH         = 7'd51;
  localparam logic [6:0] H_COLOUR        = 7'd52;
  localparam logic [6:0] H_FRAME_NUM     = 7'd53;
  localparam logic [6:0] H_FIELD         = 7'd54;
  localparam logic [6:0] H_BOTTOM        = 7'd55;
  localparam logic [6:0] H_IDR_ID        = 7'd56;
  localparam logic [6:0] H_POC_LSB       = 7'd57;
  localparam logic [6:0] H_POC_BOTTOM    = 7'd58;
  localparam logic [6:0] H_POC_DELTA0    = 7'd59;
  localparam logic [6:0] H_POC_DELTA1    = 7'd60;
  localparam logic [6:0] H_REDUNDANT     = 7'd61;
  localparam logic [6:0] H_DIRECT        = 7'd62;
  localparam logic [6:0] H_OVERRIDE      = 7'd63;
  localparam logic [6:0] H_NUM_L0        = 7'd64;
  localparam logic [6:0] H_NUM_L1        = 7'd65;
  localparam logic [6:0] H_MOD_FLAG0     = 7'd66;
  localparam logic [6:0] H_MOD_FLAG1     = 7'd67;
  localparam logic [6:0] H_MOD_IDC0      = 7'd68;
  localparam logic [6:0] H_MOD_ARG0      = 7'd69;
  localparam logic [6:0] H_MOD_IDC1      = 7'd70;
  localparam logic [6:0] H_MOD_ARG1      = 7'd71;
  localparam logic [6:0] W_LUMA_DENOM    = 7'd72;
  localparam logic [6:0] W_CHROMA_DENOM  = 7'd73;
  localparam logic [6:0] W_LUMA_FLAG     = 7'd74;
  localparam logic [6:0] W_CHROMA_FLAG   = 7'd75;
  localparam logic [6:0] W_LUMA_WEIGHT   = 7'd76;
  localparam logic [6:0] W_LUMA_OFFSET   = 7'd77;
  localparam logic [6:0] W_CHROMA_WEIGHT = 7'd78;
  localparam logic [6:0] W_CHROMA_OFFSET = 7'd79;
  localparam logic [6:0] M_NO_OUTPUT     = 7'd80;
  localparam logic [6:0] M_LONG_TERM     = 7'd81;
  localparam logic [6:0] M_ADAPTIVE      = 7'd82;
  localparam logic [6:0] M_OP            = 7'd83;
  localparam logic [6:0] M_DIFF          = 7'd84;
  localparam logic [6:0] M_LT_NUM        = 7'd85;
  localparam logic [6:0] M_LT_IDX        = 7'd86;
  localparam logic [6:0] M_MAX_IDX       = 7'd87;
  localparam logic [6:0] H_CABAC_INIT    = 7'd88;
  localparam logic [6:0] H_QP_DELTA      = 7'd89;
  localparam logic [6:0] H_SP_SWITCH     = 7'd90;
  localparam logic [6:0] H_QS_DELTA      = 7'd91;
  localparam logic [6:0] H_DEBLOCK_IDC   = 7'd92;
  localparam logic [6:0] H_ALPHA         = 7'd93;
  localparam logic [6:0] H_BETA          = 7'd94;
  localparam logic [6:0] H_ALIGN         = 7'd95;

  // element codings
  localparam logic [1:0] CODE_NONE  = 2'd0;
  localparam logic [1:0] CODE_FIXED = 2'd1;
  localparam logic [1:0] CODE_GOLOMB = 2'd2;

  // slice types after the modulo 5
  localparam logic [2:0] TYPE_P  = 3'd0;
  localparam logic [2:0] TYPE_B  = 3'd1;
  localparam logic [2:0] TYPE_I  = 3'd2;
  localparam logic [2:0] TYPE_SP = 3'd3;
  localparam logic [2:0] TYPE_SI = 3'd4;

  // control modes
  localparam logic [1:0] MODE_RUN     = 2'd0;
  localparam logic [1:0] MODE_SAVE    = 2'd1;
  localparam logic [1:0] MODE_RESTORE = 2'd2;

  // parameter-set fetch
  localparam logic [2:0] FETCH_IDLE     = 3'd0;
  localparam logic [2:0] FETCH_PPS      = 3'd1;
  localparam logic [2:0] FETCH_PPS_WAIT = 3'd2;
  localparam logic [2:0] FETCH_SPS      = 3'd3;
  localparam logic [2:0] FETCH_SPS_WAIT = 3'd4;

  // loop engine phases
  localparam logic [1:0] PHASE_FLAG = 2'd0;
  localparam logic [1:0] PHASE_ZERO = 2'd1;

  localparam int IMAGE_WORDS = 7;
  localparam int IMAGE_PAD   = 6;

  // decoder state of the current class, saved and restored as one image
  logic [47:0] window;
  logic [5:0]  fill;
  logic [6:0]  loaded;
  logic        ended;
  logic [6:0]  element;
  logic [15:0] value;
  logic [3:0]  value_zeros;
  logic [7:0]  count;
  logic [3:0]  list;
  logic [7:0]  last_scale;
  logic [1:0]  loop_phase;
  logic [3:0]  loop_length;
  logic [8:0]  loop_golomb;
  logic        failed;
  logic        stopped;
  logic        cut;
  logic        is_sps;
  logic        is_pps;
  logic        high;
  logic [6:0]  ps_id;
  logic [25:0] pword;
  logic [15:0] sword;
  logic [2:0]  slice_type;
  logic        field_pic;
  logic        ref_idc;
  logic        idr;
  logic [5:0]  refs_l0;
  logic [5:0]  refs_l1;
  logic [9:0]  mb_end;
  logic [9:0]  hdr_pos;
  logic        fetched;

  // rewind after a loop byte in which a list or the loop ends
  logic        rewind;
  logic [2:0]  rewind_bit;
  logic        rewind_finish;
  logic        loop_short;
  logic [7:0]  tail;
  logic [55:0] window_tail;
  logic [55:0] window_after;
  logic [47:0] window_rewound;
  logic [5:0]  fill_rewound;

  logic [47:0] window_next;
  logic [5:0]  fill_next;
  logic [6:0]  loaded_next;
  logic        ended_next;
  logic [6:0]  element_next;
  logic [15:0] value_next;
  logic [3:0]  value_zeros_next;
  logic [7:0]  count_next;
  logic [3:0]  list_next;
  logic [7:0]  last_scale_next;
  logic [1:0]  loop_phase_next;
  logic [3:0]  loop_length_next;
  logic [8:0]  loop_golomb_next;
  logic        failed_next;
  logic        stopped_next;
  logic        cut_next;
  logic        is_sps_next;
  logic        is_pps_next;
  logic        high_next;
  logic [6:0]  ps_id_next;
  logic [25:0] pword_next;
  logic [15:0] sword_next;
  logic [25:0] pword_kept;
  logic [15:0] sword_kept;
  logic [2:0]  slice_type_next;
  logic        field_pic_next;
  logic        ref_idc_next;
  logic        idr_next;
  logic [5:0]  refs_l0_next;
  logic [5:0]  refs_l1_next;
  logic [9:0]  mb_end_next;
  logic [9:0]  hdr_pos_next;
  logic        fetched_next;

  logic [32*IMAGE_WORDS-1:0] image;
  logic [32*IMAGE_WORDS-1:0] image_restored;
  logic [IMAGE_PAD-1:0]      unused_image;

  assign image = {window, fill, loaded, ended, element, value, value_zeros, count, list,
                  last_scale, loop_phase, loop_length, loop_golomb, failed, stopped, cut, is_sps,
                  is_pps, high, ps_id, pword, sword, slice_type, field_pic, ref_idc, idr, refs_l0,
                  refs_l1, mb_end, hdr_pos, fetched, {IMAGE_PAD{1'b0}}};

  // control registers
  logic [1:0]  bank;
  logic [1:0]  bank_new;
  logic        active;
  logic [2:0]  saved;
  logic [1:0]  mode;
  logic [2:0]  issue_index;
  logic [2:0]  return_index;
  logic [2:0]  fetch;
  logic [127:0] pps_stored;
  logic [31:0]  sps_stored;
  logic         pps_known;
  logic         sps_known;

  // Stored flags live in flops because the SRAM holds garbage after power-up.
  assign pps_known = pps_stored[ps_id];
  assign sps_known = sps_stored[ctx_rdata[5:1]];

  // stored fields in use
  logic [1:0] chroma_format;
  logic       separate_planes;
  logic [3:0] frame_num_minus4;
  logic [3:0] poc_lsb_minus4;
  logic       frame_mbs_only;
  logic       chroma_array;
  logic       bottom_present;
  logic       type_b;

  assign chroma_format      = sword[2:1];
  assign separate_planes    = sword[3];
  assign frame_num_minus4   = sword[7:4];
  assign poc_lsb_minus4     = sword[13:10];
  assign frame_mbs_only     = sword[15];
  assign chroma_array       = (chroma_format != 2'd0) & !separate_planes;
  assign bottom_present     = pword[7];
  assign type_b             = (slice_type == TYPE_B);

  // value tests on the previous element
  logic       value_small;
  logic [3:0] value_low;
  logic       over_4;
  logic       over_10;
  logic       over_13;
  logic       over_32;
  logic       over_128;
  logic       over_256;

  // Every tested value is an Exp-Golomb codeNum + 1, whose top one is at bit value_zeros,
  // so the range tests look at that count and a few low bits instead of all 16.
  logic value_one;
  logic value_two;

  assign value_small = (value_zeros[3:2] == 2'd0);
  assign value_low   = value[3:0];
  assign value_one   = (value_zeros == 4'd0);
  assign value_two   = (value_zeros == 4'd1) & !value[0];
  assign over_4      = !value_small | (value_low > 4'd4);
  assign over_10     = !value_small | (value_low > 4'd10);
  assign over_13     = !value_small | (value_low > 4'd13);
  assign over_32     = (value_zeros > 4'd5) | ((value_zeros == 4'd5) & (value[4:0] != 5'd0));
  assign over_128    = (value_zeros > 4'd7) | ((value_zeros == 4'd7) & (value[6:0] != 7'd0));
  assign over_256    = (value_zeros > 4'd8) | ((value_zeros == 4'd8) & (value[7:0] != 8'd0));

  // next element
  logic [6:0]  current;
  logic [24:0] choice;
  logic        next_fetch;
  logic        next_lists;
  logic        next_align;
  logic        next_done;
  logic        next_fail;
  logic        next_luma_flag;
  logic        next_luma_offset;
  logic        next_chroma_flag;
  logic        next_chroma_offset;
  logic        next_offsets;
  logic        next_partnered;

  assign current            = choice[6:0];
  assign next_fetch         = choice[13];
  assign next_lists         = choice[12];
  assign next_align         = choice[11];
  assign next_done          = choice[10];
  assign next_fail          = choice[9];
  assign next_luma_flag     = choice[8];
  assign next_luma_offset   = choice[20];
  assign next_chroma_flag   = choice[21];
  assign next_chroma_offset = choice[22];
  assign next_offsets       = choice[23];
  assign next_partnered     = choice[24];

  // Each element carries its coding and the tests made on it, so that they are
  // chosen beside the element and not decoded from it.
  function automatic logic [24:0] entry_of(input logic [6:0] target);
    logic [1:0] coding;
    logic [3:0] size;
    coding = CODE_GOLOMB;
    size   = 4'b0000;
    case (target)
      E_DONE, E_FAIL, H_FETCH, S_LISTS, S_LISTS_END, S_OFFSETS, S_OFFSETS_END: coding = CODE_NONE;
      E_HEADER, S_PROFILE, S_CONSTRAINT, S_LEVEL: begin
        coding = CODE_FIXED;
        size   = 4'b0010;
      end
      S_SEPARATE, S_BYPASS, S_MATRIX, S_DELTA_ZERO, S_GAPS, S_FRAME_MBS, P_ENTROPY,
      P_BOTTOM, P_WP, P_DEBLOCK, P_CONSTRAINED, P_REDUNDANT, H_FIELD, H_BOTTOM, H_DIRECT,
      H_OVERRIDE, H_MOD_FLAG0, H_MOD_FLAG1, W_LUMA_FLAG, W_CHROMA_FLAG, M_NO_OUTPUT,
      M_LONG_TERM, M_ADAPTIVE, H_SP_SWITCH: begin
        coding = CODE_FIXED;
        size   = 4'b1000;
      end
      P_WBI, H_COLOUR: begin
        coding = CODE_FIXED;
        size   = 4'b0100;
      end
      H_FRAME_NUM, H_POC_LSB, H_ALIGN: begin
        coding = CODE_FIXED;
        size   = 4'b0001;
      end
      default: ;
    endcase
    return {target == H_MOD_IDC0 || target == H_MOD_ARG0 || target == H_MOD_IDC1
              || target == H_MOD_ARG1 || target == W_LUMA_WEIGHT || target == W_CHROMA_WEIGHT,
            target == S_OFFSETS, target == W_CHROMA_OFFSET, target == W_CHROMA_FLAG,
            target == W_LUMA_OFFSET, coding, size, target == H_FETCH, target == S_LISTS,
            target == H_ALIGN, target == E_DONE, target == E_FAIL, target == W_LUMA_FLAG,
            target == W_CHROMA_WEIGHT, target};
  endfunction

  // Section exits never name an element that pairs, so they are held without the pair bits.
  function automatic logic [19:0] exit_of(input logic [6:0] target);
    return 20'(entry_of(target));
  endfunction
  logic [7:0] count_step;
  logic       count_step_zero;
  logic [3:0] list_step;

  // A flag of count is kept in a flop beside it, so its wide compare stays off the
  // sequencer.
  logic       count_zero;
  logic       count_one;
  logic       count_zero_next;

  assign count_one = (count == 8'd1);

  always_comb begin
    choice = entry_of(E_FAIL);
    count_step = count;
    count_step_zero = count_zero;
    list_step  = list;
    case (element)
      E_START: choice = entry_of(E_HEADER);
      E_HEADER: begin
        if (bank != 2'd0) begin
          choice = entry_of(H_FIRST_MB);
        end else if (value[4:0] == 5'd7) begin
          choice = entry_of(S_PROFILE);
        end else if (value[4:0] == 5'd8) begin
          choice = entry_of(P_ID);
        end
      end

      // sequence parameter set
      S_PROFILE:      choice = entry_of(S_CONSTRAINT);
      S_CONSTRAINT:   choice = entry_of(S_LEVEL);
      S_LEVEL:        choice = entry_of(S_ID);
      S_ID: begin
        if (!over_32) begin
          choice = high ? entry_of(S_CHROMA) : entry_of(S_FRAME_NUM);
        end
      end
      S_CHROMA: begin
        if (!over_4) begin
          choice = (value_low == 4'd4) ? entry_of(S_SEPARATE) : entry_of(S_DEPTH_LUMA);
        end
      end
      S_SEPARATE:     choice = entry_of(S_DEPTH_LUMA);
      S_DEPTH_LUMA:   choice = entry_of(S_DEPTH_CHROMA);
      S_DEPTH_CHROMA: choice = entry_of(S_BYPASS);
      S_BYPASS:       choice = entry_of(S_MATRIX);
      S_MATRIX:    choice = value[0] ? entry_of(S_LISTS) : entry_of(S_FRAME_NUM);
      S_LISTS:     choice = entry_of(S_LISTS);
      S_LISTS_END: choice = entry_of(S_FRAME_NUM);
      S_FRAME_NUM: begin
        if (!over_13) begin
          choice = entry_of(S_POC_TYPE);
        end
      end
      S_POC_TYPE: begin
        if (value_small && value_low == 4'd1) begin
          choice = entry_of(S_POC_LSB);
        end else if (value_small && value_low == 4'd2) begin
          choice = entry_of(S_DELTA_ZERO);
        end else if (value_small && value_low == 4'd3) begin
          choice = entry_of(S_MAX_REFS);
        end
      end
      S_POC_LSB: begin
        if (!over_13) begin
          choice = entry_of(S_MAX_REFS);
        end
      end
      S_DELTA_ZERO:    choice = entry_of(S_OFFSET_NONREF);
      S_OFFSET_NONREF: choice = entry_of(S_OFFSET_FIELD);
      S_OFFSET_FIELD:  choice = entry_of(S_CYCLE);
      S_CYCLE: begin
        if (!over_256) begin
          if (value_one) begin
            choice = entry_of(S_MAX_REFS);
          end else begin
            choice = entry_of(S_OFFSETS);
            count_step = 8'(value[8:0] - 9'd1);
          end
        end
      end
      S_OFFSETS:     choice = entry_of(S_OFFSETS);
      S_OFFSETS_END: choice = entry_of(S_MAX_REFS);
      S_MAX_REFS:  choice = entry_of(S_GAPS);
      S_GAPS:      choice = entry_of(S_WIDTH);
      S_WIDTH:     choice = entry_of(S_HEIGHT);
      S_HEIGHT:    choice = entry_of(S_FRAME_MBS);
      S_FRAME_MBS: choice = entry_of(E_DONE);

      // picture parameter set
      P_ID: begin
        if (!over_128) begin
          choice = entry_of(P_SPS_ID);
        end
      end
      P_SPS_ID: begin
        if (!over_32) begin
          choice = entry_of(P_ENTROPY);
        end
      end
      P_ENTROPY: choice = entry_of(P_BOTTOM);
      P_BOTTOM:  choice = entry_of(P_GROUPS);
      P_GROUPS:  choice = value_one ? entry_of(P_L0) : entry_of(E_DONE);
      P_L0: begin
        if (!over_32) begin
          choice = entry_of(P_L1);
        end
      end
      P_L1: begin
        if (!over_32) begin
          choice = entry_of(P_WP);
        end
      end
      P_WP:          choice = entry_of(P_WBI);
      P_WBI:         choice = entry_of(P_QP);
      P_QP:          choice = entry_of(P_QS);
      P_QS:          choice = entry_of(P_CHROMA_QP);
      P_CHROMA_QP:   choice = entry_of(P_DEBLOCK);
      P_DEBLOCK:     choice = entry_of(P_CONSTRAINED);
      P_CONSTRAINED: choice = entry_of(P_REDUNDANT);
      P_REDUNDANT:   choice = entry_of(E_DONE);

      // slice header
      H_FIRST_MB: choice = entry_of(H_TYPE);
      H_TYPE: begin
        if (!over_10 && value_low != 4'd0) begin
          choice = entry_of(H_PPS_ID);
        end
      end
      H_PPS_ID: begin
        if (!over_128) begin
          choice = entry_of(H_FETCH);
        end
      end
      default: choice = entry_of(E_FAIL);
    endcase

    // The slice header sections after the parameter-set fetch share their exits.
    case (element)
      H_FETCH: begin
        if (pword[0] && pword[6] && !pword[8] && sword[0]) begin
          choice = separate_planes ? entry_of(H_COLOUR) : entry_of(H_FRAME_NUM);
        end
      end
      H_COLOUR: choice = entry_of(H_FRAME_NUM);
      H_FRAME_NUM, H_FIELD, H_BOTTOM, H_IDR_ID, H_POC_LSB, H_POC_BOTTOM, H_POC_DELTA0,
      H_POC_DELTA1, H_REDUNDANT, H_DIRECT, H_OVERRIDE, H_NUM_L0, H_NUM_L1, H_MOD_FLAG0,
      H_MOD_IDC0, H_MOD_ARG0, H_MOD_FLAG1, H_MOD_IDC1, H_MOD_ARG1, W_LUMA_DENOM,
      W_CHROMA_DENOM, W_LUMA_FLAG, W_LUMA_WEIGHT, W_LUMA_OFFSET, W_CHROMA_FLAG,
      W_CHROMA_WEIGHT, W_CHROMA_OFFSET, M_NO_OUTPUT, M_LONG_TERM, M_ADAPTIVE, M_OP, M_DIFF,
      M_LT_NUM, M_LT_IDX, M_MAX_IDX, H_CABAC_INIT, H_QP_DELTA, H_SP_SWITCH, H_QS_DELTA,
      H_DEBLOCK_IDC, H_ALPHA, H_BETA, H_ALIGN: begin
        choice = slice_next(element);
      end
      default: ;
    endcase

    // loop counters of the weight table
    if (choice[8]) begin
      if (element == W_LUMA_DENOM || element == W_CHROMA_DENOM) begin
        list_step[0] = 1'b0;
        count_step   = {2'd0, refs_l0} - 8'd1;
        count_step_zero = (refs_l0 == 6'd1);
      end else if (!count_zero) begin
        count_step = count - 8'd1;
        count_step_zero = count_one;
      end else begin
        list_step[0] = 1'b1;
        count_step   = {2'd0, refs_l1} - 8'd1;
        count_step_zero = (refs_l1 == 6'd1);
      end
    end
    if (choice[7]) begin
      list_step[1] = (element == W_CHROMA_OFFSET);
    end
  end

  // Section exits of the slice header depend on the parameter sets and the slice type
  // alone, so they are formed from the next values of those fields and held in flops.
  function automatic logic [179:0] slice_exits(input logic [25:21] pps_word,
                                              input logic [2:0]   poc_word,
                                              input logic [2:0]   kind,
                                              input logic         reference,
                                              input logic         instant);
    logic        kind_b;
    logic        kind_p;
    logic        kind_i;
    logic [19:0] after_field;
    logic [19:0] after_idr;
    logic [19:0] after_poc;
    logic [19:0] after_redundant;
    logic [19:0] after_override;
    logic [19:0] after_mod;
    logic [19:0] after_weights;
    logic [19:0] after_marking;
    logic [19:0] after_qs;

    kind_b = (kind == TYPE_B);
    kind_p = (kind == TYPE_P) | (kind == TYPE_SP);
    kind_i = (kind == TYPE_I) | (kind == TYPE_SI);

    after_qs        = pps_word[24] ? exit_of(H_DEBLOCK_IDC) : exit_of(H_ALIGN);
    after_marking   = !kind_i ? exit_of(H_CABAC_INIT) : exit_of(H_QP_DELTA);
    after_weights   = !reference ? after_marking
                    : instant ? exit_of(M_NO_OUTPUT) : exit_of(M_ADAPTIVE);
    after_mod       = ((pps_word[21] & kind_p) | ((pps_word[23:22] == 2'd1) & kind_b))
                    ? exit_of(W_LUMA_DENOM) : after_weights;
    after_override  = !kind_i ? exit_of(H_MOD_FLAG0) : after_mod;
    after_redundant = kind_b ? exit_of(H_DIRECT)
                    : kind_p ? exit_of(H_OVERRIDE) : after_override;
    after_poc       = pps_word[25] ? exit_of(H_REDUNDANT) : after_redundant;
    after_idr       = (poc_word[1:0] == 2'd0) ? exit_of(H_POC_LSB)
                    : ((poc_word[1:0] == 2'd1) & !poc_word[2]) ? exit_of(H_POC_DELTA0) : after_poc;
    after_field     = instant ? exit_of(H_IDR_ID) : after_idr;
    return {after_field, after_idr, after_poc, after_redundant, after_override, after_mod,
            after_weights, after_marking, after_qs};
  endfunction

  logic [179:0] exits;

  // widen the held exits to entries with clear pair bits
  function automatic logic [224:0] exit_entries(input logic [179:0] held);
    logic [224:0] entries;
    for (int k = 0; k < 9; k++) begin
      entries[25*k +: 25] = {5'd0, held[20*k +: 20]};
    end
    return entries;
  endfunction

  // slice header exits, one level below the fetch
  function automatic logic [24:0] slice_next(input logic [6:0] from);
    logic [24:0] after_field;
    logic [24:0] after_idr;
    logic [24:0] after_poc;
    logic [24:0] after_redundant;
    logic [24:0] after_override;
    logic [24:0] after_mod;
    logic [24:0] after_weights;
    logic [24:0] after_marking;
    logic [24:0] after_qs;
    logic [24:0] end_entry;
    logic [24:0] result;

    {after_field, after_idr, after_poc, after_redundant, after_override, after_mod,
     after_weights, after_marking, after_qs} = exit_entries(exits);
    end_entry = (!count_zero || (!list[0] && type_b)) ? entry_of(W_LUMA_FLAG) : after_weights;

    result = entry_of(E_FAIL);
    case (from)
      H_FRAME_NUM:  result = !frame_mbs_only ? entry_of(H_FIELD) : after_field;
      H_FIELD:      result = value[0] ? entry_of(H_BOTTOM) : after_field;
      H_BOTTOM:     result = after_field;
      H_IDR_ID:     result = after_idr;
      H_POC_LSB:    result = (bottom_present & !field_pic) ? entry_of(H_POC_BOTTOM) : after_poc;
      H_POC_BOTTOM: result = after_poc;
      H_POC_DELTA0: result = (bottom_present & !field_pic) ? entry_of(H_POC_DELTA1) : after_poc;
      H_POC_DELTA1: result = after_poc;
      H_REDUNDANT:  result = after_redundant;
      H_DIRECT:     result = entry_of(H_OVERRIDE);
      H_OVERRIDE:   result = value[0] ? entry_of(H_NUM_L0) : after_override;
      H_NUM_L0: begin
        if (!over_32) begin
          result = type_b ? entry_of(H_NUM_L1) : after_override;
        end
      end
      H_NUM_L1: begin
        if (!over_32) begin
          result = after_override;
        end
      end
      H_MOD_FLAG0:  result = value[0] ? entry_of(H_MOD_IDC0)
                           : type_b ? entry_of(H_MOD_FLAG1) : after_mod;
      H_MOD_IDC0: begin
        if (value_small && value_low >= 4'd1 && value_low <= 4'd3) begin
          result = entry_of(H_MOD_ARG0);
        end else if (value_small && value_low == 4'd4) begin
          result = type_b ? entry_of(H_MOD_FLAG1) : after_mod;
        end
      end
      H_MOD_ARG0:   result = entry_of(H_MOD_IDC0);
      H_MOD_FLAG1:  result = value[0] ? entry_of(H_MOD_IDC1) : after_mod;
      H_MOD_IDC1: begin
        if (value_small && value_low >= 4'd1 && value_low <= 4'd3) begin
          result = entry_of(H_MOD_ARG1);
        end else if (value_small && value_low == 4'd4) begin
          result = after_mod;
        end
      end
      H_MOD_ARG1:      result = entry_of(H_MOD_IDC1);
      W_LUMA_DENOM:    result = chroma_array ? entry_of(W_CHROMA_DENOM) : entry_of(W_LUMA_FLAG);
      W_CHROMA_DENOM:  result = entry_of(W_LUMA_FLAG);
      W_LUMA_FLAG:     result = value[0] ? entry_of(W_LUMA_WEIGHT)
                              : chroma_array ? entry_of(W_CHROMA_FLAG) : end_entry;
      W_LUMA_WEIGHT:   result = entry_of(W_LUMA_OFFSET);
      W_LUMA_OFFSET:   result = chroma_array ? entry_of(W_CHROMA_FLAG) : end_entry;
      W_CHROMA_FLAG:   result = value[0] ? entry_of(W_CHROMA_WEIGHT) : end_entry;
      W_CHROMA_WEIGHT: result = entry_of(W_CHROMA_OFFSET);
      W_CHROMA_OFFSET: result = !list[1] ? entry_of(W_CHROMA_WEIGHT) : end_entry;
      M_NO_OUTPUT:     result = entry_of(M_LONG_TERM);
      M_LONG_TERM:     result = after_marking;
      M_ADAPTIVE:      result = value[0] ? entry_of(M_OP) : after_marking;
      M_OP: begin
        if (value_small) begin
          case (value_low)
            4'd1:       result = after_marking;
            4'd2, 4'd4: result = entry_of(M_DIFF);
            4'd3:       result = entry_of(M_LT_NUM);
            4'd5:       result = entry_of(M_MAX_IDX);
            4'd6:       result = entry_of(M_OP);
            4'd7:       result = entry_of(M_LT_IDX);
            default:    result = entry_of(E_FAIL);
          endcase
        end
      end
      M_DIFF:        result = (list == 4'd4) ? entry_of(M_LT_IDX) : entry_of(M_OP);
      M_LT_NUM:      result = entry_of(M_OP);
      M_LT_IDX:      result = entry_of(M_OP);
      M_MAX_IDX:     result = entry_of(M_OP);
      H_CABAC_INIT:  result = entry_of(H_QP_DELTA);
      H_QP_DELTA:    result = (slice_type == TYPE_SP) ? entry_of(H_SP_SWITCH)
                            : (slice_type == TYPE_SI) ? entry_of(H_QS_DELTA) : after_qs;
      H_SP_SWITCH:   result = entry_of(H_QS_DELTA);
      H_QS_DELTA:    result = after_qs;
      H_DEBLOCK_IDC: result = value_two ? entry_of(H_ALIGN) : entry_of(H_ALPHA);
      H_ALPHA:       result = entry_of(H_BETA);
      H_BETA:        result = entry_of(H_ALIGN);
      H_ALIGN:       result = value[0] ? entry_of(E_DONE) : entry_of(E_FAIL);
      default:       result = entry_of(E_FAIL);
    endcase
    return result;
  endfunction

  // The three variable-width elements are told apart by the element before them, so
  // their width is known from registers alone.
  logic [4:0] variable_width;
  logic       variable_align;

  always_comb begin
    variable_align = 1'b0;
    case (element)
      H_FETCH, H_COLOUR:                         variable_width = {1'b0, frame_num_minus4} + 5'd4;
      H_FRAME_NUM, H_FIELD, H_BOTTOM, H_IDR_ID: variable_width = {1'b0, poc_lsb_minus4} + 5'd4;
      default: begin
        variable_width = {2'd0, fill[2:0]};
        variable_align = 1'b1;
      end
    endcase
  end

  // coding of the current element
  logic [1:0] code;
  logic       width_one;
  logic       width_two;
  logic       width_eight;
  logic       width_variable;

  assign code           = choice[19:18];
  assign width_one      = choice[17];
  assign width_two      = choice[16];
  assign width_eight    = choice[15];
  assign width_variable = choice[14];

  // element decode: leading zeros, length, value
  logic [31:0] top;
  logic [4:0]  zeros;
  logic [15:0] golomb;
  logic [15:0] fixed_value;
  logic        too_long;

  assign top = window[47:16];

  // balanced leading-zero count over the top 16 bits
  function automatic logic [4:0] leading_zeros(input logic [15:0] bits);
    logic [7:0] any1;
    logic [7:0] cnt1;
    logic [3:0] any2;
    logic [1:0] cnt2 [4];
    logic [1:0] any3;
    logic [2:0] cnt3 [2];
    logic [3:0] cnt4;
    for (int i = 0; i < 8; i++) begin
      any1[i] = bits[2*i+1] | bits[2*i];
      cnt1[i] = !bits[2*i+1];
    end
    for (int i = 0; i < 4; i++) begin
      any2[i] = any1[2*i+1] | any1[2*i];
      cnt2[i] = any1[2*i+1] ? {1'b0, cnt1[2*i+1]} : {1'b1, cnt1[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      any3[i] = any2[2*i+1] | any2[2*i];
      cnt3[i] = any2[2*i+1] ? {1'b0, cnt2[2*i+1]} : {1'b1, cnt2[2*i]};
    end
    cnt4 = any3[1] ? {1'b0, cnt3[1]} : {1'b1, cnt3[0]};
    return (any3[1] | any3[0]) ? {1'b0, cnt4} : 5'd16;
  endfunction

  assign zeros        = leading_zeros(top[31:16]);
  assign too_long     = (code == CODE_GOLOMB) & zeros[4];

  // codeNum + 1 for Exp-Golomb codes, raw bits for fixed ones
  assign golomb       = 16'(top >> {~zeros[3:0], 1'b1});
  assign fixed_value  = top[31:16] >> (5'd16 - variable_width);

  // alignment bits up to the byte boundary must be ones
  logic       align_ok;
  assign align_ok = ((top[31:24] | (8'hff >> fill[2:0])) == 8'hff);

  // bit position in the RBSP
  logic [9:0] position;
  assign position = {loaded, 3'b000} - {4'd0, fill};

  // FIFO head and class switch
  logic same_bank;
  logic running;
  logic bits_ready;
  logic room;
  logic starting;
  logic stray;
  logic feeding;
  logic inserting;
  logic broken;
  logic step;
  logic overrun;
  logic finishing;
  logic needs_fifo;
  logic switching;
  logic port_free;
  logic store_issue;

  // An element waits for 32 bits in the window. A byte is loaded while the fill is at most
  // 40, so elements of up to 8 bits keep the fill at 32 or more and are taken one a cycle.
  assign running    = run & (mode == MODE_RUN);
  assign same_bank  = head_valid & (head_bank == bank);
  assign bits_ready = fill[5] | ended;
  assign room       = !(fill[5] & (fill[4] | (fill[3] & (fill[2:0] != 3'd0))));
  assign starting   = running & same_bank & !active & head_first;
  assign stray      = running & same_bank & !active & !head_first;
  assign feeding    = running & same_bank & active & !ended & !head_first & (stopped | room)
                    & !rewind;
  assign inserting  = feeding & !stopped & !head_empty;
  assign broken     = running & same_bank & active & !ended & head_first;
  assign take       = starting | stray | feeding;

  // The rest of a parameter set after its last needed field leaves the FIFO at once.
  assign skip       = stray & (bank == 2'd0);

  logic parameters_cleared;

  // An unknown PPS clears both parameter words in the cycle of the fetch. The clear
  // is applied after the other updates, so the exits do not wait for the stored flag.
  assign parameters_cleared = running & (fetch == FETCH_PPS) & !pps_known;
  assign pword_next         = parameters_cleared ? 26'd0 : pword_kept;
  assign sword_next         = parameters_cleared ? 16'd0 : sword_kept;

  always_ff @(posedge clk) begin
    if (parameters_cleared) begin
      exits <= slice_exits(5'd0, 3'd0, slice_type_next, ref_idc_next, idr_next);
    end else begin
      exits <= slice_exits(pword_kept[25:21], {sword_kept[14], sword_kept[9:8]}, slice_type_next,
                           ref_idc_next, idr_next);
    end
  end

  // Compare the fill with each width class beside the element choice, which then
  // only picks one of the results.
  logic fit_length;
  logic fill_one;
  logic fill_two;
  logic fill_eight;
  logic fill_variable;
  logic fill_golomb;

  assign fill_one      = (fill != 6'd0);
  assign fill_two      = (fill >= 6'd2);
  assign fill_eight    = (fill >= 6'd8);
  assign fill_variable = ({1'b0, variable_width} <= fill);
  assign fill_golomb   = ({1'b0, zeros[3:0], 1'b1} <= fill);
  assign fit_length    = (code == CODE_NONE) | (width_one & fill_one) | (width_two & fill_two)
                       | (width_eight & fill_eight) | (width_variable & fill_variable)
                       | ((code == CODE_GOLOMB) & fill_golomb);

  // Two one-bit codes in a row are taken in one cycle in the list modification loops and the
  // weight table. The second element follows from the first one's bit, so the pair is found
  // from registers and the top two window bits alone. A bit past the fill reads as 0, so only
  // a second bit that may be 0 needs the fill compare.
  logic       entries_left;
  logic       luma_from_denominator;
  logic       luma_last;
  logic       luma_second_list;
  logic       entries_after_luma;
  logic       pair_one;
  logic       pair_zero;
  logic       pair;

  // weight-table entries after the current one, and after a luma flag's own count step
  assign entries_left          = !count_zero | (!list[0] & type_b);
  assign luma_from_denominator = (element == W_LUMA_DENOM) | (element == W_CHROMA_DENOM);
  assign luma_last             = luma_from_denominator ? (refs_l0 == 6'd1)
                               : count_zero ? (refs_l1 == 6'd1) : count_one;
  assign luma_second_list      = !luma_from_denominator & (count_zero | list[0]);
  assign entries_after_luma    = !luma_last | (!luma_second_list & type_b);

  assign pair_one  = (next_partnered & top[30])
                   | (next_luma_flag & top[30])
                   | (next_luma_offset & (chroma_array | entries_left) & fill_two)
                   | (next_chroma_flag & top[30])
                   | (next_chroma_offset & (list[1] ? entries_left & fill_two : top[30]));
  assign pair_zero = (next_luma_flag & (chroma_array | entries_after_luma) & fill_two)
                   | (next_chroma_flag & entries_left & fill_two);
  assign pair      = top[31] ? pair_one : pair_zero;

  // second element of a pair
  logic       partner_luma_flag;
  logic       partner_luma_weight;
  logic       partner_chroma_flag;
  logic       partner_chroma_weight;
  logic [6:0] partner;

  assign partner_luma_weight   = next_luma_flag & top[31];
  assign partner_chroma_flag   = chroma_array & ((next_luma_flag & !top[31]) | next_luma_offset);
  assign partner_chroma_weight = (next_chroma_flag & top[31]) | (next_chroma_offset & !list[1]);
  assign partner_luma_flag     = (next_luma_flag | next_luma_offset | next_chroma_flag
                                  | next_chroma_offset)
                               & !partner_luma_weight & !partner_chroma_flag & !partner_chroma_weight;

  // The list modification codes and the weights are numbered so that each one's partner
  // differs from it in bit 0 alone.
  always_comb begin
    partner = {current[6:1], !current[0]};
    if (partner_luma_flag) begin
      partner = W_LUMA_FLAG;
    end
    if (partner_luma_weight) begin
      partner = W_LUMA_WEIGHT;
    end
    if (partner_chroma_flag) begin
      partner = W_CHROMA_FLAG;
    end
    if (partner_chroma_weight) begin
      partner = W_CHROMA_WEIGHT;
    end
  end

  // scaling lists and offset_for_ref_frame, a byte a cycle
  logic       looping;
  logic       loop_lists;
  logic       loop_step;
  logic       loop_starved;
  logic [1:0] loop_phase_out;
  logic [3:0] loop_length_out;
  logic [8:0] loop_golomb_out;
  logic [7:0] loop_count_out;
  logic [7:0] loop_scale_out;
  logic [3:0] loop_list_out;
  logic       loop_stop;
  logic       loop_finish;
  logic [2:0] loop_stop_bit;
  logic       loop_fail;

  assign looping      = (element == S_LISTS) | (element == S_OFFSETS);
  assign loop_lists   = (element == S_LISTS);

  // The last loop byte of a NAL unit may hold fewer than eight bits, because the offsets
  // loop can be followed by as few as five. Its bits past the fill read as 0, and the unit
  // fails in the next cycle unless the loop ended within the bits loaded, which leaves the
  // rewound fill below 56.
  assign loop_step    = running & active & !stopped & looping & !rewind & !loop_short
                      & (fill_eight | ended);
  assign loop_starved = running & loop_short & (!rewind | (fill_rewound[5:3] == 3'b111));

  wme_nal_loop u_loop (
    .bits       (window[47:40]),
    .lists      (loop_lists),
    .phase      (loop_phase),
    .length     (loop_length),
    .golomb     (loop_golomb),
    .count      (count),
    .scale      (last_scale),
    .list       (list),
    .last_list  ((chroma_format == 2'd3) ? 4'd11 : 4'd7),
    .phase_next (loop_phase_out),
    .length_next(loop_length_out),
    .golomb_next(loop_golomb_out),
    .count_next (loop_count_out),
    .scale_next (loop_scale_out),
    .list_next  (loop_list_out),
    .stop       (loop_stop),
    .finish     (loop_finish),
    .stop_bit   (loop_stop_bit),
    .fail       (loop_fail)
  );

  // Near the end of a NAL unit whose end is not known yet, an element is taken one cycle
  // after its length was found to fit the loaded bits, to keep the compare off the loop.
  logic fits;
  logic decoding;
  assign decoding   = running & active & !stopped & !looping & !rewind;
  assign step       = decoding
                    & ((code == CODE_NONE) ? (!next_fetch | fetched) : (bits_ready | fits));
  assign overrun    = step & ended & (code != CODE_NONE) & !fit_length;

  // A parameter set is stored once its fields are decoded, without waiting for the end
  // of its NAL unit, so a slice in the next packet finds it.
  assign finishing  = running & active & stopped & (ended | (bank == 2'd0)) & (fetch == FETCH_IDLE);
  assign port_free  = !ctx_req | ctx_gnt;
  assign store_issue = finishing & (bank == 2'd0) & !cut & !failed & (is_sps | is_pps)
                     & port_free;

  // Switch only when the class cannot go on from its own bits. A parameter set that has
  // stopped is finishing and must not be saved.
  logic fit_now;
  logic progress;
  assign fit_now    = (code != CODE_NONE) & !too_long & fit_length;
  assign progress   = !stopped & (rewind | (looping ? fill_eight
                                            : ((code == CODE_NONE) | bits_ready | fit_now)));
  assign needs_fifo = !active | (!ended & !progress & !(stopped & (bank == 2'd0)));
  assign switching  = running & head_valid & (head_bank != bank) & needs_fifo
                    & (fetch == FETCH_IDLE) & !ctx_req;

  // state update
  logic [47:0] window_fed;
  logic [31:0] restore_word;
  logic [5:0]  fill_fed;

  assign window_fed = inserting ? (window | ({head_data, 40'd0} >> fill)) : window;
  assign fill_fed   = fill + (inserting ? 6'd8 : 6'd0);

  // A list or loop that ends inside its last byte puts the bits after its end back in front.
  assign window_tail    = {tail[6:0], window, 1'b0};
  assign window_after   = window_tail << rewind_bit;
  assign window_rewound = window_after[55:8];
  assign fill_rewound   = fill + 6'd7 - {3'd0, rewind_bit};

  // Each width class has its own shifted window, fill and value, formed from registers and
  // the leading-zero count. The element choice only drives the one-hot pick at the end,
  // which keeps the sequencer and the barrel shifter in parallel.
  logic        pick_none;
  logic        pick_one;
  logic        pick_two;
  logic        pick_eight;
  logic        pick_variable;
  logic        pick_golomb;
  logic        pick_rewind;
  logic [47:0] window_variable;
  logic [47:0] window_golomb;
  logic [47:0] window_shifted;
  logic [5:0]  fill_shifted;
  logic [15:0] value_shifted;

  assign pick_one      = step & width_one & !pair;
  assign pick_two      = step & (width_two | pair);
  assign pick_eight    = (step & width_eight) | loop_step;
  assign pick_variable = step & width_variable;
  assign pick_golomb   = step & (code == CODE_GOLOMB) & !pair;
  assign pick_rewind   = running & rewind;
  assign pick_none     = !(pick_one | pick_two | pick_eight | pick_variable | pick_golomb
                           | pick_rewind);

  assign window_variable = window_fed << variable_width;
  assign window_golomb   = window_fed << {zeros[3:0], 1'b1};

  assign window_shifted = ({48{pick_none}}     & window_fed)
                        | ({48{pick_one}}      & {window_fed[46:0], 1'b0})
                        | ({48{pick_two}}      & {window_fed[45:0], 2'b00})
                        | ({48{pick_eight}}    & {window_fed[39:0], 8'd0})
                        | ({48{pick_variable}} & window_variable)
                        | ({48{pick_golomb}}   & window_golomb)
                        | ({48{pick_rewind}}   & window_rewound);

  assign fill_shifted = ({6{pick_none}}     & fill_fed)
                      | ({6{pick_one}}      & (fill_fed - 6'd1))
                      | ({6{pick_two}}      & (fill_fed - 6'd2))
                      | ({6{pick_eight}}    & (fill_fed - 6'd8))
                      | ({6{pick_variable}} & (fill_fed - {1'b0, variable_width}))
                      | ({6{pick_golomb}}   & (fill_fed - {1'b0, zeros[3:0], 1'b1}))
                      | ({6{pick_rewind}}   & fill_rewound);

  assign value_shifted = ({16{pick_one}}      & {15'd0, top[31]})
                       | ({16{step & width_two}}  & {14'd0, top[31:30]})
                       | ({16{step & width_eight}} & {8'd0, top[31:24]})
                       | ({16{pick_variable}} & (variable_align ? {15'd0, align_ok} : fixed_value))
                       | ({16{pick_golomb}}   & golomb)
                       | ({16{step & pair}}       & {15'd0, top[30]});

  always_comb begin
    window_next     = window;
    fill_next       = fill;
    loaded_next     = loaded;
    ended_next      = ended;
    element_next    = element;
    value_next      = value;
    value_zeros_next = value_zeros;
    count_next      = count;
    list_next       = list;
    last_scale_next = last_scale;
    loop_phase_next = loop_phase;
    loop_length_next = loop_length;
    loop_golomb_next = loop_golomb;
    failed_next     = failed;
    stopped_next    = stopped;
    cut_next        = cut;
    is_sps_next     = is_sps;
    is_pps_next     = is_pps;
    high_next       = high;
    ps_id_next      = ps_id;
    pword_kept      = pword;
    sword_kept      = sword;
    slice_type_next = slice_type;
    field_pic_next  = field_pic;
    ref_idc_next    = ref_idc;
    idr_next        = idr;
    refs_l0_next    = refs_l0;
    refs_l1_next    = refs_l1;
    mb_end_next     = mb_end;
    hdr_pos_next    = hdr_pos;
    fetched_next    = fetched;
    image_restored  = image;
    unused_image    = '0;
    restore_word    = ctx_rdata;
    count_zero_next = count_zero;

    // window refill and element step
    if (running) begin
      window_next = window_shifted;
      fill_next   = fill_shifted;
      loaded_next = loaded + {6'd0, inserting};
    end

    if (feeding && (head_last || head_empty)) begin
      ended_next = 1'b1;
    end
    if (feeding && head_empty && head_data[0]) begin
      cut_next     = 1'b1;
      failed_next  = 1'b1;
      stopped_next = 1'b1;
    end
    if (broken) begin
      ended_next   = 1'b1;
      failed_next  = 1'b1;
      stopped_next = 1'b1;
    end

    if (step) begin
      element_next     = current;
      value_next       = value_shifted;
      value_zeros_next = zeros[3:0];
      count_next   = count_step;
      list_next    = list_step;
      count_zero_next = count_step_zero;

      // start a loop at its first flag or code
      if (next_lists) begin
        list_next       = 4'd0;
        loop_phase_next = PHASE_FLAG;
      end
      if (next_offsets) begin
        loop_phase_next  = PHASE_ZERO;
        loop_length_next = 4'd0;
      end

      // step the counters once more for the second element of a pair
      if (pair) begin
        element_next = partner;
        if (partner_luma_flag && !count_step_zero) begin
          count_next      = count_step - 8'd1;
          count_zero_next = (count_step == 8'd1);
        end
        if (partner_luma_flag && count_step_zero) begin
          list_next[0]    = 1'b1;
          count_next      = {2'd0, refs_l1} - 8'd1;
          count_zero_next = (refs_l1 == 6'd1);
        end
        if (partner_chroma_weight) begin
          list_next[1] = next_chroma_offset;
        end
      end

      if (next_align) begin
        hdr_pos_next = position;
      end
      if (next_done) begin
        stopped_next = 1'b1;
      end
      if (next_fail || too_long || overrun) begin
        failed_next  = 1'b1;
        stopped_next = 1'b1;
      end
    end

    // loop byte
    if (loop_step) begin
      loop_phase_next  = loop_phase_out;
      loop_length_next = loop_length_out;
      loop_golomb_next = loop_golomb_out;
      count_next       = loop_count_out;
      last_scale_next  = loop_scale_out;
      list_next        = loop_list_out;
      if (loop_fail) begin
        failed_next  = 1'b1;
        stopped_next = 1'b1;
      end
    end
    if (loop_starved) begin
      failed_next  = 1'b1;
      stopped_next = 1'b1;
    end

    // The end found in a loop byte takes effect in the rewind, so that the end tests
    // drive only the rewind flops.
    if (running && rewind) begin
      loop_phase_next = PHASE_FLAG;
      list_next       = list + 4'd1;
      if (rewind_finish) begin
        element_next = loop_lists ? S_LISTS_END : S_OFFSETS_END;
      end
    end

    // field capture from the element decoded before
    if (running && active) begin
      case (element)
        E_HEADER: begin
          is_sps_next  = (bank == 2'd0) & (value[4:0] == 5'd7);
          is_pps_next  = (bank == 2'd0) & (value[4:0] == 5'd8);
          ref_idc_next = (value[6:5] != 2'd0);
          idr_next     = (value[4:0] == 5'd5);
        end
        S_PROFILE: begin
          high_next  = profile_high(value[7:0]);
          sword_kept = 16'h0002;
        end
        S_ID:          ps_id_next        = value[6:0] - 7'd1;
        S_CHROMA:      sword_kept[2:1]   = value[1:0] - 2'd1;
        S_SEPARATE:    sword_kept[3]     = value[0];
        S_FRAME_NUM:   sword_kept[7:4]   = value[3:0] - 4'd1;
        S_POC_TYPE:    sword_kept[9:8]   = value[1:0] - 2'd1;
        S_POC_LSB:     sword_kept[13:10] = value[3:0] - 4'd1;
        S_DELTA_ZERO:  sword_kept[14]    = value[0];
        S_FRAME_MBS:   sword_kept[15]    = value[0];
        P_ID: begin
          ps_id_next = value[6:0] - 7'd1;
          pword_kept = 26'd0;
        end
        P_SPS_ID:      pword_kept[5:1]   = value[4:0] - 5'd1;
        P_ENTROPY:     pword_kept[6]     = value[0];
        P_BOTTOM:      pword_kept[7]     = value[0];
        P_GROUPS:      pword_kept[8]     = !value_one;
        P_L0:          pword_kept[14:9]  = value[5:0];
        P_L1:          pword_kept[20:15] = value[5:0];
        P_WP:          pword_kept[21]    = value[0];
        P_WBI:         pword_kept[23:22] = value[1:0];
        P_DEBLOCK:     pword_kept[24]    = value[0];
        P_REDUNDANT:   pword_kept[25]    = value[0];
        H_FIRST_MB:    mb_end_next       = position;
        H_TYPE:        slice_type_next   = slice_kind(value[3:0]);
        H_PPS_ID:      ps_id_next        = value[6:0] - 7'd1;
        H_FETCH: begin
          refs_l0_next = pword[14:9];
          refs_l1_next = pword[20:15];
        end
        H_FIELD:       field_pic_next    = value[0];
        H_NUM_L0:      refs_l0_next      = value[5:0];
        H_NUM_L1:      refs_l1_next      = value[5:0];
        M_OP:          list_next         = value[3:0];
        default: ;
      endcase
    end

    // new NAL unit
    if (starting) begin
      window_next  = {head_data, 40'd0};
      fill_next    = head_empty ? 6'd0 : 6'd8;
      loaded_next  = head_empty ? 7'd0 : 7'd1;
      ended_next   = head_last | head_empty;
      element_next = E_START;
      failed_next  = head_empty;
      stopped_next = head_empty;
      cut_next     = head_empty;
      is_sps_next  = 1'b0;
      is_pps_next  = 1'b0;
      fetched_next   = 1'b0;
      field_pic_next = 1'b0;
      mb_end_next    = 10'd0;
      hdr_pos_next   = 10'd0;
    end

    // parameter-set words arrive whatever run is
    if (parameters_cleared) begin
      fetched_next = 1'b1;
    end
    if (ctx_rvalid && fetch == FETCH_PPS_WAIT) begin
      pword_kept = ctx_rdata[25:0];
      if (ctx_rdata[8] || !sps_known) begin
        sword_kept   = 16'd0;
        fetched_next = 1'b1;
      end
    end
    if (ctx_rvalid && fetch == FETCH_SPS_WAIT) begin
      sword_kept   = ctx_rdata[15:0];
      fetched_next = 1'b1;
    end

    // saved image words arrive whatever run is
    if (ctx_rvalid && mode == MODE_RESTORE) begin
      // Write the word through constant slices: Yosys read a part-select
      // indexed by return_index here differently from simulation.
      for (int word = 0; word < IMAGE_WORDS; word++) begin
        if (return_index == 3'(word)) begin
          image_restored[32*word +: 32] = restore_word;
        end
      end
      {window_next, fill_next, loaded_next, ended_next, element_next, value_next,
       value_zeros_next, count_next, list_next, last_scale_next, loop_phase_next,
       loop_length_next, loop_golomb_next, failed_next, stopped_next, cut_next, is_sps_next,
       is_pps_next, high_next, ps_id_next, pword_kept, sword_kept, slice_type_next,
       field_pic_next, ref_idc_next, idr_next, refs_l0_next, refs_l1_next, mb_end_next,
       hdr_pos_next, fetched_next, unused_image} = image_restored;
      count_zero_next = (count_next == 8'd0);
    end
  end

  // High-profile ids that carry chroma_format_idc and the scaling matrices
  function automatic logic profile_high(input logic [7:0] profile);
    case (profile)
      8'd100, 8'd110, 8'd122, 8'd244, 8'd44, 8'd83, 8'd86, 8'd118, 8'd128, 8'd138, 8'd139,
      8'd134, 8'd135: return 1'b1;
      default:        return 1'b0;
    endcase
  endfunction

  // slice_type + 1 to the type after the modulo 5
  function automatic logic [2:0] slice_kind(input logic [3:0] code_plus_one);
    case (code_plus_one)
      4'd1, 4'd6:  return TYPE_P;
      4'd2, 4'd7:  return TYPE_B;
      4'd3, 4'd8:  return TYPE_I;
      4'd4, 4'd9:  return TYPE_SP;
      default:     return TYPE_SI;
    endcase
  endfunction

  // The decoder state has no reset: every field is written at the start of a NAL unit or
  // before it is first read, and the control registers below gate its use.
  always_ff @(posedge clk) begin
    window     <= window_next;
    fill       <= fill_next;
    loaded     <= loaded_next;
    ended      <= ended_next;
    element    <= element_next;
    value      <= value_next;
    value_zeros <= value_zeros_next;
    count      <= count_next;
    count_zero <= count_zero_next;
    list       <= list_next;
    last_scale <= last_scale_next;
    loop_phase <= loop_phase_next;
    loop_length <= loop_length_next;
    loop_golomb <= loop_golomb_next;
    failed     <= failed_next;
    stopped    <= stopped_next;
    cut        <= cut_next;
    is_sps     <= is_sps_next;
    is_pps     <= is_pps_next;
    high       <= high_next;
    ps_id      <= ps_id_next;
    pword      <= pword_next;
    sword      <= sword_next;
    slice_type <= slice_type_next;
    field_pic  <= field_pic_next;
    ref_idc    <= ref_idc_next;
    idr        <= idr_next;
    refs_l0    <= refs_l0_next;
    refs_l1    <= refs_l1_next;
    mb_end     <= mb_end_next;
    hdr_pos    <= hdr_pos_next;
    fetched    <= fetched_next;
  end

  // The rewind lasts one cycle and never meets a save, because the class still
  // progresses in it. It is read only while a NAL unit is active.
  always_ff @(posedge clk) begin
    if (running) begin
      rewind     <= loop_step & loop_stop;
      loop_short <= loop_step & !fill_eight;
    end
    if (running && loop_step) begin
      tail          <= window[47:40];
      rewind_bit    <= loop_stop_bit;
      rewind_finish <= loop_finish;
    end
  end

  // control: class switch, save and restore, fetch, store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank         <= 2'd0;
      bank_new     <= 2'd0;
      active       <= 1'b0;
      saved        <= 3'd0;
      mode         <= MODE_RUN;
      issue_index  <= 3'd0;
      return_index <= 3'd0;
      pps_stored   <= 128'd0;
      sps_stored   <= 32'd0;
      fetch        <= FETCH_IDLE;
      ctx_req      <= 1'b0;
      ctx_we       <= 1'b0;
      ctx_addr     <= 8'd0;
      ctx_wdata    <= 32'd0;
    end else begin
      if (run) begin
        if (ctx_gnt) begin
          ctx_req <= 1'b0;
        end

        // NAL start and finish
        if (starting) begin
          active <= 1'b1;
        end
        if (finishing && (bank != 2'd0 || cut || failed || !(is_sps || is_pps) || store_issue)) begin
          active <= 1'b0;
        end
        if (store_issue) begin
          ctx_req   <= 1'b1;
          ctx_we    <= 1'b1;
          ctx_addr  <= is_sps ? {2'b10, ps_id[4:0], 1'b0} : {1'b0, ps_id};
          ctx_wdata <= is_sps ? {16'd0, sword[15:1], 1'b1} : {6'd0, pword[25:1], 1'b1};
          if (is_sps) begin
            sps_stored[ps_id[4:0]] <= 1'b1;
          end else begin
            pps_stored[ps_id] <= 1'b1;
          end
        end

        // parameter sets of a slice
        if (fetch == FETCH_IDLE && running && active && !stopped && element == H_PPS_ID
            && !fetched && !over_128) begin
          fetch <= FETCH_PPS;
        end
        if (fetch == FETCH_PPS && mode == MODE_RUN && !pps_known) begin
          fetch <= FETCH_IDLE;
        end else if (fetch == FETCH_PPS && port_free) begin
          ctx_req  <= 1'b1;
          ctx_we   <= 1'b0;
          ctx_addr <= {1'b0, ps_id};
          fetch    <= FETCH_PPS_WAIT;
        end
        if (fetch == FETCH_SPS && port_free) begin
          ctx_req  <= 1'b1;
          ctx_we   <= 1'b0;
          ctx_addr <= {2'b10, pword[5:1], 1'b0};
          fetch    <= FETCH_SPS_WAIT;
        end

        // class switch
        if (switching) begin
          bank_new <= head_bank;
          if (active) begin
            mode        <= MODE_SAVE;
            issue_index <= 3'd0;
          end else if (saved[head_bank]) begin
            bank         <= head_bank;
            mode         <= MODE_RESTORE;
            issue_index  <= 3'd0;
            return_index <= 3'd0;
          end else begin
            bank <= head_bank;
          end
        end

        // save the image, one word per grant
        if (mode == MODE_SAVE && port_free) begin
          if (issue_index != IMAGE_WORDS[2:0]) begin
            ctx_req     <= 1'b1;
            ctx_we      <= 1'b1;
            ctx_addr    <= CTX_SAVE_BASE + {3'd0, bank, 3'd0} + {5'd0, issue_index};
            ctx_wdata   <= image[32*issue_index +: 32];
            issue_index <= issue_index + 3'd1;
          end else begin
            saved[bank] <= 1'b1;
            bank        <= bank_new;
            issue_index <= 3'd0;
            return_index <= 3'd0;
            if (saved[bank_new]) begin
              mode <= MODE_RESTORE;
            end else begin
              mode   <= MODE_RUN;
              active <= 1'b0;
            end
          end
        end

        // read the image back
        if (mode == MODE_RESTORE && port_free && issue_index != IMAGE_WORDS[2:0]) begin
          ctx_req     <= 1'b1;
          ctx_we      <= 1'b0;
          ctx_addr    <= CTX_SAVE_BASE + {3'd0, bank, 3'd0} + {5'd0, issue_index};
          issue_index <= issue_index + 3'd1;
        end
      end

      // read data arrives whatever run is
      if (ctx_rvalid) begin
        if (fetch == FETCH_PPS_WAIT) begin
          fetch <= (!ctx_rdata[8] && sps_known) ? FETCH_SPS : FETCH_IDLE;
        end
        if (fetch == FETCH_SPS_WAIT) begin
          fetch <= FETCH_IDLE;
        end
        if (mode == MODE_RESTORE) begin
          return_index <= return_index + 3'd1;
          if (return_index == IMAGE_WORDS[2:0] - 3'd1) begin
            mode        <= MODE_RUN;
            active      <= 1'b1;
            saved[bank] <= 1'b0;
          end
        end
      end
    end
  end

  // results and events
  logic slice_done;
  logic ignored;

  assign slice_done = finishing & (bank != 2'd0);
  assign ignored    = finishing & (bank == 2'd0) & !cut & failed & (is_sps | is_pps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fits <= 1'b0;
    end else if (run) begin
      fits <= running & active & !stopped & !step & fit_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid  <= 1'b0;
      hdr_half   <= 1'b0;
      hdr_ok     <= 1'b0;
      hdr_mb_end <= 10'd0;
      hdr_end    <= 10'd0;
    end else if (run) begin
      hdr_valid <= slice_done;
      if (slice_done) begin
        hdr_half   <= (bank == 2'd2);
        hdr_ok     <= !failed & !cut;
        hdr_mb_end <= mb_end;
        hdr_end    <= hdr_pos;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ps_ignored <= 1'b0;
    end else begin
      ev_ps_ignored <= ignored & run;
    end
  end

  // A NAL unit in decode counts as activity even while it waits for bytes, because its
  // zero-length steps (end, failure, fetched parameter sets) need clock edges of their own.
  assign busy = (mode != MODE_RUN) | ctx_req | (fetch != FETCH_IDLE) | hdr_valid
              | ev_ps_ignored | (active & !stopped)
              | (active & stopped & (ended | (bank == 2'd0)));

endmodule
