// Reset synchronizer

module wme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan shift the pin drives the reset directly, so shifting the chain never resets the design.
  assign rst_out_n = test_en ? rst_n : stage2;

endmodule
