// Half-rate valid/ready register slice: one entry, ready from a register.
module rsmp_pipe_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // An entry leaves before the next one is taken, so a slice passes at most one
  // transfer every two cycles, which is above the one per 7 cycles of a lane.
  logic full;
  logic take;
  logic data_clk;

  assign take = in_valid & ~full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else begin
      full <= take | (full & ~out_ready);
    end
  end

  // DATA REGISTER
  rsmp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= in_data;
    end
  end

  assign in_ready = ~full;
  assign out_valid = full;

endmodule
