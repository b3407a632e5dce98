// Scaling-list and offset loop engine

module wme_nal_loop (
  // top eight window bits, first bit in bit 7
  input  logic [7:0] bits,
  input  logic       lists,
  input  logic [1:0] phase,
  input  logic [3:0] length,
  input  logic [8:0] golomb,
  input  logic [7:0] count,
  input  logic [7:0] scale,
  input  logic [3:0] list,
  input  logic [3:0] last_list,

  output logic [1:0] phase_next,
  output logic [3:0] length_next,
  output logic [8:0] golomb_next,
  output logic [7:0] count_next,
  output logic [7:0] scale_next,
  output logic [3:0] list_next,
  output logic       stop,
  output logic       finish,
  output logic [2:0] stop_bit,
  output logic       fail
);

  localparam logic [1:0] PHASE_FLAG   = 2'd0;
  localparam logic [1:0] PHASE_ZERO   = 2'd1;
  localparam logic [1:0] PHASE_SUFFIX = 2'd2;

  // codes that start at a code boundary inside the byte
  typedef struct packed {
    logic [0:7]       done;
    logic [0:7][2:0]  index;
    logic [0:7][3:0]  sum;
    logic [2:0]       codes;
    logic [3:0]       total;
    logic             suffix;
    logic [3:0]       left;
    logic [8:0]       partial;
  } codes_t;

  logic [0:7] stream;
  assign stream = bits;

  // Parse the bits from position start on as whole codes, with the running sum of their
  // delta_scale values, and the state of the code still open at the end of the byte.
  function automatic codes_t codes_from(input logic [0:7] data, input int start);
    codes_t     result;
    logic [0:7] done;
    logic [0:7][2:0] index;
    logic [0:7][3:0] sums;
    logic [3:0] zeros;
    logic [3:0] left;
    logic [8:0] value;
    logic       suffix;
    logic [3:0] sum;
    logic [2:0] codes;
    done   = '0;
    index  = '0;
    sums   = '0;
    zeros  = 4'd0;
    left   = 4'd0;
    value  = 9'd0;
    suffix = 1'b0;
    sum    = 4'd0;
    codes  = 3'd0;
    for (int c = 0; c < 8; c++) begin
      if (c >= start) begin
        if (suffix) begin
          value = {value[7:0], data[c]};
          left  = left - 4'd1;
        end else if (data[c]) begin
          value  = 9'd1;
          suffix = 1'b1;
          left   = zeros;
        end else begin
          zeros = zeros + 4'd1;
        end
        if (suffix && left == 4'd0) begin
          sum    = value[0] ? sum - value[4:1] : sum + value[4:1];
          codes  = codes + 3'd1;
          zeros  = 4'd0;
          suffix = 1'b0;
          done   = done | (8'h80 >> c);
          index  = index | (24'(codes) << (21 - 3 * c));
          sums   = sums | (32'(sum) << (28 - 4 * c));
        end
      end
    end
    result.done    = done;
    result.index   = index;
    result.sum     = sums;
    result.codes   = codes;
    result.total   = sum;
    result.suffix  = suffix;
    result.left    = suffix ? left : zeros;
    result.partial = value;
    return result;
  endfunction

  // Tabulate the parse of every byte for every start, so that each result bit is a
  // function of at most seven bits and not a chain of one step per bit.
  function automatic codes_t [0:255] codes_table(input int start);
    codes_t [0:255] table_of;
    for (int data = 0; data < 256; data++) begin
      table_of[data] = codes_from(8'(data), start);
    end
    return table_of;
  endfunction

  localparam codes_t [0:255] FROM_1 = codes_table(1);
  localparam codes_t [0:255] FROM_2 = codes_table(2);
  localparam codes_t [0:255] FROM_3 = codes_table(3);
  localparam codes_t [0:255] FROM_4 = codes_table(4);
  localparam codes_t [0:255] FROM_5 = codes_table(5);
  localparam codes_t [0:255] FROM_6 = codes_table(6);
  localparam codes_t [0:255] FROM_7 = codes_table(7);

  // whole codes from every start, none from 8
  codes_t from [1:8];

  always_comb begin
    from[1] = FROM_1[{1'b0, bits[6:0]}];
    from[2] = FROM_2[{2'b0, bits[5:0]}];
    from[3] = FROM_3[{3'b0, bits[4:0]}];
    from[4] = FROM_4[{4'b0, bits[3:0]}];
    from[5] = FROM_5[{5'b0, bits[2:0]}];
    from[6] = FROM_6[{6'b0, bits[1:0]}];
    from[7] = FROM_7[{7'b0, bits[0]}];
    from[8] = '0;
  end

  // first one in the byte
  logic [0:7] first_one;
  logic       none;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      first_one[c] = stream[c] & ((stream >> (8 - c)) == 8'd0);
    end
    none = (stream == 8'd0);
  end

  // code open at the start of the byte
  logic       zero_phase;
  logic       suffix_phase;
  logic [0:7] first_done;
  logic [8:0] first_value;
  logic [3:0] open_left;
  logic [8:0] open_value;
  logic       too_long;

  assign zero_phase   = (phase == PHASE_ZERO);
  assign suffix_phase = (phase == PHASE_SUFFIX);

  always_comb begin
    first_done  = '0;
    first_value = 9'd0;
    open_left   = 4'd0;
    open_value  = 9'd0;
    too_long    = 1'b0;
    if (suffix_phase) begin
      for (int r = 1; r <= 8; r++) begin
        if (length == 4'(r)) begin
          first_done[r-1] = 1'b1;
          first_value     = 9'({golomb, stream} >> (8 - r));
        end
      end
      if (length > 4'd8) begin
        open_left  = length - 4'd8;
        open_value = {golomb[0], stream};
      end
    end else if (zero_phase) begin
      // A prefix of z zeros before the byte and q in it ends at 2q + z.
      for (int q = 0; q < 8; q++) begin
        if (first_one[q]) begin
          if ({1'b0, length} + 5'(q) >= 5'd16) begin
            too_long = 1'b1;
          end
          for (int z = 0; z < 8; z++) begin
            if (z + 2 * q < 8 && length == 4'(z)) begin
              first_done[2*q+z] = 1'b1;
              first_value       = 9'(stream >> (7 - 2 * q - z)) & 9'((1 << (q + z + 1)) - 1);
            end
          end
          if ({1'b0, length} + 5'(2 * q) > 5'd7) begin
            open_left  = length + 4'(2 * q - 7);
            open_value = 9'(stream & 8'(8'hff >> q));
          end
        end
      end
      if (none) begin
        too_long   = (length >= 4'd8);
        open_left  = length + 4'd8;
      end
    end
  end

  // codes after the first one, selected by where the first one ends
  codes_t after;

  always_comb begin
    after = '0;
    for (int p = 1; p <= 8; p++) begin
      if (first_done[p-1]) begin
        after = after | from[p];
      end
    end
  end

  // count left in the list or loop
  logic [8:1] count_is;

  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      count_is[k] = (count == 8'(k));
    end
  end

  // nextScale tests against every small sum of the later codes
  // The first code's value is compared with each target, so that no adder stands between
  // it and the end tests.
  logic [7:0]  negative;
  logic [14:0] hit;

  assign negative = 8'd0 - scale;

  always_comb begin
    for (int s = -7; s <= 7; s++) begin
      hit[s+7] = first_value[0] ? (first_value[8:1] == scale + 8'(s))
                                : (first_value[8:1] == negative - 8'(s));
    end
  end

  // ends of the list or loop, in bit order
  logic [0:7]      ending;
  logic            first_ends;
  logic [0:7]      after_done;
  logic [0:7][2:0] after_index;
  logic [0:7][3:0] after_sum;

  assign first_ends  = count_is[1] | (lists & hit[7]);
  assign after_done  = after.done;
  assign after_index = after.index;
  assign after_sum   = after.sum;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic scale_ends;
      logic count_ends;
      scale_ends = 1'b0;
      for (int s = -7; s <= 7; s++) begin
        if (after_sum[c] == 4'(s)) begin
          scale_ends = hit[s+7];
        end
      end
      count_ends = 1'b0;
      for (int k = 1; k < 8; k++) begin
        if (after_index[c] == 3'(k)) begin
          count_ends = count_is[k+1];
        end
      end
      ending[c] = (first_done[c] & first_ends) | (after_done[c] & (count_ends | (lists & scale_ends)));
    end
  end

  // flags of the lists that follow
  logic [3:0] lists_left;
  logic       flags_end;
  codes_t     present;
  logic [3:0] present_list;
  logic [7:0] present_size;

  assign lists_left = last_list - list;

  always_comb begin
    flags_end = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (lists_left == 4'(k) && (stream >> (7 - k)) == 8'd0) begin
        flags_end = 1'b1;
      end
    end
    present      = '0;
    present_list = list + 4'd8;
    for (int f = 0; f < 8; f++) begin
      if (first_one[f]) begin
        present      = present | from[f+1];
        present_list = list + 4'(f);
      end
    end
    present_size = (present_list < 4'd6) ? 8'd16 : 8'd64;
  end

  // first end in the byte
  logic       ends;
  logic [2:0] stop_position;

  always_comb begin
    ends = (ending != '0);
    stop_position = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (ending[c]) begin
        stop_position = 3'(c);
      end
    end
  end

  // scale and count after the byte
  // The first delta's sign enters as the carry in. The high half is formed for each of the
  // three carries that the low half can give and then chosen, because the mapper turns a
  // full-width sum of the three operands into a ripple on this path.
  logic [7:0] addend;
  logic [7:0] sum_wide;
  logic [5:0] low_sum;
  logic [3:0] high_sum [3];
  logic [7:0] advanced_scale;
  logic [7:0] advanced_count;

  assign addend   = first_value[0] ? ~first_value[8:1] : first_value[8:1];
  assign sum_wide = {{4{after.total[3]}}, after.total};
  assign low_sum  = {2'd0, scale[3:0]} + {2'd0, addend[3:0]} + {2'd0, sum_wide[3:0]}
                  + {5'd0, first_value[0]};

  always_comb begin
    for (int carry = 0; carry < 3; carry++) begin
      high_sum[carry] = scale[7:4] + addend[7:4] + sum_wide[7:4] + 4'(carry);
    end
  end

  assign advanced_scale = {high_sum[low_sum[5:4]], low_sum[3:0]};

  assign advanced_count = count + ~{5'd0, after.codes};

  // next state, one case of five
  // The next state is formed as if no end fell in the byte, so that the end tests drive
  // only the stop outputs. After a stop the decoder sets the phase and the list itself.
  logic code_phase;
  logic flag_finish;
  logic flag_skip;
  logic flag_start;
  logic code_advance;
  logic code_open;

  assign code_phase   = (phase != PHASE_FLAG);
  assign flag_finish  = !code_phase & flags_end;
  assign flag_skip    = !code_phase & !flags_end & none;
  assign flag_start   = !code_phase & !flags_end & !none;
  assign code_advance = code_phase & (first_done != '0);
  assign code_open    = code_phase & (first_done == '0);

  assign phase_next  = ({2{flag_skip}} & PHASE_FLAG)
                     | ({2{flag_start}} & (present.suffix ? PHASE_SUFFIX : PHASE_ZERO))
                     | ({2{code_advance}} & (after.suffix ? PHASE_SUFFIX : PHASE_ZERO))
                     | ({2{code_open}} & ((zero_phase & none) ? PHASE_ZERO : PHASE_SUFFIX))
                     | ({2{flag_finish}} & phase);
  assign length_next = ({4{flag_start}} & present.left)
                     | ({4{code_advance}} & after.left)
                     | ({4{code_open}} & open_left)
                     | ({4{flag_finish | flag_skip}} & length);
  assign golomb_next = ({9{flag_start}} & present.partial)
                     | ({9{code_advance}} & after.partial)
                     | ({9{code_open}} & open_value)
                     | ({9{flag_finish | flag_skip}} & golomb);
  assign count_next  = ({8{flag_start}} & (present_size - {5'd0, present.codes}))
                     | ({8{code_advance}} & advanced_count)
                     | ({8{flag_finish | flag_skip | code_open}} & count);
  assign scale_next  = ({8{flag_start}} & (8'd8 + {{4{present.total[3]}}, present.total}))
                     | ({8{code_advance}} & advanced_scale)
                     | ({8{flag_finish | flag_skip | code_open}} & scale);
  assign list_next   = ({4{flag_skip}} & (list + 4'd8))
                     | ({4{flag_start}} & present_list)
                     | ({4{flag_finish | code_phase}} & list);

  assign stop       = flag_finish | (code_phase & ends);
  assign finish     = flag_finish | (code_phase & ends & (!lists | (list == last_list)));
  assign stop_bit   = flag_finish ? lists_left[2:0] : stop_position;
  assign fail       = code_open & too_long;

endmodule
