// Packet stream delay

module wme_packet_delay #(
  parameter int DEPTH = 141
)
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,

  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic       in_start,
  input  logic [1:0] in_kind,

  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_start,
  output logic [1:0] out_kind,

  output logic       busy
);

  // Packed, so that synthesis keeps one named flop per bit. As unpacked
  // arrays they became memories, whose mapped flops lost their stage names.
  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0]      start;
  logic [DEPTH-1:0][7:0] data;
  logic [DEPTH-1:0][1:0] kind;

  // shift one stage a cycle while the lane runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (run) begin
      valid <= {valid[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      start <= {start[DEPTH-2:0], in_start};
      data  <= {data[DEPTH-2:0], in_data};
      kind  <= {kind[DEPTH-2:0], in_kind};
    end
  end

  assign out_valid = valid[DEPTH-1];
  assign out_data  = data[DEPTH-1];
  assign out_start = start[DEPTH-1];
  assign out_kind  = kind[DEPTH-1];

  assign busy = |valid;

endmodule
