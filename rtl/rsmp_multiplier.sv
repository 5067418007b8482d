// Pipelined signed 36 x 17 multiplier with a latency of three cycles.
module rsmp_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [35:0] multiplicand,
  input  logic [16:0] multiplier,
  output logic [52:0] product
);

  logic [35:0] operand_a;
  logic [16:0] operand_b;
  logic [29:0] partial_low;
  logic [29:0] partial_middle;
  logic [28:0] partial_high;
  logic [29:0] low_next;
  logic [29:0] middle_next;
  logic [28:0] high_next;
  logic [52:0] product_next;

  // OPERAND REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= multiplicand;
      operand_b <= multiplier;
    end
  end

  // PARTIAL PRODUCTS
  // The multiplicand is cut into three 12-bit slices, so each product is about as deep as a 16 x 14 multiply.
  assign low_next = 30'($signed({1'b0, operand_a[11:0]}) * $signed(operand_b));
  assign middle_next = 30'($signed({1'b0, operand_a[23:12]}) * $signed(operand_b));
  assign high_next = 29'($signed(operand_a[35:24]) * $signed(operand_b));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_middle <= '0;
      partial_high <= '0;
    end else begin
      partial_low <= low_next;
      partial_middle <= middle_next;
      partial_high <= high_next;
    end
  end

  // FINAL SUM
  assign product_next = (53'($signed(partial_high)) <<< 24)
                      + (53'($signed(partial_middle)) <<< 12)
                      + 53'($signed(partial_low));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= product_next;
    end
  end

endmodule
