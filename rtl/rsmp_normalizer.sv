// Flushed flux divided by weight, one word a cycle, with the tile port skid buffer.
module rsmp_normalizer
  import rsmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush_valid,
  output logic                  flush_ready,
  input  logic [23:0]           flush_min_weight,
  input  logic [3:0]            flush_out_frac,
  input  logic [3:0]            acc_valid,
  output logic [3:0]            acc_ready,
  input  logic [3:0][39:0]      acc_flux,
  input  logic [3:0][23:0]      acc_weight,
  output logic [31:0]           tile_data,
  output logic                  tile_valid,
  input  logic                  tile_ready
);

  localparam int DIVIDER_STAGES = 13;     // 12 stages of two quotient bits, one of one
  localparam logic [31:0] NO_DATA = 32'h8000_0000;
  localparam logic [24:0] QUOTIENT_LIMIT = 25'h1FF_FFFF;

  // FLUSH JOB QUEUE
  logic [1:0][23:0] queue_min_weight;
  logic [1:0][3:0]  queue_out_frac;
  logic [1:0]       queue_count;
  logic             queue_head;
  logic [10:0]      word_count;            // lane in bits 1:0, pixel above
  logic             skid_valid;
  logic             advance;
  logic             take;
  logic [1:0]       lane;

  assign flush_ready = (queue_count != 2'd2);
  assign lane = word_count[1:0];
  assign advance = !skid_valid;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      acc_ready[n] = advance && (queue_count != 2'd0) && (lane == 2'(n));
    end
  end

  assign take = acc_valid[lane] && acc_ready[lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_min_weight <= '0;
      queue_out_frac <= '0;
      queue_count <= '0;
      queue_head <= 1'b0;
      word_count <= '0;
    end else begin
      if (flush_valid && flush_ready) begin
        queue_min_weight[queue_head ^ queue_count[0]] <= flush_min_weight;
        queue_out_frac[queue_head ^ queue_count[0]] <= flush_out_frac;
      end
      if (take) begin
        word_count <= word_count + 11'd1;
      end
      if (take && (word_count == 11'd2047)) begin
        queue_head <= !queue_head;
        queue_count <= queue_count - 2'd1 + 2'(flush_valid && flush_ready);
      end else if (flush_valid && flush_ready) begin
        queue_count <= queue_count + 2'd1;
      end
    end
  end

  // PIPELINE CLOCK GATE
  // Every pipeline register below runs on the gated clock, so a stall holds the whole pipeline without enables.
  logic                            pipeline_clk;
  logic                            pipeline_busy;
  logic                            intake_valid;
  logic                            sign_valid;
  logic                            scale_valid;
  logic [DIVIDER_STAGES:0]         divider_valid;
  logic                            result_valid;

  assign pipeline_busy = take || intake_valid || sign_valid || scale_valid || (divider_valid != '0) || result_valid;

  rsmp_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance && pipeline_busy),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // INTAKE
  logic [39:0] intake_flux;
  logic [23:0] intake_weight;
  logic [23:0] intake_min_weight;
  logic [3:0]  intake_out_frac;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      intake_flux <= '0;
      intake_weight <= '0;
      intake_min_weight <= '0;
      intake_out_frac <= '0;
    end else begin
      intake_valid <= take;
      intake_flux <= acc_flux[lane];
      intake_weight <= acc_weight[lane];
      intake_min_weight <= queue_min_weight[queue_head];
      intake_out_frac <= queue_out_frac[queue_head];
    end
  end

  // MAGNITUDE AND NO-DATA TEST
  logic [39:0] sign_magnitude;
  logic [23:0] sign_weight;
  logic [3:0]  sign_shift;
  logic        sign_negative;
  logic        sign_no_data;
  logic        weight_low;

  // the weight sum is signed and the minimum is an unsigned register field
  assign weight_low = $signed({intake_weight[23], intake_weight}) < $signed({1'b0, intake_min_weight});

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_valid <= 1'b0;
      sign_magnitude <= '0;
      sign_weight <= '0;
      sign_shift <= '0;
      sign_negative <= 1'b0;
      sign_no_data <= 1'b0;
    end else begin
      sign_valid <= intake_valid;
      sign_magnitude <= intake_flux[39] ? (40'd0 - intake_flux) : intake_flux;
      sign_weight <= intake_weight;
      sign_shift <= (intake_out_frac > 4'd8) ? 4'd8 : intake_out_frac;
      sign_negative <= intake_flux[39];
      sign_no_data <= weight_low || (intake_weight == '0);
    end
  end

  // FRACTION SHIFT AND LIMIT TEST
  // The quotient reaches 2^25 exactly when the dividend bits above 25 reach the divisor.
  logic [47:0] dividend;
  logic [23:0] scale_high;
  logic [24:0] scale_low;
  logic [23:0] scale_weight;
  logic        scale_negative;
  logic        scale_no_data;
  logic        scale_limit;

  assign dividend = {8'd0, sign_magnitude} << sign_shift;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_high <= '0;
      scale_low <= '0;
      scale_weight <= '0;
      scale_negative <= 1'b0;
      scale_no_data <= 1'b0;
      scale_limit <= 1'b0;
    end else begin
      scale_valid <= sign_valid;
      scale_high <= {1'b0, dividend[47:25]};
      scale_low <= dividend[24:0];
      scale_weight <= sign_weight;
      scale_negative <= sign_negative;
      scale_no_data <= sign_no_data;
      scale_limit <= ({1'b0, dividend[47:25]} >= sign_weight);
    end
  end

  // DIVIDER
  // the last stage's remainder and divisor are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DIVIDER_STAGES:0][23:0] divider_remainder;
  logic [DIVIDER_STAGES:0][23:0] divider_divisor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DIVIDER_STAGES:0][24:0] divider_bits;
  logic [DIVIDER_STAGES:0][2:0]  divider_flags;

  assign divider_valid[0] = scale_valid;
  assign divider_remainder[0] = scale_high;
  assign divider_divisor[0] = scale_weight;
  assign divider_bits[0] = scale_low;
  assign divider_flags[0] = {scale_negative, scale_no_data, scale_limit};

  for (genvar s = 0; s < DIVIDER_STAGES; s++) begin : g_divider
    rsmp_divider_stage #(
      .STEPS ((s == DIVIDER_STAGES - 1) ? 1 : 2)
    ) u_stage (
      .clk           (pipeline_clk),
      .rst_n         (rst_n),
      .in_valid      (divider_valid[s]),
      .in_remainder  (divider_remainder[s]),
      .in_divisor    (divider_divisor[s]),
      .in_bits       (divider_bits[s]),
      .in_flags      (divider_flags[s]),
      .out_valid     (divider_valid[s+1]),
      .out_remainder (divider_remainder[s+1]),
      .out_divisor   (divider_divisor[s+1]),
      .out_bits      (divider_bits[s+1]),
      .out_flags     (divider_flags[s+1])
    );
  end

  // SIGNED RESULT
  logic [24:0] quotient;
  logic        quotient_negative;
  logic [31:0] result_data;

  assign quotient = divider_flags[DIVIDER_STAGES][0] ? QUOTIENT_LIMIT : divider_bits[DIVIDER_STAGES];
  assign quotient_negative = divider_flags[DIVIDER_STAGES][2];

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data <= '0;
    end else begin
      result_valid <= divider_valid[DIVIDER_STAGES];
      if (divider_flags[DIVIDER_STAGES][1]) begin
        result_data <= NO_DATA;
      end else if (quotient_negative) begin
        result_data <= 32'd0 - {7'd0, quotient};
      end else begin
        result_data <= {7'd0, quotient};
      end
    end
  end

  // TILE PORT SKID BUFFER
  // tile_ready only steers the load of these registers, and the pipeline sees the registered skid state.
  logic [31:0] skid_data;
  logic        result_leaves;

  assign result_leaves = result_valid && advance && pipeline_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else begin
      if (!tile_valid || tile_ready) begin
        if (skid_valid) begin
          tile_valid <= 1'b1;
          tile_data <= skid_data;
          skid_valid <= 1'b0;
        end else begin
          tile_valid <= result_leaves;
          tile_data <= result_data;
        end
      end else if (result_leaves) begin
        skid_valid <= 1'b1;
        skid_data <= result_data;
      end
    end
  end

endmodule
