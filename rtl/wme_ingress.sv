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
  output logic       active
);

  logic       head_valid;
  logic [7:0] head_data;
  logic       head_start;
  logic       tail_valid;
  logic [7:0] tail_data;
  logic       tail_start;

  logic push;
  logic pop;
  logic head_load_pin;
  logic head_load_tail;
  logic tail_load;
  logic next_head_valid;
  logic next_tail_valid;

  assign push = ts_in_valid & ts_in_ready;
  assign pop  = head_valid & run;

  // steer the pin byte and the tail entry
  assign head_load_tail = pop & tail_valid;
  assign head_load_pin  = push & (!head_valid | (pop & !tail_valid));
  assign tail_load      = push & head_valid & !pop;

  assign next_head_valid = head_load_pin | head_load_tail | (head_valid & !pop);
  assign next_tail_valid = tail_load | (tail_valid & !pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_data   <= 8'd0;
      head_start  <= 1'b0;
      tail_valid  <= 1'b0;
      tail_data   <= 8'd0;
      tail_start  <= 1'b0;
      ts_in_ready <= 1'b0;
    end else begin
      head_valid <= next_head_valid;
      tail_valid <= next_tail_valid;

      if (head_load_tail) begin
        head_data  <= tail_data;
        head_start <= tail_start;
      end else if (head_load_pin) begin
        head_data  <= ts_in_data;
        head_start <= ts_in_start;
      end

      if (tail_load) begin
        tail_data  <= ts_in_data;
        tail_start <= ts_in_start;
      end

      // ready again while fewer than two entries are held
      ts_in_ready <= !next_tail_valid;
    end
  end

  assign in_valid = head_valid;
  assign in_data  = head_data;
  assign in_start = head_start;
  assign active   = head_valid;

endmodule
