// Plain register stages for a forward-only path along the band.
module rsmp_band_pipe #(
  parameter int WIDTH = 8,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES:0][WIDTH-1:0] stage;

  assign stage[0] = data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage[STAGES:1] <= '0;
    end else begin
      stage[STAGES:1] <= stage[STAGES-1:0];
    end
  end

  assign data_out = stage[STAGES];

endmodule
