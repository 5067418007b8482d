// Block top: clocking and test, band logic and the four lane partitions.
module rsmp_top
  import rsmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // pixel port
  input  logic [63:0]            pix_data,
  input  logic                   pix_valid,
  output logic                   pix_ready,

  // tile port
  output logic [31:0]            tile_data,
  output logic                   tile_valid,
  input  logic                   tile_ready,

  // frame sideband
  input  logic                   frame_start,
  output logic                   frame_done,

  // register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in,
  output logic                   ring_out,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // BAND STAGES
  // Register stages on each band path, about one per millimetre of route.
  localparam int HEADER_STAGES = 2;                         // loader to frame control
  localparam int ACCEPT_STAGES = 2;                         // frame control to loader
  localparam int FRAME_STAGES [4] = '{2, 1, 1, 2};          // frame control to lane and back
  localparam int MAP_STAGES [4] = '{2, 1, 1, 2};            // mapper to lane
  localparam int ACC_STAGES [4] = '{3, 2, 1, 1};            // lane to normalizer

  // A frame's first window beat must reach its lane after the lane's frm_start.
  // The header takes HEADER_STAGES plus FRAME_STAGES to lane 0, and the beat one
  // stage, so the loader holds the beat that long with one cycle of margin.
  localparam int START_HOLD = HEADER_STAGES + FRAME_STAGES[0] + 1;

  // CLOCKS
  // One delay chain with a tap per shift group, in shift order top, lane 0 to lane 3.
  logic       shift;
  logic       top_clk;
  logic [3:0] lane_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] stagger_delay;            // the last tap has no group after it
  /* verilator lint_on UNUSEDSIGNAL */
  logic       ring_domain_clk;

  assign shift = test_mode & scan_en;

  // Tap of each lane group's select, in inverter pairs into its own step.
  localparam int STAGGER_TAP_PAIRS [4] = '{40, 40, 38, 35};

  rsmp_shift_stagger #(
    .STEP_PAIRS (0)
  ) u_stagger_top (
    .clk       (clk),
    .delay_in  (clk),
    .shift     (shift),
    .delay_out (stagger_delay[0]),
    .group_clk (top_clk)
  );

  rsmp_shift_stagger #(
    .STEP_PAIRS (STAGGER_STEP_PAIRS),
    .TAP_PAIRS  (STAGGER_TAP_PAIRS[0])
  ) u_stagger_lane0 (
    .clk       (clk),
    .delay_in  (stagger_delay[0]),
    .shift     (shift),
    .delay_out (stagger_delay[1]),
    .group_clk (lane_clk[0])
  );

  rsmp_shift_stagger #(
    .STEP_PAIRS (STAGGER_STEP_PAIRS),
    .TAP_PAIRS  (STAGGER_TAP_PAIRS[1])
  ) u_stagger_lane1 (
    .clk       (clk),
    .delay_in  (stagger_delay[1]),
    .shift     (shift),
    .delay_out (stagger_delay[2]),
    .group_clk (lane_clk[1])
  );

  rsmp_shift_stagger #(
    .STEP_PAIRS (STAGGER_STEP_PAIRS),
    .TAP_PAIRS  (STAGGER_TAP_PAIRS[2])
  ) u_stagger_lane2 (
    .clk       (clk),
    .delay_in  (stagger_delay[2]),
    .shift     (shift),
    .delay_out (stagger_delay[3]),
    .group_clk (lane_clk[2])
  );

  // The last step ends at its tap.
  rsmp_shift_stagger #(
    .STEP_PAIRS (STAGGER_TAP_PAIRS[3])
  ) u_stagger_lane3 (
    .clk       (clk),
    .delay_in  (stagger_delay[3]),
    .shift     (shift),
    .delay_out (stagger_delay[4]),
    .group_clk (lane_clk[3])
  );

  rsmp_clock_mux u_ring_clock (
    .clk_a    (ring_clk),
    .clk_b    (top_clk),
    .select_b (test_mode),
    .clk_out  (ring_domain_clk)
  );

  // RESETS
  // The lanes share the core reset. Their group clocks equal the top's outside
  // shift, and test_mode bypasses the synchronizer in every test mode.
  // Each reset is also sampled by the other domain's handshake synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic ring_domain_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  rsmp_reset_sync u_core_reset (
    .clk       (top_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rsmp_reset_sync u_ring_reset (
    .clk       (ring_domain_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // SCAN
  // Top chains are stitched after synthesis, so their ports are open here.
  logic [3:0][LANE_CHAINS-1:0] lane_scan_in;
  logic [3:0][LANE_CHAINS-1:0] lane_scan_out;

  for (genvar n = 0; n < 4; n++) begin : g_lane_scan
    for (genvar chain = 0; chain < LANE_CHAINS; chain++) begin : g_chain
      rsmp_lockup u_lockup (
        .clk      (top_clk),
        .data_in  (scan_in[TOP_CHAINS + n * LANE_CHAINS + chain]),
        .data_out (lane_scan_in[n][chain])
      );
    end
    assign scan_out[TOP_CHAINS + n * LANE_CHAINS +: LANE_CHAINS] = lane_scan_out[n];
  end

  assign scan_out[TOP_CHAINS-1:0] = '0;

  // REGISTER RING
  logic        ring_request;
  logic        ring_request_write;
  logic [7:0]  ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_acknowledge;
  logic [31:0] ring_read_data;

  rsmp_ring_node u_ring (
    .ring_clk        (ring_domain_clk),
    .ring_rst_n      (ring_domain_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .core_rst_n      (core_rst_n),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .acknowledge     (ring_acknowledge),
    .read_data       (ring_read_data)
  );

  logic [3:0]       out_frac;
  logic [23:0]      min_weight;
  logic [3:0][31:0] tile_origin;
  logic [6:0][23:0] dist_u;
  logic [6:0][23:0] dist_v;
  logic             drop_event;
  logic [1:0]       frames_in_flight;
  logic             set_valid;

  rsmp_regs u_regs (
    .clk              (top_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ring_rst_n       (ring_domain_rst_n),
    .request          (ring_request),
    .request_write    (ring_request_write),
    .request_address  (ring_request_address),
    .request_data     (ring_request_data),
    .acknowledge      (ring_acknowledge),
    .read_data        (ring_read_data),
    .out_frac         (out_frac),
    .min_weight       (min_weight),
    .tile_origin      (tile_origin),
    .dist_u           (dist_u),
    .dist_v           (dist_v),
    .drop_event       (drop_event),
    .frame_finished   (frame_done),
    .frames_in_flight (frames_in_flight),
    .set_valid        (set_valid)
  );

  // TILE LOADER
  logic              loader_accepted;
  logic              loader_header_valid;
  logic [2:0]        loader_header_index;
  logic [63:0]       loader_header_data;
  logic [3:0]        win_valid;
  logic [3:0]        win_ready;
  logic [3:0][5:0]   win_row;
  logic [3:0][3:0]   win_beat;
  logic [3:0][63:0]  win_data;

  rsmp_tile_loader #(
    .START_HOLD (START_HOLD)
  ) u_loader (
    .clk            (top_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .frame_accepted (loader_accepted),
    .header_valid   (loader_header_valid),
    .header_index   (loader_header_index),
    .header_data    (loader_header_data),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_row        (win_row),
    .win_beat       (win_beat),
    .win_data       (win_data)
  );

  // FRAME CONTROL
  logic              control_accepted;
  logic              header_valid;
  logic [2:0]        header_index;
  logic [63:0]       header_data;

  rsmp_band_pipe #(
    .WIDTH  (68),
    .STAGES (HEADER_STAGES)
  ) u_header_pipe (
    .clk      (top_clk),
    .rst_n    (core_rst_n),
    .data_in  ({loader_header_valid, loader_header_index, loader_header_data}),
    .data_out ({header_valid, header_index, header_data})
  );

  rsmp_band_pipe #(
    .WIDTH  (1),
    .STAGES (ACCEPT_STAGES)
  ) u_accept_pipe (
    .clk      (top_clk),
    .rst_n    (core_rst_n),
    .data_in  (control_accepted),
    .data_out (loader_accepted)
  );

  logic              job_valid;
  logic              job_done;
  logic [23:0]       job_a11;
  logic [23:0]       job_a12;
  logic [23:0]       job_a21;
  logic [23:0]       job_a22;
  logic [31:0]       job_tu;
  logic [31:0]       job_tv;
  logic [3:0][15:0]  job_wx;
  logic [3:0][15:0]  job_wy;
  logic [3:0][6:0]   job_height;
  logic [3:0][15:0]  job_tx;
  logic [3:0][15:0]  job_ty;
  logic [6:0][23:0]  job_dist_u;
  logic [6:0][23:0]  job_dist_v;
  logic              flush_valid;
  logic              flush_ready;
  logic [23:0]       flush_min_weight;
  logic [3:0]        flush_out_frac;
  logic              control_frm_start;
  logic [15:0]       control_frm_weight;
  logic [3:0][6:0]   control_frm_height;
  logic              control_frm_first;
  logic              control_frm_last;
  logic [3:0]        control_frm_done;

  rsmp_frame_ctrl u_frame_ctrl (
    .clk              (top_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_done       (frame_done),
    .frame_accepted   (control_accepted),
    .header_valid     (header_valid),
    .header_index     (header_index),
    .header_data      (header_data),
    .out_frac         (out_frac),
    .min_weight       (min_weight),
    .tile_origin      (tile_origin),
    .dist_u           (dist_u),
    .dist_v           (dist_v),
    .drop_event       (drop_event),
    .frames_in_flight (frames_in_flight),
    .set_valid        (set_valid),
    .job_valid        (job_valid),
    .job_done         (job_done),
    .job_a11          (job_a11),
    .job_a12          (job_a12),
    .job_a21          (job_a21),
    .job_a22          (job_a22),
    .job_tu           (job_tu),
    .job_tv           (job_tv),
    .job_wx           (job_wx),
    .job_wy           (job_wy),
    .job_height       (job_height),
    .job_tx           (job_tx),
    .job_ty           (job_ty),
    .job_dist_u       (job_dist_u),
    .job_dist_v       (job_dist_v),
    .flush_valid      (flush_valid),
    .flush_ready      (flush_ready),
    .flush_min_weight (flush_min_weight),
    .flush_out_frac   (flush_out_frac),
    .frm_start        (control_frm_start),
    .frm_weight       (control_frm_weight),
    .frm_height       (control_frm_height),
    .frm_first        (control_frm_first),
    .frm_last         (control_frm_last),
    .frm_done         (control_frm_done)
  );

  // MAPPER
  logic [3:0]        mapper_valid;
  logic [3:0]        mapper_ready;
  logic [3:0][10:0]  mapper_x;
  logic [3:0][10:0]  mapper_y;
  logic [3:0]        mapper_skip;

  rsmp_mapper u_mapper (
    .clk       (top_clk),
    .rst_n     (core_rst_n),
    .job_valid (job_valid),
    .job_done  (job_done),
    .a11       (job_a11),
    .a12       (job_a12),
    .a21       (job_a21),
    .a22       (job_a22),
    .tu        (job_tu),
    .tv        (job_tv),
    .wx        (job_wx),
    .wy        (job_wy),
    .height    (job_height),
    .tx        (job_tx),
    .ty        (job_ty),
    .dist_u    (job_dist_u),
    .dist_v    (job_dist_v),
    .map_valid (mapper_valid),
    .map_ready (mapper_ready),
    .map_x     (mapper_x),
    .map_y     (mapper_y),
    .map_skip  (mapper_skip)
  );

  // NORMALIZER
  logic [3:0]        norm_acc_valid;
  logic [3:0]        norm_acc_ready;
  logic [3:0][39:0]  norm_acc_flux;
  logic [3:0][23:0]  norm_acc_weight;

  rsmp_normalizer u_normalizer (
    .clk              (top_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .flush_valid      (flush_valid),
    .flush_ready      (flush_ready),
    .flush_min_weight (flush_min_weight),
    .flush_out_frac   (flush_out_frac),
    .acc_valid        (norm_acc_valid),
    .acc_ready        (norm_acc_ready),
    .acc_flux         (norm_acc_flux),
    .acc_weight       (norm_acc_weight),
    .tile_data        (tile_data),
    .tile_valid       (tile_valid),
    .tile_ready       (tile_ready)
  );

  // BAND PATHS TO AND FROM THE LANES
  logic [3:0]        lane_map_valid;
  logic [3:0]        lane_map_ready;
  logic [3:0][10:0]  lane_map_x;
  logic [3:0][10:0]  lane_map_y;
  logic [3:0]        lane_map_skip;
  logic [3:0]        lane_frm_start;
  logic [3:0][15:0]  lane_frm_weight;
  logic [3:0][6:0]   lane_frm_height;
  logic [3:0]        lane_frm_first;
  logic [3:0]        lane_frm_last;
  logic [3:0]        lane_frm_done;
  logic [3:0]        lane_acc_valid;
  logic [3:0]        lane_acc_ready;
  logic [3:0][39:0]  lane_acc_flux;
  logic [3:0][23:0]  lane_acc_weight;

  for (genvar n = 0; n < 4; n++) begin : g_band
    localparam int MAP_DEPTH = MAP_STAGES[n];
    localparam int ACC_DEPTH = ACC_STAGES[n];

    logic [MAP_DEPTH:0]        map_valid;
    logic [MAP_DEPTH:0]        map_ready;
    logic [MAP_DEPTH:0][22:0]  map_data;
    logic [ACC_DEPTH:0]        acc_valid;
    logic [ACC_DEPTH:0]        acc_ready;
    logic [ACC_DEPTH:0][63:0]  acc_data;

    // mapper to lane
    assign map_valid[0] = mapper_valid[n];
    assign mapper_ready[n] = map_ready[0];
    assign map_data[0] = {mapper_x[n], mapper_y[n], mapper_skip[n]};

    for (genvar stage = 0; stage < MAP_DEPTH; stage++) begin : g_map_stage
      rsmp_pipe_stage #(
        .WIDTH (23)
      ) u_stage (
        .clk       (top_clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (map_valid[stage]),
        .in_ready  (map_ready[stage]),
        .in_data   (map_data[stage]),
        .out_valid (map_valid[stage+1]),
        .out_ready (map_ready[stage+1]),
        .out_data  (map_data[stage+1])
      );
    end

    assign lane_map_valid[n] = map_valid[MAP_DEPTH];
    assign map_ready[MAP_DEPTH] = lane_map_ready[n];
    assign {lane_map_x[n], lane_map_y[n], lane_map_skip[n]} = map_data[MAP_DEPTH];

    // frame start to lane, frame done back
    rsmp_band_pipe #(
      .WIDTH  (26),
      .STAGES (FRAME_STAGES[n])
    ) u_frame_pipe (
      .clk      (top_clk),
      .rst_n    (core_rst_n),
      .data_in  ({control_frm_start, control_frm_weight, control_frm_height[n], control_frm_first, control_frm_last}),
      .data_out ({lane_frm_start[n], lane_frm_weight[n], lane_frm_height[n], lane_frm_first[n], lane_frm_last[n]})
    );

    rsmp_band_pipe #(
      .WIDTH  (1),
      .STAGES (FRAME_STAGES[n])
    ) u_done_pipe (
      .clk      (top_clk),
      .rst_n    (core_rst_n),
      .data_in  (lane_frm_done[n]),
      .data_out (control_frm_done[n])
    );

    // lane to normalizer
    assign acc_valid[0] = lane_acc_valid[n];
    assign lane_acc_ready[n] = acc_ready[0];
    assign acc_data[0] = {lane_acc_flux[n], lane_acc_weight[n]};

    for (genvar stage = 0; stage < ACC_DEPTH; stage++) begin : g_acc_stage
      rsmp_pipe_stage #(
        .WIDTH (64)
      ) u_stage (
        .clk       (top_clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (acc_valid[stage]),
        .in_ready  (acc_ready[stage]),
        .in_data   (acc_data[stage]),
        .out_valid (acc_valid[stage+1]),
        .out_ready (acc_ready[stage+1]),
        .out_data  (acc_data[stage+1])
      );
    end

    assign norm_acc_valid[n] = acc_valid[ACC_DEPTH];
    assign acc_ready[ACC_DEPTH] = norm_acc_ready[n];
    assign {norm_acc_flux[n], norm_acc_weight[n]} = acc_data[ACC_DEPTH];
  end

  // LANES

  rsmp_lane u_lane0 (
    .clk        (lane_clk[0]),
    .rst_n      (core_rst_n),
    .win_valid  (win_valid[0]),
    .win_ready  (win_ready[0]),
    .win_row    (win_row[0]),
    .win_beat   (win_beat[0]),
    .win_data   (win_data[0]),
    .map_valid  (lane_map_valid[0]),
    .map_ready  (lane_map_ready[0]),
    .map_x      (lane_map_x[0]),
    .map_y      (lane_map_y[0]),
    .map_skip   (lane_map_skip[0]),
    .frm_start  (lane_frm_start[0]),
    .frm_weight (lane_frm_weight[0]),
    .frm_height (lane_frm_height[0]),
    .frm_first  (lane_frm_first[0]),
    .frm_last   (lane_frm_last[0]),
    .frm_done   (lane_frm_done[0]),
    .acc_valid  (lane_acc_valid[0]),
    .acc_ready  (lane_acc_ready[0]),
    .acc_flux   (lane_acc_flux[0]),
    .acc_weight (lane_acc_weight[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[0]),
    .scan_out   (lane_scan_out[0])
  );

  rsmp_lane u_lane1 (
    .clk        (lane_clk[1]),
    .rst_n      (core_rst_n),
    .win_valid  (win_valid[1]),
    .win_ready  (win_ready[1]),
    .win_row    (win_row[1]),
    .win_beat   (win_beat[1]),
    .win_data   (win_data[1]),
    .map_valid  (lane_map_valid[1]),
    .map_ready  (lane_map_ready[1]),
    .map_x      (lane_map_x[1]),
    .map_y      (lane_map_y[1]),
    .map_skip   (lane_map_skip[1]),
    .frm_start  (lane_frm_start[1]),
    .frm_weight (lane_frm_weight[1]),
    .frm_height (lane_frm_height[1]),
    .frm_first  (lane_frm_first[1]),
    .frm_last   (lane_frm_last[1]),
    .frm_done   (lane_frm_done[1]),
    .acc_valid  (lane_acc_valid[1]),
    .acc_ready  (lane_acc_ready[1]),
    .acc_flux   (lane_acc_flux[1]),
    .acc_weight (lane_acc_weight[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[1]),
    .scan_out   (lane_scan_out[1])
  );

  rsmp_lane u_lane2 (
    .clk        (lane_clk[2]),
    .rst_n      (core_rst_n),
    .win_valid  (win_valid[2]),
    .win_ready  (win_ready[2]),
    .win_row    (win_row[2]),
    .win_beat   (win_beat[2]),
    .win_data   (win_data[2]),
    .map_valid  (lane_map_valid[2]),
    .map_ready  (lane_map_ready[2]),
    .map_x      (lane_map_x[2]),
    .map_y      (lane_map_y[2]),
    .map_skip   (lane_map_skip[2]),
    .frm_start  (lane_frm_start[2]),
    .frm_weight (lane_frm_weight[2]),
    .frm_height (lane_frm_height[2]),
    .frm_first  (lane_frm_first[2]),
    .frm_last   (lane_frm_last[2]),
    .frm_done   (lane_frm_done[2]),
    .acc_valid  (lane_acc_valid[2]),
    .acc_ready  (lane_acc_ready[2]),
    .acc_flux   (lane_acc_flux[2]),
    .acc_weight (lane_acc_weight[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[2]),
    .scan_out   (lane_scan_out[2])
  );

  rsmp_lane u_lane3 (
    .clk        (lane_clk[3]),
    .rst_n      (core_rst_n),
    .win_valid  (win_valid[3]),
    .win_ready  (win_ready[3]),
    .win_row    (win_row[3]),
    .win_beat   (win_beat[3]),
    .win_data   (win_data[3]),
    .map_valid  (lane_map_valid[3]),
    .map_ready  (lane_map_ready[3]),
    .map_x      (lane_map_x[3]),
    .map_y      (lane_map_y[3]),
    .map_skip   (lane_map_skip[3]),
    .frm_start  (lane_frm_start[3]),
    .frm_weight (lane_frm_weight[3]),
    .frm_height (lane_frm_height[3]),
    .frm_first  (lane_frm_first[3]),
    .frm_last   (lane_frm_last[3]),
    .frm_done   (lane_frm_done[3]),
    .acc_valid  (lane_acc_valid[3]),
    .acc_ready  (lane_acc_ready[3]),
    .acc_flux   (lane_acc_flux[3]),
    .acc_weight (lane_acc_weight[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[3]),
    .scan_out   (lane_scan_out[3])
  );

endmodule
