// Pipelined signed 40 x 17 multiplier with a latency of three cycles.
module rsmp_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] multiplicand,
  input  logic [16:0] multiplier,
  output logic [56:0] product
);

  logic [39:0] operand_a;
  logic [16:0] operand_b;
  logic [30:0] partial_low;
  logic [30:0] partial_middle;
  logic [30:0] partial_high;
  logic [30:0] low_next;
  logic [30:0] middle_next;
  logic [30:0] high_next;
  logic [56:0] product_next;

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
  // The multiplicand is cut into 13, 13 and 14 bits so that each product is about as deep as a 16 x 14 multiply.
  assign low_next = 31'($signed({1'b0, operand_a[12:0]}) * $signed(operand_b));
  assign middle_next = 31'($signed({1'b0, operand_a[25:13]}) * $signed(operand_b));
  assign high_next = 31'($signed(operand_a[39:26]) * $signed(operand_b));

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
  assign product_next = (57'($signed(partial_high)) <<< 26)
                      + (57'($signed(partial_middle)) <<< 13)
                      + 57'($signed(partial_low));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= product_next;
    end
  end

endmodule
