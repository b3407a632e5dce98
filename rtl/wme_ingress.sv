// Lane ingress skid buffer

module wme_ingress (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] ts_in_data,
  input  logic       ts_in_valid,
  input  logic       ts_in_start,
  output logic       ts_in_ready,

  input  logic       run,
  output logic       in_valid,
  output logic [7:0] in_data,
  output logic       in_start,
  output logic       in_gap,
  output logic       active
);

  logic       head_valid;
  logic [7:0] head_data;
  logic       head_start;
  logic       head_gap;
  logic       tail_valid;
  logic [7:0] tail_data;
  logic       tail_start;
  logic       tail_gap;

  logic push;
  logic pop;
  logic head_load_pin;
  logic head_load_tail;
  logic tail_load;
  logic next_head_valid;
  logic next_tail_valid;

  logic [7:0] position;
  logic [7:0] position_next;
  logic       header_broken;
  logic       push_gap;

  assign push = ts_in_valid & ts_in_ready;
  assign pop  = head_valid & run;

  // steer the pin byte and the tail entry
  assign head_load_tail = pop & tail_valid;
  assign head_load_pin  = push & (!head_valid | (pop & !tail_valid));
  assign tail_load      = push & head_valid & !pop;

  assign next_head_valid = head_load_pin | head_load_tail | (head_valid & !pop);
  assign next_tail_valid = tail_load | (tail_valid & !pop);

  // count the bytes of each packet, stopping at byte 187
  assign position_next = ts_in_start ? 8'd0 : position + {7'd0, position != 8'd187};

  // Valid must stay high from byte 0 until byte 2 is taken. A byte taken after a cycle without
  // valid inside the header carries the mark, so the parser passes that packet on as OTHER.
  assign push_gap = !ts_in_start & header_broken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_data   <= 8'd0;
      head_start  <= 1'b0;
      head_gap    <= 1'b0;
      tail_valid  <= 1'b0;
      tail_data   <= 8'd0;
      tail_start  <= 1'b0;
      tail_gap    <= 1'b0;
      header_broken <= 1'b0;
      position    <= 8'd187;
      ts_in_ready <= 1'b0;
    end else begin
      head_valid <= next_head_valid;
      tail_valid <= next_tail_valid;

      if (head_load_tail) begin
        head_data  <= tail_data;
        head_start <= tail_start;
        head_gap   <= tail_gap;
      end else if (head_load_pin) begin
        head_data  <= ts_in_data;
        head_start <= ts_in_start;
        head_gap   <= push_gap;
      end

      if (tail_load) begin
        tail_data  <= ts_in_data;
        tail_start <= ts_in_start;
        tail_gap   <= push_gap;
      end

      // note a cycle without valid between byte 0 and byte 2
      if (push & ts_in_start) begin
        header_broken <= 1'b0;
      end else if (!ts_in_valid & (position[7:1] == 7'd0)) begin
        header_broken <= 1'b1;
      end

      if (push) begin
        position <= position_next;
      end

      // ready again while fewer than two entries are held
      ts_in_ready <= !next_tail_valid;
    end
  end

  assign in_valid = head_valid;
  assign in_data  = head_data;
  assign in_start = head_start;
  assign in_gap   = head_gap;
  assign active   = head_valid;

endmodule
