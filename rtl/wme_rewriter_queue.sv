// Rewriter byte queue

module wme_rewriter_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             flush,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,

  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             head_valid
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] tail_data;
  logic             take;

  assign take       = pop & head_valid;
  assign head_valid = count != 2'd0;
  assign count_next = count + {1'b0, push} - {1'b0, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready <= 1'b1;
    end else if (run) begin
      if (flush) begin
        count <= 2'd0;
        ready <= 1'b1;
      end else begin
        count <= count_next;
        ready <= count_next < 2'd2;
      end
    end
  end

  // shift the tail forward on a pop
  always_ff @(posedge clk) begin
    if (run) begin
      if (take) begin
        if (count == 2'd2) begin
          head_data <= tail_data;
        end else if (push) begin
          head_data <= push_data;
        end
      end else if (push) begin
        if (count == 2'd0) begin
          head_data <= push_data;
        end else begin
          tail_data <= push_data;
        end
      end
    end
  end

endmodule
