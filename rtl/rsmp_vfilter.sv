// Vertical pass over the six row results of a pixel and the drop test on its good-tap weight.
module rsmp_vfilter
  import rsmp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Row results
  input  logic                            row_valid,
  input  logic [2:0]                      row_index,
  input  logic                            row_skip,
  input  logic                            row_tag,
  input  logic signed [19:0]              row_flux,
  input  logic signed [14:0]              row_weight,
  input  logic signed [KERNEL_WIDTH-1:0]  row_kernel,

  // Pixel result
  output logic                            pixel_valid,
  output logic                            pixel_tag,
  output logic                            pixel_zero,   // skipped or dropped
  output logic signed [35:0]              pixel_flux,   // V
  output logic signed [27:0]              pixel_weight  // W
);

  // MULTIPLY
  // The row flux is multiplied in two halves to keep each product near 14 x 10 bits.
  logic               product_valid;
  logic [2:0]         product_row;
  logic               product_skip;
  logic               product_tag;
  logic signed [24:0] product_flux_low;    // w_y x Q_r[9:0]
  logic signed [23:0] product_flux_high;   // w_y x Q_r[19:10]
  logic signed [27:0] product_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_row <= '0;
      product_skip <= 1'b0;
      product_tag <= 1'b0;
      product_flux_low <= '0;
      product_flux_high <= '0;
      product_weight <= '0;
    end else begin
      product_valid <= row_valid;
      product_row <= row_index;
      product_skip <= row_skip;
      product_tag <= row_tag;
      if (row_valid) begin
        product_flux_low <= row_kernel * $signed({1'b0, row_flux[9:0]});
        product_flux_high <= row_kernel * $signed(row_flux[19:10]);
        product_weight <= row_kernel * row_weight;
      end
    end
  end

  // ACCUMULATE
  logic               sum_done;
  logic               sum_skip;
  logic               sum_tag;
  logic signed [35:0] sum_flux;
  logic signed [27:0] sum_weight;
  logic signed [35:0] flux_base;
  logic signed [27:0] weight_base;

  assign flux_base = (product_row == 3'd0) ? 36'sd0 : sum_flux;
  assign weight_base = (product_row == 3'd0) ? 28'sd0 : sum_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      sum_skip <= 1'b0;
      sum_tag <= 1'b0;
      sum_flux <= '0;
      sum_weight <= '0;
    end else begin
      sum_done <= product_valid & (product_row == 3'd5);
      if (product_valid) begin
        sum_skip <= product_skip;
        sum_tag <= product_tag;
        sum_flux <= flux_base + 36'($signed({product_flux_high, 10'd0})) + 36'(product_flux_low);
        sum_weight <= weight_base + product_weight;
      end
    end
  end

  // DROP TEST
  // W below 2^23 (0.5) means bit 27 set or bits 26:23 all clear
  assign pixel_valid = sum_done;
  assign pixel_tag = sum_tag;
  assign pixel_flux = sum_flux;
  assign pixel_weight = sum_weight;
  assign pixel_zero = sum_skip | sum_weight[27] | (sum_weight[26:23] == 4'd0);

endmodule
