// One step of the shift-clock stagger chain and the group's clock select.
module rsmp_shift_stagger #(
  parameter int STEP_PAIRS = 40,        // inverter pairs in this step, 0 for the top group
  parameter int TAP_PAIRS  = STEP_PAIRS // pairs ahead of the group's select, at most STEP_PAIRS
) (
  input  logic clk,                     // undelayed core clock
  input  logic delay_in,                // previous group's tap
  input  logic shift,                   // test_mode and scan_en
  output logic delay_out,               // this group's tap, to the next step
  output logic group_clk
);

  logic [2*STEP_PAIRS:0] chain;

  assign chain[0] = delay_in;

  // Inverters have the lowest slow-to-fast delay ratio in the kit, which the
  // stagger budget needs at both corners.
  for (genvar step = 0; step < 2 * STEP_PAIRS; step++) begin : g_step
    sg13g2_inv_1 u_delay (
      .A (chain[step]),
      .Y (chain[step+1])
    );
  end

  assign delay_out = chain[2*STEP_PAIRS];

  rsmp_clock_mux u_select (
    .clk_a    (clk),
    .clk_b    (chain[2*TAP_PAIRS]),
    .select_b (shift),
    .clk_out  (group_clk)
  );

endmodule
