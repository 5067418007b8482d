// One stage of the restoring divider, retiring STEPS quotient bits (1 or 2).
module rsmp_divider_stage #(
  parameter int STEPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] in_remainder,
  input  logic [23:0] in_divisor,
  input  logic [24:0] in_bits,       // dividend bits still to enter, quotient bits shifted in below
  input  logic [2:0]  in_flags,
  output logic        out_valid,
  output logic [23:0] out_remainder,
  output logic [23:0] out_divisor,
  output logic [24:0] out_bits,
  output logic [2:0]  out_flags
);

  logic [23:0] remainder_next;
  logic [24:0] bits_next;

  // TRIAL SUBTRACTIONS
  // The remainder stays below the divisor. For two bits the multiples 1, 2 and 3 of the divisor are
  // subtracted side by side, so the stage holds one carry chain instead of two in series.
  if (STEPS == 2) begin : g_radix4
    logic [26:0] trial;
    logic [26:0] minus_one;
    logic [26:0] minus_two;
    logic [26:0] minus_three;

    assign trial = {1'b0, in_remainder, in_bits[24:23]};
    assign minus_one = trial - {3'd0, in_divisor};
    assign minus_two = trial - {2'd0, in_divisor, 1'b0};
    assign minus_three = trial - {3'd0, in_divisor} - {2'd0, in_divisor, 1'b0};

    always_comb begin
      if (!minus_three[26]) begin
        remainder_next = minus_three[23:0];
        bits_next = {in_bits[22:0], 2'd3};
      end else if (!minus_two[26]) begin
        remainder_next = minus_two[23:0];
        bits_next = {in_bits[22:0], 2'd2};
      end else if (!minus_one[26]) begin
        remainder_next = minus_one[23:0];
        bits_next = {in_bits[22:0], 2'd1};
      end else begin
        remainder_next = trial[23:0];
        bits_next = {in_bits[22:0], 2'd0};
      end
    end
  end else begin : g_radix2
    logic [25:0] trial;
    logic [25:0] minus_one;

    assign trial = {1'b0, in_remainder, in_bits[24]};
    assign minus_one = trial - {2'd0, in_divisor};

    always_comb begin
      if (!minus_one[25]) begin
        remainder_next = minus_one[23:0];
        bits_next = {in_bits[23:0], 1'b1};
      end else begin
        remainder_next = trial[23:0];
        bits_next = {in_bits[23:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_remainder <= '0;
      out_divisor <= '0;
      out_bits <= '0;
      out_flags <= '0;
    end else begin
      out_valid <= in_valid;
      out_remainder <= remainder_next;
      out_divisor <= in_divisor;
      out_bits <= bits_next;
      out_flags <= in_flags;
    end
  end

endmodule
