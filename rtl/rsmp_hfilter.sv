// Horizontal filter pass with TAPS multiply-accumulates a cycle and the good-tap weight of each row.
module rsmp_hfilter
  import rsmp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Kernel weights of the pixel
  input  logic                                weight_load,
  input  logic [5:0][KERNEL_WIDTH-1:0]        kernel_x,
  input  logic [5:0][KERNEL_WIDTH-1:0]        kernel_y,

  // Aligned taps
  input  logic                                tap_valid,
  input  logic [2:0]                          tap_row,
  input  logic                                tap_half,
  input  logic                                tap_skip,
  input  logic                                tap_tag,
  input  logic [5:0][15:0]                    tap_sample,
  input  logic [5:0]                          tap_good,

  // Row results
  output logic                                row_valid,
  output logic [2:0]                          row_index,
  output logic                                row_skip,
  output logic                                row_tag,
  output logic signed [19:0]                  row_flux,     // Q_r
  output logic signed [14:0]                  row_weight,   // G_r
  output logic signed [KERNEL_WIDTH-1:0]      row_kernel    // vertical weight of the row
);

  localparam int ROW_CYCLES = (6 + TAPS - 1) / TAPS;
  localparam int PAIRS = (TAPS + 1) / 2;

  // PIXEL WEIGHTS
  logic [5:0][KERNEL_WIDTH-1:0] weight_x;
  logic [5:0][KERNEL_WIDTH-1:0] weight_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_x <= '0;
      weight_y <= '0;
    end else if (weight_load) begin
      weight_x <= kernel_x;
      weight_y <= kernel_y;
    end
  end

  // TAP SELECTION
  logic [TAPS-1:0][15:0]             select_sample;
  logic [TAPS-1:0][KERNEL_WIDTH-1:0] select_weight;
  logic [TAPS-1:0]                   select_good;

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      select_sample[j] = tap_sample[j];
      select_weight[j] = weight_x[j];
      select_good[j] = tap_good[j];
      if (ROW_CYCLES > 1 && tap_half) begin
        if (TAPS + j < 6) begin
          select_sample[j] = tap_sample[(TAPS + j) % 6];
          select_weight[j] = weight_x[(TAPS + j) % 6];
          select_good[j] = tap_good[(TAPS + j) % 6];
        end else begin
          select_sample[j] = '0;
          select_weight[j] = '0;
          select_good[j] = 1'b0;
        end
      end
    end
  end

  // MULTIPLY
  logic                                   product_valid;
  logic [2:0]                             product_row;
  logic                                   product_half;
  logic                                   product_skip;
  logic                                   product_tag;
  logic signed [KERNEL_WIDTH-1:0]         product_kernel;
  logic signed [TAPS-1:0][30:0]           product;
  logic signed [TAPS-1:0][KERNEL_WIDTH-1:0] product_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_row <= '0;
      product_half <= 1'b0;
      product_skip <= 1'b0;
      product_tag <= 1'b0;
      product_kernel <= '0;
      product <= '0;
      product_weight <= '0;
    end else begin
      product_valid <= tap_valid;
      product_row <= tap_row;
      product_half <= tap_half;
      product_skip <= tap_skip;
      product_tag <= tap_tag;
      product_kernel <= weight_y[tap_row];
      if (tap_valid) begin
        for (int j = 0; j < TAPS; j++) begin
          product[j] <= $signed({1'b0, select_sample[j]}) * $signed(select_weight[j]);
          product_weight[j] <= select_good[j] ? select_weight[j] : '0;
        end
      end
    end
  end

  // PAIR SUMS
  logic                             pair_valid;
  logic [2:0]                       pair_row;
  logic                             pair_half;
  logic                             pair_skip;
  logic                             pair_tag;
  logic signed [KERNEL_WIDTH-1:0]   pair_kernel;
  logic signed [PAIRS-1:0][31:0]    pair_flux;
  logic signed [PAIRS-1:0][15:0]    pair_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_row <= '0;
      pair_half <= 1'b0;
      pair_skip <= 1'b0;
      pair_tag <= 1'b0;
      pair_kernel <= '0;
      pair_flux <= '0;
      pair_weight <= '0;
    end else begin
      pair_valid <= product_valid;
      pair_row <= product_row;
      pair_half <= product_half;
      pair_skip <= product_skip;
      pair_tag <= product_tag;
      pair_kernel <= product_kernel;
      if (product_valid) begin
        for (int i = 0; i < PAIRS; i++) begin
          if (2 * i + 1 < TAPS) begin
            pair_flux[i] <= 32'($signed(product[2*i])) + 32'($signed(product[(2*i+1) % TAPS]));
            pair_weight[i] <= 16'($signed(product_weight[2*i])) + 16'($signed(product_weight[(2*i+1) % TAPS]));
          end else begin
            pair_flux[i] <= 32'($signed(product[2*i]));
            pair_weight[i] <= 16'($signed(product_weight[2*i]));
          end
        end
      end
    end
  end

  // ROW SUM
  logic                             sum_valid;
  logic [2:0]                       sum_row;
  logic                             sum_skip;
  logic                             sum_tag;
  logic signed [KERNEL_WIDTH-1:0]   sum_kernel;
  // Only bits 29:10 of a row sum are kept, because the row sum stays within 30 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0]               sum_flux;
  logic signed [15:0]               sum_weight;
  logic                             sum_half;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [31:0]               add_flux;
  logic signed [15:0]               add_weight;

  always_comb begin
    add_flux = '0;
    add_weight = '0;
    for (int i = 0; i < PAIRS; i++) begin
      add_flux = add_flux + $signed(pair_flux[i]);
      add_weight = add_weight + $signed(pair_weight[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_row <= '0;
      sum_half <= 1'b0;
      sum_skip <= 1'b0;
      sum_tag <= 1'b0;
      sum_kernel <= '0;
      sum_flux <= '0;
      sum_weight <= '0;
    end else begin
      sum_valid <= pair_valid;
      sum_row <= pair_row;
      sum_half <= pair_half;
      sum_skip <= pair_skip;
      sum_tag <= pair_tag;
      sum_kernel <= pair_kernel;
      if (pair_valid) begin
        sum_flux <= add_flux;
        sum_weight <= add_weight;
      end
    end
  end

  // ROW RESULT
  generate
    if (ROW_CYCLES == 1) begin : g_single
      assign row_valid = sum_valid;
      assign row_index = sum_row;
      assign row_skip = sum_skip;
      assign row_tag = sum_tag;
      assign row_flux = sum_flux[29:10];
      assign row_weight = sum_weight[14:0];
      assign row_kernel = sum_kernel;
    end else begin : g_halves
      logic signed [31:0] first_flux;
      logic signed [15:0] first_weight;
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [31:0] total_flux;
      logic signed [15:0] total_weight;
      /* verilator lint_on UNUSEDSIGNAL */
      logic               total_valid;
      logic [2:0]         total_row;
      logic               total_skip;
      logic               total_tag;
      logic signed [KERNEL_WIDTH-1:0] total_kernel;

      // The first half waits here for the second half of its row
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first_flux <= '0;
          first_weight <= '0;
          total_valid <= 1'b0;
          total_row <= '0;
          total_skip <= 1'b0;
          total_tag <= 1'b0;
          total_kernel <= '0;
          total_flux <= '0;
          total_weight <= '0;
        end else begin
          if (sum_valid && !sum_half) begin
            first_flux <= sum_flux;
            first_weight <= sum_weight;
          end
          total_valid <= sum_valid & sum_half;
          total_row <= sum_row;
          total_skip <= sum_skip;
          total_tag <= sum_tag;
          total_kernel <= sum_kernel;
          if (sum_valid && sum_half) begin
            total_flux <= first_flux + sum_flux;
            total_weight <= first_weight + sum_weight;
          end
        end
      end

      assign row_valid = total_valid;
      assign row_index = total_row;
      assign row_skip = total_skip;
      assign row_tag = total_tag;
      assign row_flux = total_flux[29:10];
      assign row_weight = total_weight[14:0];
      assign row_kernel = total_kernel;
    end
  endgenerate

endmodule
