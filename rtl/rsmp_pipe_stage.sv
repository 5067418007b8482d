// Valid/ready register slice with a registered ready and a skid entry.
module rsmp_pipe_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             give;

  assign take = in_valid & ~spare_valid;
  assign give = head_valid & out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else if (give || !head_valid) begin
      if (spare_valid) begin
        head_valid <= 1'b1;
        head_data <= spare_data;
        spare_valid <= 1'b0;
      end else begin
        head_valid <= take;
        if (take) begin
          head_data <= in_data;
        end
      end
    end else if (take) begin
      spare_valid <= 1'b1;
      spare_data <= in_data;
    end
  end

  assign in_ready = ~spare_valid;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
