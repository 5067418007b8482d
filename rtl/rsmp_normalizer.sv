// Flushed flux divided by weight in eight interleaved divider units, with the tile port skid buffer.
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

  localparam int UNITS = 8;
  localparam int ROUNDS = 13;               // two quotient bits a round, the load included
  localparam int QUOTIENT_BITS = 2 * ROUNDS;
  localparam int LOAD_AGE = 1;              // word taken LOAD_AGE + 1 gated cycles before its unit load
  localparam int DONE_AGE = LOAD_AGE + ROUNDS;
  localparam int WINDOW = ROUNDS - 1;       // earlier words that could still hold the next unit
  localparam logic [31:0] NO_DATA = 32'h8000_0000;

  // FLUSH JOB QUEUE
  logic [1:0][23:0] queue_min_weight;
  logic [1:0][3:0]  queue_out_frac;
  logic [1:0]       queue_count;
  logic             queue_head;
  logic [10:0]      word_count;            // lane in bits 1:0, pixel above
  logic             skid_valid;
  logic             advance;
  logic             room;
  logic             take;
  logic [1:0]       lane;

  assign flush_ready = (queue_count != 2'd2);
  assign lane = word_count[1:0];
  assign advance = !skid_valid;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      acc_ready[n] = advance && room && (queue_count != 2'd0) && (lane == 2'(n));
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
  // Every register below runs on the gated clock, so a stall holds all of it without enables.
  logic               pipeline_clk;
  logic               pipeline_busy;
  logic [DONE_AGE:0]  taken;               // taken[k]: a word was taken k + 1 gated cycles ago
  logic               result_valid;

  assign pipeline_busy = take || (taken != '0) || result_valid;

  rsmp_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance && pipeline_busy),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= {taken[DONE_AGE-1:0], take};
    end
  end

  // ADMISSION
  // A unit is busy for ROUNDS gated cycles, so a word is taken only while fewer
  // than UNITS words were taken in the last WINDOW gated cycles.
  logic [4:0] recent;

  always_comb begin
    recent = '0;
    for (int k = 0; k < WINDOW; k++) begin
      recent = recent + 5'(taken[k]);
    end
  end

  assign room = (recent < 5'(UNITS));

  // INTAKE
  logic [39:0] intake_flux;
  logic [23:0] intake_weight;
  logic [23:0] intake_min_weight;
  logic [3:0]  intake_out_frac;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_flux <= '0;
      intake_weight <= '0;
      intake_min_weight <= '0;
      intake_out_frac <= '0;
    end else begin
      intake_flux <= acc_flux[lane];
      intake_weight <= acc_weight[lane];
      intake_min_weight <= queue_min_weight[queue_head];
      intake_out_frac <= queue_out_frac[queue_head];
    end
  end

  // MAGNITUDE, FRACTION SHIFT, NO-DATA AND LIMIT TESTS
  // A valid weight lies in 1 to 2^23 - 1, so the divisor and remainder take 23 bits.
  // The quotient reaches 2^25 exactly when the dividend bits above 25 reach the
  // weight, and a zero divisor then makes every quotient bit one.
  logic [39:0] magnitude;
  logic [3:0]  shift;
  logic [47:0] dividend;
  logic        weight_low;
  logic        limit;
  logic [22:0] prepare_remainder;
  logic [22:0] prepare_divisor;
  logic [QUOTIENT_BITS-1:0] prepare_bits;
  logic        prepare_negative;
  logic        prepare_no_data;

  assign magnitude = intake_flux[39] ? (40'd0 - intake_flux) : intake_flux;
  assign shift = (intake_out_frac > 4'd8) ? 4'd8 : intake_out_frac;
  assign dividend = {8'd0, magnitude} << shift;

  // the weight sum is signed and the minimum is an unsigned register field
  assign weight_low = $signed({intake_weight[23], intake_weight}) < $signed({1'b0, intake_min_weight});
  assign limit = ({1'b0, dividend[47:25]} >= intake_weight);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_remainder <= '0;
      prepare_divisor <= '0;
      prepare_bits <= '0;
      prepare_negative <= 1'b0;
      prepare_no_data <= 1'b0;
    end else begin
      prepare_remainder <= {1'b0, dividend[47:QUOTIENT_BITS]};
      prepare_divisor <= limit ? 23'd0 : intake_weight[22:0];
      prepare_bits <= dividend[QUOTIENT_BITS-1:0];
      prepare_negative <= intake_flux[39];
      prepare_no_data <= weight_low || (intake_weight == '0);
    end
  end

  // DIVIDER UNITS
  // Words go to the units in turn. A unit takes a word from the prepare registers
  // and retires two quotient bits in every gated cycle from then on; its result is
  // read exactly ROUNDS cycles after the load, before further rounds shift it out.
  logic [2:0]                            load_unit;
  logic [2:0]                            read_unit;
  logic [UNITS-1:0][QUOTIENT_BITS-1:0]   unit_bits;
  logic [UNITS-1:0]                      unit_negative;
  logic [UNITS-1:0]                      unit_no_data;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_unit <= '0;
      read_unit <= '0;
    end else begin
      if (taken[LOAD_AGE]) begin
        load_unit <= load_unit + 3'd1;
      end
      if (taken[DONE_AGE]) begin
        read_unit <= read_unit + 3'd1;
      end
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    rsmp_divider_stage #(
      .QUOTIENT_BITS (QUOTIENT_BITS)
    ) u_unit (
      .clk            (pipeline_clk),
      .rst_n          (rst_n),
      .load           (taken[LOAD_AGE] && (load_unit == 3'(u))),
      .load_remainder (prepare_remainder),
      .load_divisor   (prepare_divisor),
      .load_bits      (prepare_bits),
      .load_negative  (prepare_negative),
      .load_no_data   (prepare_no_data),
      .bits           (unit_bits[u]),
      .negative       (unit_negative[u]),
      .no_data        (unit_no_data[u])
    );
  end

  // SIGNED RESULT
  // Quotient bit 25 is zero below the limit and one at it, so bits 24:0 give the limited value.
  logic [24:0] quotient;
  logic [31:0] result_data;

  assign quotient = unit_bits[read_unit][24:0];

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data <= '0;
    end else begin
      result_valid <= taken[DONE_AGE];
      if (unit_no_data[read_unit]) begin
        result_data <= NO_DATA;
      end else if (unit_negative[read_unit]) begin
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
