// Lane partition with the window, filters and co-adder of one 32 x 16 output tile.
module rsmp_lane
  import rsmp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // WINDOW STREAM
  input  logic                            win_valid,
  output logic                            win_ready,
  input  logic [5:0]                      win_row,
  input  logic [3:0]                      win_beat,
  input  logic [63:0]                     win_data,

  // COORDINATES
  input  logic                            map_valid,
  output logic                            map_ready,
  input  logic [COORD_WIDTH-1:0]          map_x,
  input  logic [COORD_WIDTH-1:0]          map_y,
  input  logic                            map_skip,

  // FRAME SIDEBAND
  input  logic                            frm_start,
  input  logic [FRAME_WEIGHT_WIDTH-1:0]   frm_weight,
  input  logic [6:0]                      frm_height,
  input  logic                            frm_first,
  input  logic                            frm_last,
  output logic                            frm_done,

  // FLUSH
  output logic                            acc_valid,
  input  logic                            acc_ready,
  output logic [FLUX_WIDTH-1:0]           acc_flux,
  output logic [WEIGHT_WIDTH-1:0]         acc_weight,

  // TEST
  input  logic                            test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            scan_en,
  input  logic [LANE_CHAINS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0]          scan_out
);

  localparam int QUEUE_DEPTH = 4;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // CO-ADDER RESET
  // rst_n asserts at any moment, and the accumulator macro needs its pins held after an edge. The co-adder
  // therefore takes the reset at a clk edge, two edges late, so that a write-back under way finishes at
  // its own word. In test mode it takes rst_n directly, as scan needs.
  // Both flops stay out of the scan chains and clear while shifting, so the co-adder is held in reset
  // as soon as test_mode falls after a shift.
  logic coadder_rst_n;

  rsmp_sync_reset u_coadder_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear_n   (~scan_en),
    .test_mode (test_mode),
    .rst_n_out (coadder_rst_n)
  );

  // INPUT REGISTERS
  logic                          win_valid_q;
  logic [5:0]                    win_row_q;
  logic [3:0]                    win_beat_q;
  logic [63:0]                   win_data_q;
  logic                          map_valid_q;
  logic [COORD_WIDTH-1:0]        map_x_q;
  logic [COORD_WIDTH-1:0]        map_y_q;
  logic                          map_skip_q;
  logic                          frm_start_q;
  logic [FRAME_WEIGHT_WIDTH-1:0] frm_weight_q;
  logic [6:0]                    frm_height_q;
  logic                          frm_first_q;
  logic                          frm_last_q;
  logic                          acc_ready_q;
  logic                          win_ready_d;   // win_ready in the cycle of win_valid_q
  logic                          map_ready_d;
  logic                          acc_offered;   // acc_valid in the cycle of acc_ready_q

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid_q <= 1'b0;
      win_row_q <= '0;
      win_beat_q <= '0;
      win_data_q <= '0;
      map_valid_q <= 1'b0;
      map_x_q <= '0;
      map_y_q <= '0;
      map_skip_q <= 1'b0;
      frm_start_q <= 1'b0;
      frm_weight_q <= '0;
      frm_height_q <= '0;
      frm_first_q <= 1'b0;
      frm_last_q <= 1'b0;
      acc_ready_q <= 1'b0;
      win_ready_d <= 1'b0;
      map_ready_d <= 1'b0;
      acc_offered <= 1'b0;
    end else begin
      win_valid_q <= win_valid;
      win_row_q <= win_row;
      win_beat_q <= win_beat;
      win_data_q <= win_data;
      map_valid_q <= map_valid;
      map_x_q <= map_x;
      map_y_q <= map_y;
      map_skip_q <= map_skip;
      frm_start_q <= frm_start;
      frm_weight_q <= frm_weight;
      frm_height_q <= frm_height;
      frm_first_q <= frm_first;
      frm_last_q <= frm_last;
      acc_ready_q <= acc_ready;
      win_ready_d <= win_ready;
      map_ready_d <= map_ready;
      acc_offered <= acc_valid;
    end
  end

  logic beat_valid;
  logic coord_valid;

  assign beat_valid = win_valid_q & win_ready_d;
  assign coord_valid = map_valid_q & map_ready_d;

  // UNITS
  logic                                 win_ready_next;
  logic                                 map_ready_next;
  logic                                 unit_valid;
  logic [5:0]                           unit_row;
  logic                                 unit_last;
  logic                                 refill;
  logic [5:0]                           refill_row;
  logic                                 read_valid;
  logic [5:0]                           read_row;
  logic [4:0]                           read_pair;
  logic [3:0][31:0]                     read_data;
  logic                                 step_valid;
  logic                                 step_read;
  logic [2:0]                           step_row;
  logic                                 step_half;
  logic                                 step_skip;
  logic                                 step_tag;
  logic [5:0]                           pixel_column;
  logic [5:0]                           pixel_row;
  logic [5:0]                           frame_base;
  logic [4:0]                           phase_x;
  logic [4:0]                           phase_y;
  logic                                 tap_valid;
  logic [2:0]                           tap_row;
  logic                                 tap_half;
  logic                                 tap_skip;
  logic                                 tap_tag;
  logic [5:0][15:0]                     tap_sample;
  logic [5:0]                           tap_good;
  logic                                 weight_load;
  logic [5:0][KERNEL_WIDTH-1:0]         kernel_x;
  logic [5:0][KERNEL_WIDTH-1:0]         kernel_y;
  logic                                 row_valid;
  logic [2:0]                           row_index;
  logic                                 row_skip;
  logic                                 row_tag;
  logic signed [19:0]                   row_flux;
  logic signed [14:0]                   row_weight;
  logic signed [KERNEL_WIDTH-1:0]       row_kernel;
  logic                                 pixel_valid;
  logic                                 pixel_tag;
  logic                                 pixel_zero;
  logic signed [35:0]                   pixel_flux;
  logic signed [27:0]                   pixel_weight;
  logic [1:0][FRAME_WEIGHT_WIDTH-1:0]   frame_weight;
  logic [1:0]                           frame_first;
  logic [1:0]                           frame_last;
  logic                                 token_free;
  logic                                 frame_written;
  logic                                 frame_done;
  logic                                 flush_valid;
  logic [FLUX_WIDTH-1:0]                flush_flux;
  logic [WEIGHT_WIDTH-1:0]              flush_weight;
  logic                                 flush_pop;

  rsmp_lane_ctrl #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frm_start_q),
    .frame_weight_in (frm_weight_q),
    .frame_height_in (frm_height_q),
    .frame_first_in  (frm_first_q),
    .frame_last_in   (frm_last_q),
    .frame_written   (frame_written),
    .frame_done      (frame_done),
    .coord_valid     (coord_valid),
    .coord_x         (map_x_q),
    .coord_y         (map_y_q),
    .coord_skip      (map_skip_q),
    .map_ready_now   (map_ready),
    .map_ready_next  (map_ready_next),
    .unit_valid      (unit_valid),
    .unit_row        (unit_row),
    .unit_last       (unit_last),
    .refill          (refill),
    .refill_row      (refill_row),
    .step_valid      (step_valid),
    .step_read       (step_read),
    .step_row        (step_row),
    .step_half       (step_half),
    .step_skip       (step_skip),
    .step_tag        (step_tag),
    .pixel_column    (pixel_column),
    .pixel_row       (pixel_row),
    .frame_base      (frame_base),
    .phase_x         (phase_x),
    .phase_y         (phase_y),
    .token_free      (token_free),
    .frame_weight    (frame_weight),
    .frame_first     (frame_first),
    .frame_last      (frame_last)
  );

  rsmp_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_row   (win_row_q),
    .beat_index (win_beat_q),
    .beat_data  (win_data_q),
    .ready_now  (win_ready),
    .ready_next (win_ready_next),
    .unit_valid (unit_valid),
    .unit_row   (unit_row),
    .unit_last  (unit_last),
    .refill     (refill),
    .refill_row (refill_row),
    .read_valid (read_valid),
    .read_row   (read_row),
    .read_pair  (read_pair),
    .read_data  (read_data)
  );

  rsmp_gather u_gather (
    .clk          (clk),
    .rst_n        (rst_n),
    .step_valid   (step_valid),
    .step_read    (step_read),
    .step_row     (step_row),
    .step_half    (step_half),
    .step_skip    (step_skip),
    .step_tag     (step_tag),
    .pixel_column (pixel_column),
    .pixel_row    (pixel_row),
    .frame_base   (frame_base),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .read_pair    (read_pair),
    .read_data    (read_data),
    .tap_valid    (tap_valid),
    .tap_row      (tap_row),
    .tap_half     (tap_half),
    .tap_skip     (tap_skip),
    .tap_tag      (tap_tag),
    .tap_sample   (tap_sample),
    .tap_good     (tap_good),
    .weight_load  (weight_load)
  );

  rsmp_kernel_rom u_kernel_x (
    .clk    (clk),
    .rst_n  (rst_n),
    .phase  (phase_x),
    .weight (kernel_x)
  );

  rsmp_kernel_rom u_kernel_y (
    .clk    (clk),
    .rst_n  (rst_n),
    .phase  (phase_y),
    .weight (kernel_y)
  );

  rsmp_hfilter u_hfilter (
    .clk         (clk),
    .rst_n       (rst_n),
    .weight_load (weight_load),
    .kernel_x    (kernel_x),
    .kernel_y    (kernel_y),
    .tap_valid   (tap_valid),
    .tap_row     (tap_row),
    .tap_half    (tap_half),
    .tap_skip    (tap_skip),
    .tap_tag     (tap_tag),
    .tap_sample  (tap_sample),
    .tap_good    (tap_good),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .row_skip    (row_skip),
    .row_tag     (row_tag),
    .row_flux    (row_flux),
    .row_weight  (row_weight),
    .row_kernel  (row_kernel)
  );

  rsmp_vfilter u_vfilter (
    .clk          (clk),
    .rst_n        (rst_n),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_skip     (row_skip),
    .row_tag      (row_tag),
    .row_flux     (row_flux),
    .row_weight   (row_weight),
    .row_kernel   (row_kernel),
    .pixel_valid  (pixel_valid),
    .pixel_tag    (pixel_tag),
    .pixel_zero   (pixel_zero),
    .pixel_flux   (pixel_flux),
    .pixel_weight (pixel_weight)
  );

  rsmp_coadder #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_coadder (
    .clk          (clk),
    .rst_n        (coadder_rst_n),
    .scan_en      (scan_en),
    .pixel_valid  (pixel_valid),
    .pixel_tag    (pixel_tag),
    .pixel_zero   (pixel_zero),
    .pixel_flux   (pixel_flux),
    .pixel_weight (pixel_weight),
    .frame_weight (frame_weight),
    .frame_first  (frame_first),
    .frame_last   (frame_last),
    .token_free   (token_free),
    .frame_done   (frame_written),
    .flush_valid  (flush_valid),
    .flush_flux   (flush_flux),
    .flush_weight (flush_weight),
    .flush_pop    (flush_pop)
  );

  // FLUSH OFFER
  // acc_ready is only seen one cycle late, so a beat is offered for one cycle and offered again if it was not taken.
  logic retry;

  assign retry = acc_offered & ~acc_ready_q;
  assign flush_pop = ~acc_valid & ~retry & flush_valid;

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_ready <= 1'b0;
      map_ready <= 1'b0;
      frm_done <= 1'b0;
      acc_valid <= 1'b0;
      acc_flux <= '0;
      acc_weight <= '0;
    end else begin
      win_ready <= win_ready_next;
      map_ready <= map_ready_next;
      frm_done <= frame_done;
      acc_valid <= ~acc_valid & (retry | flush_valid);
      if (flush_pop) begin
        acc_flux <= flush_flux;
        acc_weight <= flush_weight;
      end
    end
  end

endmodule
