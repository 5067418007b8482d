// Frame admission, per-frame parameters, co-add sets and frame completion.
module rsmp_frame_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // frame sideband
  input  logic              frame_start,
  output logic              frame_done,

  // tile loader
  output logic              frame_accepted,
  input  logic              header_valid,
  input  logic [2:0]        header_index,
  input  logic [63:0]       header_data,

  // registers
  input  logic [3:0]        out_frac,
  input  logic [23:0]       min_weight,
  input  logic [3:0][31:0]  tile_origin,
  input  logic [6:0][23:0]  dist_u,
  input  logic [6:0][23:0]  dist_v,
  output logic              drop_event,
  output logic [1:0]        frames_in_flight,
  output logic              set_valid,

  // mapper job
  output logic              job_valid,
  input  logic              job_done,
  output logic [23:0]       job_a11,
  output logic [23:0]       job_a12,
  output logic [23:0]       job_a21,
  output logic [23:0]       job_a22,
  output logic [31:0]       job_tu,
  output logic [31:0]       job_tv,
  output logic [3:0][15:0]  job_wx,
  output logic [3:0][15:0]  job_wy,
  output logic [3:0][6:0]   job_height,
  output logic [3:0][15:0]  job_tx,
  output logic [3:0][15:0]  job_ty,
  output logic [6:0][23:0]  job_dist_u,
  output logic [6:0][23:0]  job_dist_v,

  // normalizer flush job
  output logic              flush_valid,
  input  logic              flush_ready,
  output logic [23:0]       flush_min_weight,
  output logic [3:0]        flush_out_frac,

  // lanes
  output logic              frm_start,
  output logic [15:0]       frm_weight,
  output logic [3:0][6:0]   frm_height,
  output logic              frm_first,
  output logic              frm_last,
  input  logic [3:0]        frm_done
);

  // FRAME ADMISSION
  // open_frames counts the frames in flight, with a frame whose frame_done has
  // already pulsed counted as finished.
  logic       start_seen;
  logic [1:0] open_frames;
  logic       accept;

  assign accept = start_seen & (open_frames != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      open_frames <= '0;
      frame_accepted <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      start_seen <= frame_start;
      open_frames <= open_frames + {1'b0, accept} - {1'b0, frame_done};
      frame_accepted <= accept;
      drop_event <= start_seen & ~accept;
    end
  end

  assign frames_in_flight = open_frames;

  // HEADER FIELDS
  logic [63:0] beat;
  logic        last_beat;
  logic [6:0]  beat_height;

  assign beat = header_data;
  assign last_beat = header_valid & (header_index == 3'd6);
  assign beat_height = (beat[38:32] > 7'd64) ? 7'd64 : beat[38:32];

  // Two entries: the frame whose mapper job is running and the one being assembled.
  logic              job_head;
  logic              job_tail;
  logic [1:0]        job_count;
  logic [1:0][23:0]  entry_a11;
  logic [1:0][23:0]  entry_a12;
  logic [1:0][23:0]  entry_a21;
  logic [1:0][23:0]  entry_a22;
  logic [1:0][31:0]  entry_tu;
  logic [1:0][31:0]  entry_tv;
  logic [1:0][3:0][15:0] entry_wx;
  logic [1:0][3:0][15:0] entry_wy;
  logic [1:0][3:0][6:0]  entry_height;
  logic [1:0]        entry_set;
  logic [15:0]       header_weight;
  logic              header_first;
  logic              header_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_weight <= '0;
      header_first <= 1'b0;
      header_last <= 1'b0;
    end else if (header_valid) begin
      if (header_index == 3'd0) begin
        header_weight <= beat[63:48];
      end
      if (header_index == 3'd1) begin
        header_first <= beat[48];
        header_last <= beat[49];
      end
    end
  end

  // Each header beat clocks only its own fields of the entry being assembled.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic [6:0]       field_clk;
    logic [23:0]      a11;
    logic [23:0]      a12;
    logic [23:0]      a21;
    logic [23:0]      a22;
    logic [31:0]      tu;
    logic [31:0]      tv;
    logic [3:0][15:0] wx;
    logic [3:0][15:0] wy;
    logic [3:0][6:0]  height;

    for (genvar index = 0; index < 7; index++) begin : g_field_gate
      rsmp_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (header_valid && (job_tail == 1'(entry)) && (header_index == 3'(index))),
        .test_enable (scan_en),
        .gated_clk   (field_clk[index])
      );
    end

    always_ff @(posedge field_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        a11 <= '0;
        a12 <= '0;
      end else begin
        a11 <= beat[23:0];
        a12 <= beat[47:24];
      end
    end

    always_ff @(posedge field_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        a21 <= '0;
        a22 <= '0;
      end else begin
        a21 <= beat[23:0];
        a22 <= beat[47:24];
      end
    end

    always_ff @(posedge field_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        tu <= '0;
        tv <= '0;
      end else begin
        tu <= beat[31:0];
        tv <= beat[63:32];
      end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_window
      logic [15:0] origin_x;
      logic [15:0] origin_y;
      logic [6:0]  rows;

      always_ff @(posedge field_clk[3 + lane] or negedge rst_n) begin
        if (!rst_n) begin
          origin_x <= '0;
          origin_y <= '0;
          rows <= '0;
        end else begin
          origin_x <= beat[15:0];
          origin_y <= beat[31:16];
          rows <= beat_height;
        end
      end

      assign wx[lane] = origin_x;
      assign wy[lane] = origin_y;
      assign height[lane] = rows;
    end

    assign entry_a11[entry] = a11;
    assign entry_a12[entry] = a12;
    assign entry_a21[entry] = a21;
    assign entry_a22[entry] = a22;
    assign entry_tu[entry] = tu;
    assign entry_tv[entry] = tv;
    assign entry_wx[entry] = wx;
    assign entry_wy[entry] = wy;
    assign entry_height[entry] = height;
  end

  // CO-ADD SETS
  // A set is overwritten only when a new co-add starts, and then the other set,
  // which no frame in flight still uses.
  logic                  current_set;
  logic                  copy;
  logic                  target_set;
  logic [1:0][3:0]       set_out_frac;
  logic [1:0][23:0]      set_min_weight;
  logic [1:0][3:0][31:0] set_tile_origin;
  logic [1:0][6:0][23:0] set_dist_u;
  logic [1:0][6:0][23:0] set_dist_v;

  assign copy = last_beat & (header_first | ~set_valid);
  assign target_set = copy ? ~current_set : current_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_set <= 1'b1;
      set_valid <= 1'b0;
      entry_set <= '0;
    end else if (last_beat) begin
      current_set <= target_set;
      entry_set[job_tail] <= target_set;
      if (copy) begin
        set_valid <= 1'b1;
      end
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic             set_clk;
    logic [3:0]       frac;
    logic [23:0]      weight;
    logic [3:0][31:0] origin;
    logic [6:0][23:0] coefficient_u;
    logic [6:0][23:0] coefficient_v;

    rsmp_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (copy && (target_set == 1'(set))),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk or negedge rst_n) begin
      if (!rst_n) begin
        frac <= '0;
        weight <= '0;
        origin <= '0;
        coefficient_u <= '0;
        coefficient_v <= '0;
      end else begin
        frac <= out_frac;
        weight <= min_weight;
        origin <= tile_origin;
        coefficient_u <= dist_u;
        coefficient_v <= dist_v;
      end
    end

    assign set_out_frac[set] = frac;
    assign set_min_weight[set] = weight;
    assign set_tile_origin[set] = origin;
    assign set_dist_u[set] = coefficient_u;
    assign set_dist_v[set] = coefficient_v;
  end

  // MAPPER JOB
  logic head_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_head <= 1'b0;
      job_tail <= 1'b0;
      job_count <= '0;
    end else begin
      if (last_beat) begin
        job_tail <= ~job_tail;
      end
      if (job_valid && job_done) begin
        job_head <= ~job_head;
      end
      job_count <= job_count + {1'b0, last_beat} - {1'b0, job_valid & job_done};
    end
  end

  assign job_valid = job_count != 2'd0;
  assign head_set = entry_set[job_head];
  assign job_a11 = entry_a11[job_head];
  assign job_a12 = entry_a12[job_head];
  assign job_a21 = entry_a21[job_head];
  assign job_a22 = entry_a22[job_head];
  assign job_tu = entry_tu[job_head];
  assign job_tv = entry_tv[job_head];
  assign job_wx = entry_wx[job_head];
  assign job_wy = entry_wy[job_head];
  assign job_height = entry_height[job_head];

  for (genvar lane = 0; lane < 4; lane++) begin : g_job_origin
    assign job_tx[lane] = set_tile_origin[head_set][lane][15:0];
    assign job_ty[lane] = set_tile_origin[head_set][lane][31:16];
  end

  assign job_dist_u = set_dist_u[head_set];
  assign job_dist_v = set_dist_v[head_set];

  // NORMALIZER FLUSH JOBS
  // Shift queue with its head in entry 0, so the job leaves from registers.
  logic [1:0]       flush_count;
  logic [1:0][23:0] flush_queue_weight;
  logic [1:0][3:0]  flush_queue_frac;
  logic             flush_push;
  logic             flush_pop;
  logic [23:0]      push_weight;
  logic [3:0]       push_frac;

  assign flush_push = last_beat & header_last;
  assign flush_pop = flush_valid & flush_ready;
  assign push_weight = copy ? min_weight : set_min_weight[current_set];
  assign push_frac = copy ? out_frac : set_out_frac[current_set];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      flush_queue_weight <= '0;
      flush_queue_frac <= '0;
    end else begin
      flush_count <= flush_count + {1'b0, flush_push} - {1'b0, flush_pop};
      if (flush_pop) begin
        flush_queue_weight[0] <= flush_queue_weight[1];
        flush_queue_frac[0] <= flush_queue_frac[1];
      end
      if (flush_push) begin
        if (flush_count - {1'b0, flush_pop} == 2'd0) begin
          flush_queue_weight[0] <= push_weight;
          flush_queue_frac[0] <= push_frac;
        end else begin
          flush_queue_weight[1] <= push_weight;
          flush_queue_frac[1] <= push_frac;
        end
      end
    end
  end

  assign flush_valid = flush_count != 2'd0;
  assign flush_min_weight = flush_queue_weight[0];
  assign flush_out_frac = flush_queue_frac[0];

  // LANE FRAME START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_start <= 1'b0;
      frm_weight <= '0;
      frm_height <= '0;
      frm_first <= 1'b0;
      frm_last <= 1'b0;
    end else begin
      frm_start <= last_beat;
      if (last_beat) begin
        frm_weight <= header_weight;
        frm_height <= {beat_height, entry_height[job_tail][2:0]};
        frm_first <= header_first;
        frm_last <= header_last;
      end
    end
  end

  // FRAME COMPLETION
  logic [3:0][1:0] lane_done_count;
  logic            all_done;

  always_comb begin
    all_done = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_done_count[lane] == 2'd0) begin
        all_done = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done_count <= '0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= all_done;
      for (int lane = 0; lane < 4; lane++) begin
        lane_done_count[lane] <= lane_done_count[lane] + {1'b0, frm_done[lane]} - {1'b0, all_done};
      end
    end
  end

  // CHECKS
  // The checks sample the reset that the flops use asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  queue_depth: assert property (@(posedge clk) disable iff (!rst_n) !last_beat || job_count != 2'd2);
  flush_depth: assert property (@(posedge clk) disable iff (!rst_n) !flush_push || flush_count != 2'd2 || flush_pop);
  /* verilator lint_on SYNCASYNCNET */

endmodule
