// Cambrils-WME session mark

module wme_mark #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [31:0]        mark_data,
  input  logic               mark_valid,
  input  logic               mark_first,
  output logic               mark_ready,

  input  logic [LANES-1:0]   lane_mark_req,
  input  logic [7*LANES-1:0] lane_mark_index,
  output logic [LANES-1:0]   lane_mark_ack,
  output logic [LANES-1:0]   lane_mark_bit,

  output logic               mark_loaded,
  output logic [7:0]         loaded_count,
  output logic [7:0]         dropped_count
);

  logic         word_valid;
  logic         word_first;
  logic [31:0]  word_data;
  logic         group_open;
  logic         load;
  logic [1:0]   word_count;
  logic [95:0]  staged;
  logic [127:0] mark;
  logic [127:0] mark_in_use;

  // raise ready one cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_ready <= 1'b0;
    end else begin
      mark_ready <= 1'b1;
    end
  end

  // register the link at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= mark_valid & mark_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_first <= mark_first;
    word_data  <= mark_data;
  end

  assign group_open = word_count != 2'd0;
  assign load       = word_valid & !word_first & (word_count == 2'd3);

  // count words of the open group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count    <= 2'd0;
      dropped_count <= 8'd0;
    end else if (word_valid) begin
      if (word_first) begin
        word_count <= 2'd1;
      end else if (group_open) begin
        word_count <= word_count + 2'd1;
      end

      if (word_first ? group_open : !group_open) begin
        dropped_count <= dropped_count + 8'd1;
      end
    end
  end

  // stage words 0 to 2
  always_ff @(posedge clk) begin
    if (word_valid & word_first) begin
      staged[31:0] <= word_data;
    end
    if (word_valid & !word_first & (word_count == 2'd1)) begin
      staged[63:32] <= word_data;
    end
    if (word_valid & !word_first & (word_count == 2'd2)) begin
      staged[95:64] <= word_data;
    end
  end

  // load the mark with word 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark         <= '0;
      mark_loaded  <= 1'b0;
      loaded_count <= 8'd0;
    end else if (load) begin
      mark         <= mark_in_use;
      mark_loaded  <= 1'b1;
      loaded_count <= loaded_count + 8'd1;
    end
  end

  // Word 3 waits a cycle in the pin register, so lookups in that cycle take the new mark
  // from the bypass to keep it in use from the cycle after the word was accepted.
  assign mark_in_use = load ? {word_data, staged} : mark;

  // answer each lane on its own path
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lookup
    logic       lookup;
    logic [6:0] index;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup              <= 1'b0;
        lane_mark_ack[lane] <= 1'b0;
        lane_mark_bit[lane] <= 1'b0;
      end else begin
        lookup              <= lane_mark_req[lane];
        lane_mark_ack[lane] <= lookup;
        if (lookup) begin
          lane_mark_bit[lane] <= mark_in_use[index];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (lane_mark_req[lane]) begin
        index <= lane_mark_index[7*lane +: 7];
      end
    end
  end

endmodule
