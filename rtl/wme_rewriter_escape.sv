// Rewriter emulation prevention

module wme_rewriter_escape (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic       start,
  input  logic       count_mode,

  // new RBSP bytes from the packer
  input  logic       in_push,
  input  logic [7:0] in_data,
  input  logic       in_nal,
  input  logic       in_tag,
  input  logic       in_end,
  output logic       in_ready,
  output logic       in_empty,

  // output queue head
  output logic [7:0] out_data,
  output logic       out_valid,
  input  logic       out_pop,

  output logic [9:0] new_ep,
  output logic       data_found
);

  logic [1:0] prefix;
  logic [1:0] zeros;
  logic       counting;
  logic       done;

  logic [7:0] byte_data;
  logic       byte_nal;
  logic       byte_tag;
  logic       byte_valid;
  logic       byte_pop;

  logic       queue_ready;
  logic       queue_push;
  logic [7:0] queue_data;
  logic       sink_ready;
  logic       escape;
  logic       in_prefix;
  logic       closing;

  wme_rewriter_queue #(
    .WIDTH(10)
  ) u_rbsp_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (run),
    .flush     (start),
    .push      (in_push),
    .push_data ({in_data, in_nal, in_tag}),
    .ready     (in_ready),
    .pop       (byte_pop),
    .head_data ({byte_data, byte_nal, byte_tag}),
    .head_valid(byte_valid)
  );

  // The length pass runs without the output queue, so nothing can hold it up.
  assign sink_ready = counting | queue_ready;
  assign in_prefix  = prefix != 2'd3;
  assign escape     = !byte_nal & (zeros == 2'd2) & (byte_data[7:2] == 6'd0);
  assign byte_pop   = run & !in_prefix & !done & byte_valid & sink_ready & !escape;

  // An RBSP that ends in 00 gets a final 03, so the NAL unit never ends in a zero
  // byte. The length pass counts it only when it has read the new RBSP to its end.
  assign closing    = in_end & !byte_valid & !done & (zeros != 2'd0);

  // choose the next output byte
  always_comb begin
    queue_push = 1'b0;
    queue_data = byte_data;
    if (in_prefix) begin
      queue_push = sink_ready;
      queue_data = (prefix == 2'd2) ? 8'h01 : 8'h00;
    end else if (byte_valid && sink_ready && !done) begin
      queue_push = 1'b1;
      queue_data = escape ? 8'h03 : byte_data;
    end else if (closing) begin
      queue_push = sink_ready;
      queue_data = 8'h03;
    end
  end

  wme_rewriter_queue #(
    .WIDTH(8)
  ) u_output_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (run),
    .flush     (start),
    .push      (queue_push & !counting),
    .push_data (queue_data),
    .ready     (queue_ready),
    .pop       (out_pop),
    .head_data (out_data),
    .head_valid(out_valid)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix   <= 2'd3;
      zeros    <= 2'd0;
      counting <= 1'b0;
      done     <= 1'b0;
      new_ep   <= 10'd0;
    end else if (run) begin
      if (start) begin
        prefix   <= count_mode ? 2'd3 : 2'd0;
        zeros    <= 2'd0;
        counting <= count_mode;
        done     <= 1'b0;
        new_ep   <= 10'd0;
      end else if (queue_push) begin
        if (in_prefix) begin
          prefix <= prefix + 2'd1;
        end else if (escape || closing) begin
          new_ep <= new_ep + 10'd1;
          zeros  <= 2'd0;
        end else if (byte_nal || byte_data != 8'h00) begin
          zeros <= 2'd0;
        end else begin
          zeros <= zeros + 2'd1;
        end

        // stop counting after the first slice-data byte that is not zero
        if (!in_prefix && !closing && !escape && byte_tag && counting) begin
          done <= 1'b1;
        end
      end
    end
  end

  assign in_empty   = !byte_valid;
  assign data_found = done;

endmodule
