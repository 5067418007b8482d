// Four-state reset check of rsmp_top: no control output is unknown once the resets have ended.
`timescale 1ns/1ps

module rsmp_xcheck_tb #(
  parameter int SCAN_CHAINS = 55
);

  localparam realtime CLK_HALF = 4.3475;
  localparam realtime RING_HALF = 25.0;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [63:0]            pix_data = '0;
  logic                   pix_valid = 1'b0;
  logic                   pix_ready;
  logic [31:0]            tile_data;
  logic                   tile_valid;
  logic                   tile_ready = 1'b1;
  logic                   frame_start = 1'b0;
  logic                   frame_done;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   ring_in = 1'b0;
  logic                   ring_out;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rsmp_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .tile_data   (tile_data),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .frame_start (frame_start),
    .frame_done  (frame_done),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // CHECKS
  // Outputs are sampled at the falling edge, half a cycle after the registers change.
  int unsigned errors = 0;
  int unsigned core_checks = 0;
  int unsigned ring_checks = 0;
  int unsigned tile_beats = 0;
  int unsigned done_pulses = 0;
  bit          core_live = 1'b0;
  bit          ring_live = 1'b0;

  task automatic report_unknown(input string name, input logic [63:0] value);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK ERROR at %0.3f ns: %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_live) begin
      core_checks++;
      if ($isunknown(pix_ready)) report_unknown("pix_ready", 64'(pix_ready));
      if ($isunknown(tile_valid)) report_unknown("tile_valid", 64'(tile_valid));
      if ($isunknown(frame_done)) report_unknown("frame_done", 64'(frame_done));
      if ($isunknown(scan_out)) report_unknown("scan_out", 64'(scan_out));
      if (tile_valid === 1'b1 && $isunknown(tile_data)) report_unknown("tile_data", 64'(tile_data));
      if (tile_valid === 1'b1 && tile_ready === 1'b1) tile_beats++;
      if (frame_done === 1'b1) done_pulses++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_live) begin
      ring_checks++;
      if ($isunknown(ring_out)) report_unknown("ring_out", 64'(ring_out));
    end
  end

  // One frame of a one-frame co-add with every window height 0: every pixel is skipped, so the
  // accumulators take zero sums and the whole tile leaves as the no-data code.
  logic [63:0] header [7];

  initial begin
    header[0] = {16'h8000, 24'h0, 24'h0};
    header[1] = {14'h0, 1'b1, 1'b1, 24'h0, 24'h0};
    header[2] = 64'h0;
    for (int lane = 0; lane < 4; lane++) begin
      header[3 + lane] = 64'h0;
    end
  end

  // SEQUENCE
  int unsigned cycles;
  int unsigned tile_wait;
  bit          send_frame;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    if (!$value$plusargs("tile_wait=%d", tile_wait)) tile_wait = 6000;
    send_frame = !$test$plusargs("no_frame");

    // Both resets with both clocks running, well beyond their minimum lengths. The asynchronous
    // reset must already hold the outputs known, so checking starts two edges into it.
    repeat (2) @(posedge clk);
    core_live = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_live = 1'b1;
    repeat (8) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // each reset ends at the second rising edge of its clock after release
    repeat (2) @(posedge clk);
    core_checks = 0;
    repeat (cycles) @(negedge clk);

    if (send_frame) begin
      frame_start = 1'b1;
      @(negedge clk);
      frame_start = 1'b0;
      // pix_ready comes from a register, so at the falling edge it tells whether the next rising
      // edge transfers the beat
      for (int beat = 0; beat < 7; ) begin
        pix_data = header[beat];
        pix_valid = 1'b1;
        if (pix_ready === 1'b1) begin
          beat++;
        end
        @(negedge clk);
      end
      pix_valid = 1'b0;
      pix_data = '0;
      while (tile_beats < 2048 && tile_wait > 0) begin
        @(negedge clk);
        tile_wait--;
      end
      repeat (20) @(negedge clk);
    end

    $display("XCHECK core checks after reset %0d, ring checks %0d, frame_done pulses %0d, tile beats %0d",
             core_checks, ring_checks, done_pulses, tile_beats);
    if (core_checks < cycles || ring_checks == 0) begin
      $display("XCHECK FAIL: too few checked cycles");
    end else if (send_frame && tile_beats != 2048) begin
      $display("XCHECK FAIL: the frame gave %0d tile beats, not 2048", tile_beats);
    end else if (errors > 0) begin
      $display("XCHECK FAIL: %0d unknown output values", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
