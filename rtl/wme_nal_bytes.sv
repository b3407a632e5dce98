// NAL byte layer

module wme_nal_bytes
  import wme_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,

  input  logic       pkt_valid,
  input  logic [7:0] pkt_data,
  input  logic [2:0] pkt_class,
  input  logic       pkt_es,
  input  logic       pkt_pes_start,
  input  logic       pkt_pes_end,

  output logic       out_valid,
  output logic [7:0] out_data,
  output logic [1:0] out_bank,
  output logic       out_first,
  output logic       out_last,
  output logic       out_empty,
  output logic       busy
);

  // per-bank state, bank 0 MAIN, 1 A, 2 B
  logic [1:0] zeros      [3];
  logic       in_nal     [3];
  logic       header     [3];
  logic       opened     [3];
  logic [1:0] held       [3];
  logic [7:0] held_data  [3][2];
  logic       held_zero  [3][2];
  logic       held_first [3][2];

  // flush buffer for the bytes still held when a NAL unit ends
  logic [1:0] flush_count;
  logic       flush_end;
  logic [1:0] flush_bank;
  logic [7:0] flush_data  [2];
  logic       flush_first [2];

  logic       accept;
  logic [1:0] bank;
  logic [7:0] byte_in;

  // selected bank after this byte
  logic [1:0] zeros_new;
  logic       in_nal_new;
  logic       header_new;
  logic       opened_new;
  logic [1:0] held_new;
  logic [7:0] data_new  [2];
  logic       zero_new  [2];
  logic       first_new [2];

  logic       candidate;
  logic       escape;
  logic       start;
  logic       end_code;
  logic       flush;
  logic       emit;
  logic [7:0] emit_data;
  logic       emit_first;
  logic [1:0] confirmed;

  // drain confirmed held bytes into free output slots
  logic       drain;
  logic [1:0] drain_bank;
  logic [2:0] drainable;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      drainable[i] = (held[i] != 2'd0) & !held_zero[i][0] & !(accept & (bank == 2'(i)));
    end
    drain_bank = drainable[0] ? 2'd0 : (drainable[1] ? 2'd1 : 2'd2);
    drain      = (drainable != 3'd0) & !(accept & emit) & (flush_count == 2'd0) & !flush_end;
  end

  assign accept  = pkt_valid & pkt_es & (pkt_class == CLASS_MAIN | pkt_class == CLASS_A | pkt_class == CLASS_B);
  assign bank    = pkt_class[1:0] - 2'd1;
  assign byte_in = pkt_data;

  // start codes, escapes and candidate bytes
  always_comb begin
    zeros_new    = zeros[bank];
    in_nal_new   = in_nal[bank];
    header_new   = header[bank];
    opened_new   = opened[bank];
    held_new     = held[bank];
    data_new[0]  = held_data[bank][0];
    data_new[1]  = held_data[bank][1];
    zero_new[0]  = held_zero[bank][0];
    zero_new[1]  = held_zero[bank][1];
    first_new[0] = held_first[bank][0];
    first_new[1] = held_first[bank][1];
    candidate    = 1'b0;
    escape       = 1'b0;
    start        = 1'b0;
    end_code     = 1'b0;
    emit         = 1'b0;
    emit_data    = held_data[bank][0];
    emit_first   = held_first[bank][0];

    if (pkt_pes_start) begin
      end_code   = in_nal[bank];
      in_nal_new = 1'b0;
      zeros_new  = (byte_in == 8'h00) ? 2'd1 : 2'd0;
    end else if (in_nal[bank]) begin
      if (byte_in == 8'h00 && zeros[bank] == 2'd2) begin
        end_code   = 1'b1;
        in_nal_new = 1'b0;
      end else if (byte_in == 8'h00) begin
        candidate = 1'b1;
        zeros_new = zeros[bank] + 2'd1;
      end else if (byte_in == 8'h01 && zeros[bank] == 2'd2) begin
        end_code  = 1'b1;
        start     = 1'b1;
        zeros_new = 2'd0;
      end else if (byte_in == 8'h03 && zeros[bank] == 2'd2) begin
        escape    = 1'b1;
        zeros_new = 2'd0;
      end else begin
        candidate = 1'b1;
        zeros_new = 2'd0;
      end
    end else begin
      if (byte_in == 8'h00) begin
        zeros_new = (zeros[bank] == 2'd2) ? 2'd2 : zeros[bank] + 2'd1;
      end else if (byte_in == 8'h01 && zeros[bank] == 2'd2) begin
        start     = 1'b1;
        zeros_new = 2'd0;
      end else begin
        zeros_new = 2'd0;
      end
    end

    // push the candidate into the two-byte hold line
    if (candidate) begin
      if (held[bank] == 2'd2) begin
        emit         = 1'b1;
        data_new[0]  = held_data[bank][1];
        zero_new[0]  = held_zero[bank][1];
        first_new[0] = held_first[bank][1];
        data_new[1]  = byte_in;
        zero_new[1]  = (byte_in == 8'h00);
        first_new[1] = header[bank];
      end else if (held[bank] == 2'd1) begin
        data_new[1]  = byte_in;
        zero_new[1]  = (byte_in == 8'h00);
        first_new[1] = header[bank];
        held_new     = 2'd2;
      end else begin
        data_new[0]  = byte_in;
        zero_new[0]  = (byte_in == 8'h00);
        first_new[0] = header[bank];
        held_new     = 2'd1;
      end
      header_new = 1'b0;
      if (byte_in != 8'h00) begin
        zero_new[0] = 1'b0;
        zero_new[1] = 1'b0;
      end
    end

    // Zeros before an escape byte are data, never trailing zeros.
    if (escape) begin
      zero_new[0] = 1'b0;
      zero_new[1] = 1'b0;
    end

    if (emit && emit_first) begin
      opened_new = 1'b1;
    end

    // end of the NAL unit: held zeros are trailing and dropped
    flush = end_code | (pkt_pes_end & in_nal_new & !start);
    confirmed = 2'd0;
    if (held_new != 2'd0 && !zero_new[0]) begin
      confirmed = (held_new == 2'd2 && !zero_new[1]) ? 2'd2 : 2'd1;
    end
    if (flush) begin
      held_new   = 2'd0;
      opened_new = 1'b0;
    end
    if (pkt_pes_end) begin
      in_nal_new = 1'b0;
      zeros_new  = 2'd0;
    end
    if (start && !pkt_pes_end) begin
      in_nal_new = 1'b1;
      header_new = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        zeros[i]  <= 2'd0;
        in_nal[i] <= 1'b0;
        header[i] <= 1'b0;
        opened[i] <= 1'b0;
        held[i]   <= 2'd0;
      end
    end else if (run) begin
      if (accept) begin
        zeros[bank]  <= zeros_new;
        in_nal[bank] <= in_nal_new;
        header[bank] <= header_new;
        opened[bank] <= opened_new;
        held[bank]   <= held_new;
      end
      if (drain) begin
        held[drain_bank] <= held[drain_bank] - 2'd1;
        if (held_first[drain_bank][0]) begin
          opened[drain_bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run && accept) begin
      for (int k = 0; k < 2; k++) begin
        held_data[bank][k]  <= data_new[k];
        held_zero[bank][k]  <= zero_new[k];
        held_first[bank][k] <= first_new[k];
      end
    end
    if (run && drain) begin
      held_data[drain_bank][0]  <= held_data[drain_bank][1];
      held_zero[drain_bank][0]  <= held_zero[drain_bank][1];
      held_first[drain_bank][0] <= held_first[drain_bank][1];
    end
  end

  // load and drain the flush buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= 2'd0;
      flush_end   <= 1'b0;
      flush_bank  <= 2'd0;
    end else if (run) begin
      if (accept && flush) begin
        flush_count <= confirmed;
        flush_end   <= (confirmed != 2'd0) | opened_new | opened[bank] | (emit & emit_first);
        flush_bank  <= bank;
      end else if (!(accept && emit)) begin
        if (flush_count != 2'd0) begin
          flush_count <= flush_count - 2'd1;
          if (flush_count == 2'd1) begin
            flush_end <= 1'b0;
          end
        end else begin
          flush_end <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (accept && flush) begin
        flush_data[0]  <= data_new[0];
        flush_data[1]  <= data_new[1];
        flush_first[0] <= first_new[0];
        flush_first[1] <= first_new[1];
      end else if (!(accept && emit) && flush_count != 2'd0) begin
        flush_data[0]  <= flush_data[1];
        flush_first[0] <= flush_first[1];
      end
    end
  end

  // output entry, one a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
      out_bank  <= 2'd0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_empty <= 1'b0;
    end else if (run) begin
      if (accept && emit) begin
        out_valid <= 1'b1;
        out_data  <= emit_data;
        out_bank  <= bank;
        out_first <= emit_first;
        out_last  <= 1'b0;
        out_empty <= 1'b0;
      end else if (flush_count != 2'd0) begin
        out_valid <= 1'b1;
        out_data  <= flush_data[0];
        out_bank  <= flush_bank;
        out_first <= flush_first[0];
        out_last  <= (flush_count == 2'd1) & flush_end;
        out_empty <= 1'b0;
      end else if (flush_end) begin
        out_valid <= 1'b1;
        out_data  <= 8'd0;
        out_bank  <= flush_bank;
        out_first <= 1'b0;
        out_last  <= 1'b1;
        out_empty <= 1'b1;
      end else if (drain) begin
        out_valid <= 1'b1;
        out_data  <= held_data[drain_bank][0];
        out_bank  <= drain_bank;
        out_first <= held_first[drain_bank][0];
        out_last  <= 1'b0;
        out_empty <= 1'b0;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  assign busy = out_valid | (flush_count != 2'd0) | flush_end | (drainable != 3'd0);

endmodule
