`timescale 1ns/10ps
// Scan shift flush of every chain of rsmp_top with its lanes, on the final netlists.
module rsmp_scan_flush_tb;
  parameter int CHAINS = 55;
  parameter int MAX_LENGTH = 400;
  parameter int EXTRA = 64;              // bits checked past the longest chain
  localparam int CYCLES = MAX_LENGTH + EXTRA;
  localparam real PERIOD = 40.0;
  localparam real QUIET = 40.0;           // clk low around every scan_en change
  localparam real LAUNCH = 10.0;          // scan_in changes this long after the rising edge
  localparam real STROBE = 30.0;          // scan_out is read this long after the rising edge

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire frame_done;
  wire pix_ready;
  wire ring_out;
  wire tile_valid;
  wire [31:0] tile_data;

  rsmp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_data(64'd0),
    .pix_valid(1'b0),
    .pix_ready(pix_ready),
    .frame_start(1'b0),
    .frame_done(frame_done),
    .tile_data(tile_data),
    .tile_valid(tile_valid),
    .tile_ready(1'b0)
  );

  // QUIET TIME MONITOR
  real clk_changed;
  real scan_en_changed;
  int rule_errors;

  initial begin
    clk_changed = -1000.0;
    scan_en_changed = -1000.0;
    rule_errors = 0;
  end

  always @(clk) begin
    if ($realtime > 0.0 && $realtime - scan_en_changed < QUIET) begin
      $display("FLUSH RULE clk changed %0.1f ns after scan_en", $realtime - scan_en_changed);
      rule_errors = rule_errors + 1;
    end
    clk_changed = $realtime;
  end

  always @(scan_en) begin
    if ($realtime > 0.0 && (clk !== 1'b0 || $realtime - clk_changed < QUIET)) begin
      $display("FLUSH RULE scan_en changed %0.1f ns after clk, clk %b", $realtime - clk_changed, clk);
      rule_errors = rule_errors + 1;
    end
    scan_en_changed = $realtime;
  end

  // GROUP EDGES
  // Delay from a shift edge of clk to each lane's clk pin, taken on the last shift edge.
  real clk_rose;
  real lane_delay [4];

  always @(posedge clk) clk_rose = $realtime;
  always @(posedge dut.u_lane0.clk) lane_delay[0] = $realtime - clk_rose;
  always @(posedge dut.u_lane1.clk) lane_delay[1] = $realtime - clk_rose;
  always @(posedge dut.u_lane2.clk) lane_delay[2] = $realtime - clk_rose;
  always @(posedge dut.u_lane3.clk) lane_delay[3] = $realtime - clk_rose;

  // PATTERN
  // Each chain gets its own 16-bit LFSR sequence, so a wrong length, a swapped chain or a stuck bit
  // shows as a mismatch.
  int length [CHAINS];
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic [15:0] state [CHAINS];

  function automatic logic [15:0] lfsr_next(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  initial begin
    string path;
    int file;
    int chain;
    int value;
    int found;
    int errors;
    int failed;
    int first_error;

    if (!$value$plusargs("lengths=%s", path)) begin
      $display("FLUSH FAIL no +lengths file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FLUSH FAIL cannot read %s", path);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", value) != 1 || value < 1 || value > MAX_LENGTH) begin
        $display("FLUSH FAIL no length for chain %0d in %s", chain, path);
        $finish;
      end
      length[chain] = value;
    end
    $fclose(file);

    for (chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hACE1 ^ (16'(chain) * 16'h9E37);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state[chain] = lfsr_next(state[chain]);
        sent[chain][cycle] = state[chain][0];
      end
    end

    // RESET
    clk = 1'b0;
    ring_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #100;

    // SHIFT
    scan_en = 1'b1;
    #(QUIET);
    for (chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[chain][0];
    end
    #(QUIET);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk = 1'b1;
      #(LAUNCH);
      if (cycle + 1 < CYCLES) begin
        for (chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = sent[chain][cycle + 1];
        end
      end
      #(PERIOD / 2.0 - LAUNCH);
      clk = 1'b0;
      #(STROBE - PERIOD / 2.0);
      for (chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #(PERIOD - STROBE);
    end
    #(QUIET);
    scan_en = 1'b0;
    #(QUIET);

    for (int lane = 0; lane < 4; lane++) begin
      $display("FLUSH edge lane %0d clk pin %0.2f ns after clk", lane, lane_delay[lane]);
    end

    // CHECK
    // After edge c the last flop of a chain of length L holds bit c - L + 1.
    failed = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first_error = -1;
      for (int cycle = length[chain] - 1; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - length[chain] + 1]) begin
          if (first_error < 0) first_error = cycle;
          errors++;
        end
      end
      found = 0;
      for (int delay = 1; delay <= MAX_LENGTH && found == 0; delay++) begin
        int matched;
        matched = 1;
        for (int cycle = delay - 1; cycle < CYCLES && matched == 1; cycle++) begin
          if (seen[chain][cycle] !== sent[chain][cycle - delay + 1]) matched = 0;
        end
        if (matched == 1) found = delay;
      end
      if (errors == 0) begin
        $display("FLUSH chain %0d length %0d ok, %0d bits checked", chain, length[chain], CYCLES - length[chain] + 1);
      end else begin
        failed++;
        $display("FLUSH chain %0d length %0d MISMATCH %0d of %0d bits, first after edge %0d, pattern found at length %0d",
          chain, length[chain], errors, CYCLES - length[chain] + 1, first_error, found);
      end
    end
    if (rule_errors > 0) begin
      $display("FLUSH FAIL %0d quiet-time violations", rule_errors);
    end else if (failed > 0) begin
      $display("FLUSH FAIL %0d of %0d chains mismatch", failed, CHAINS);
    end else begin
      $display("FLUSH PASS %0d chains", CHAINS);
    end
    $finish;
  end
endmodule
