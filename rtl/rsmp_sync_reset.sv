// Synchronous reset: the reset's assertion and release both take effect at clk edges, two edges late.
// The two flops have no reset pin of their own, and clear_n clears them at the next edges. In test mode
// the output follows rst_n directly, as scan needs.
module rsmp_sync_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n & clear_n;
    second_stage <= first_stage;
  end

  assign rst_n_out = test_mode ? rst_n : second_stage;

endmodule
