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
  logic               product_valid;
  logic [2:0]         product_row;
  logic               product_skip;
  logic               product_tag;
  logic signed [33:0] product_flux;
  logic signed [27:0] product_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_row <= '0;
      product_skip <= 1'b0;
      product_tag <= 1'b0;
      product_flux <= '0;
      product_weight <= '0;
    end else begin
      product_valid <= row_valid;
      product_row <= row_index;
      product_skip <= row_skip;
      product_tag <= row_tag;
      if (row_valid) begin
        product_flux <= row_kernel * row_flux;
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
        if (product_row == 3'd0) begin
          sum_flux <= 36'(product_flux);
          sum_weight <= 28'(product_weight);
        end else begin
          sum_flux <= sum_flux + 36'(product_flux);
          sum_weight <= sum_weight + 28'(product_weight);
        end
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
