// One divider unit of the normalizer, retiring two quotient bits of a restoring division a cycle.
module rsmp_divider_stage #(
  parameter int QUOTIENT_BITS = 26
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     load,
  input  logic [22:0]              load_remainder,
  input  logic [22:0]              load_divisor,
  input  logic [QUOTIENT_BITS-1:0] load_bits,
  input  logic                     load_negative,
  input  logic                     load_no_data,
  output logic [QUOTIENT_BITS-1:0] bits,           // dividend bits still to enter, quotient bits shifted in below
  output logic                     negative,
  output logic                     no_data
);

  logic [22:0]              remainder;
  logic [22:0]              divisor;
  logic [22:0]              round_remainder;
  logic [22:0]              round_divisor;
  logic [QUOTIENT_BITS-1:0] round_bits;
  logic [22:0]              next_remainder;
  logic [QUOTIENT_BITS-1:0] next_bits;

  assign round_remainder = load ? load_remainder : remainder;
  assign round_divisor = load ? load_divisor : divisor;
  assign round_bits = load ? load_bits : bits;

  // Borrows of trial - subtrahend from a Sklansky prefix tree: borrow[i] enters bit i, borrow[23] leaves.
  function automatic logic [23:0] borrows(input logic [23:0] trial, input logic [23:0] subtrahend);
    logic [23:0] generate_borrow;
    logic [23:0] propagate_borrow;
    generate_borrow = ~trial & subtrahend;
    propagate_borrow = ~(trial ^ subtrahend);
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 24; i++) begin
        if (((i >> level) & 1) == 1) begin
          generate_borrow[i] = generate_borrow[i] | (propagate_borrow[i] & generate_borrow[((i >> level) << level) - 1]);
          propagate_borrow[i] = propagate_borrow[i] & propagate_borrow[((i >> level) << level) - 1];
        end
      end
    end
    return {generate_borrow[23], generate_borrow[21:0], 1'b0};
  endfunction

  // SUBTRACT AND SELECT
  // The remainder stays below the divisor, so a 24-bit trial difference is exact.
  always_comb begin
    logic [23:0] trial;
    logic [22:0] difference;
    logic [23:0] borrow;
    next_remainder = round_remainder;
    next_bits = round_bits;
    for (int k = 0; k < 2; k++) begin
      trial = {next_remainder, next_bits[QUOTIENT_BITS-1]};
      borrow = borrows(trial, {1'b0, round_divisor});
      difference = trial[22:0] ^ round_divisor ^ borrow[22:0];
      if (!borrow[23]) begin
        next_remainder = difference;
        next_bits = {next_bits[QUOTIENT_BITS-2:0], 1'b1};
      end else begin
        next_remainder = trial[22:0];
        next_bits = {next_bits[QUOTIENT_BITS-2:0], 1'b0};
      end
    end
  end

  // Rounds run in every cycle, so the owner reads the result in the cycle it is complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      bits <= '0;
      negative <= 1'b0;
      no_data <= 1'b0;
    end else begin
      remainder <= next_remainder;
      divisor <= round_divisor;
      bits <= next_bits;
      if (load) begin
        negative <= load_negative;
        no_data <= load_no_data;
      end
    end
  end

endmodule
