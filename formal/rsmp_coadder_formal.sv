// Formal harness of the co-adder with a free pixel stream within the lane's credits and free flush back-pressure.
module rsmp_coadder_formal
  import rsmp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 pixel_valid,
  input  logic                                 pixel_tag,
  input  logic                                 pixel_zero,
  input  logic signed [35:0]                   pixel_flux,
  input  logic signed [27:0]                   pixel_weight,
  input  logic [1:0][FRAME_WEIGHT_WIDTH-1:0]   frame_weight,
  input  logic [1:0]                           frame_first,
  input  logic [1:0]                           frame_last,
  input  logic                                 flush_pop
);

  localparam int QUEUE_DEPTH = 4;

  logic                     token_free;
  logic                     frame_done;
  logic                     flush_valid;
  logic [FLUX_WIDTH-1:0]    flush_flux;
  logic [WEIGHT_WIDTH-1:0]  flush_weight;

  rsmp_coadder #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_coadder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .pixel_valid  (pixel_valid),
    .pixel_tag    (pixel_tag),
    .pixel_zero   (pixel_zero),
    .pixel_flux   (pixel_flux),
    .pixel_weight (pixel_weight),
    .frame_weight (frame_weight),
    .frame_first  (frame_first),
    .frame_last   (frame_last),
    .token_free   (token_free),
    .frame_done   (frame_done),
    .flush_valid  (flush_valid),
    .flush_flux   (flush_flux),
    .flush_weight (flush_weight),
    .flush_pop    (flush_pop)
  );

  // RESET
  // Reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      in_reset: assume (!rst_n);
    end else begin
      out_of_reset: assume (rst_n);
    end
  end

  // CREDITS
  // The lane starts a pixel only while a queue entry is free for it.
  logic [2:0] credits = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + {2'd0, pixel_valid} - {2'd0, token_free};
    end
  end

  always_comb begin
    if (rst_n) begin
      within_credits: assume (!pixel_valid || credits < 3'(QUEUE_DEPTH));
      pop_when_valid: assume (!flush_pop || flush_valid);
    end
  end

  // The pixel tag is set by the earlier rows of the pixel
  always @(posedge clk) begin
    if (started && pixel_valid) begin
      tag_from_rows: assume (pixel_tag == $past(pixel_tag));
    end
  end

  wire unused = &{1'b0, frame_done, flush_flux, flush_weight};

endmodule
