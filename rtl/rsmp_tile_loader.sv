// Pixel port intake, header decode and window distribution to the four lanes.
module rsmp_tile_loader #(
  parameter int START_HOLD = 5             // cycles a frame's first window beat waits after its header
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // pixel port
  input  logic [63:0]       pix_data,
  input  logic              pix_valid,
  output logic              pix_ready,

  // frame control
  input  logic              frame_accepted,
  output logic              header_valid,
  output logic [2:0]        header_index,
  output logic [63:0]       header_data,

  // lanes
  output logic [3:0]        win_valid,
  input  logic [3:0]        win_ready,
  output logic [3:0][5:0]   win_row,
  output logic [3:0][3:0]   win_beat,
  output logic [3:0][63:0]  win_data
);

  localparam logic [2:0] WINDOW_PHASE = 3'd7;
  localparam logic [2:0] LANDING_DEPTH = 3'd4;

  typedef struct packed {
    logic        first;
    logic [1:0]  lane;
    logic [5:0]  row;
    logic [3:0]  beat;
    logic [63:0] data;
  } window_beat_t;

  typedef struct packed {
    logic [5:0]  row;
    logic [3:0]  beat;
    logic [63:0] data;
  } landing_t;

  function automatic logic [1:0] next_lane(input logic [3:0] remaining, input logic [1:0] from);
    logic [1:0] pick;
    pick = from;
    for (int step = 3; step >= 0; step--) begin
      if (remaining[from + 2'(step)]) begin
        pick = from + 2'(step);
      end
    end
    return pick;
  endfunction

  // PIN REGISTERS
  logic [63:0] pin_data;
  logic        pin_valid;
  logic        pin_taken;
  logic        ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
      pin_valid <= 1'b0;
      pin_taken <= 1'b0;
    end else begin
      pin_data <= pix_data;
      pin_valid <= pix_valid;
      pin_taken <= ready;
    end
  end

  assign pix_ready = ready;

  // STREAM POSITION
  logic [1:0]      frames_waiting;
  logic [2:0]      header_count;            // header beats seen, WINDOW_PHASE after the header
  logic [3:0][6:0] height;
  logic [12:0]     beats_left;
  logic [3:0][9:0] units_sent;
  logic            half;
  logic [1:0]      lane;
  logic            first_pending;
  logic [2:0]      hold;

  logic            beat_in;
  logic            header_beat;
  logic            window_beat;
  logic            header_end;
  logic            frame_end;
  logic [6:0]      pin_height;
  logic [3:0][6:0] height_next;
  logic [8:0]      height_sum;
  logic [12:0]     total_beats;
  logic [3:0]      lane_open;
  logic [3:0]      remaining;
  logic [3:0]      remaining_after;
  logic [9:0]      units_after;

  assign beat_in = pin_valid & pin_taken;
  assign header_beat = beat_in & (header_count != WINDOW_PHASE);
  assign window_beat = beat_in & (header_count == WINDOW_PHASE);
  assign header_end = header_beat & (header_count == 3'd6);
  assign pin_height = (pin_data[38:32] > 7'd64) ? 7'd64 : pin_data[38:32];

  always_comb begin
    height_next = height;
    if (header_beat && header_count >= 3'd3) begin
      height_next[header_count[1:0] + 2'd1] = pin_height;
    end
  end

  assign height_sum = 9'(height_next[0]) + 9'(height_next[1]) + 9'(height_next[2]) + 9'(height_next[3]);
  assign total_beats = {height_sum, 4'd0};
  assign frame_end = (header_end & (total_beats == '0)) | (window_beat & (beats_left == 13'd1));

  for (genvar n = 0; n < 4; n++) begin : g_remaining
    assign lane_open[n] = height_next[n] != 7'd0;
    assign remaining[n] = units_sent[n] != {height[n], 3'd0};
  end

  assign units_after = units_sent[lane] + 10'd1;

  always_comb begin
    remaining_after = remaining;
    remaining_after[lane] = units_after != {height[lane], 3'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_waiting <= '0;
      header_count <= '0;
      height <= '0;
      beats_left <= '0;
      units_sent <= '0;
      half <= 1'b0;
      lane <= '0;
      first_pending <= 1'b0;
      hold <= '0;
    end else begin
      frames_waiting <= frames_waiting + {1'b0, frame_accepted} - {1'b0, frame_end};
      height <= height_next;

      if (header_end) begin
        header_count <= (total_beats == '0) ? 3'd0 : WINDOW_PHASE;
        beats_left <= total_beats;
        units_sent <= '0;
        half <= 1'b0;
        lane <= next_lane(lane_open, 2'd0);
        first_pending <= 1'b1;
      end else if (header_beat) begin
        header_count <= header_count + 3'd1;
      end else if (window_beat) begin
        beats_left <= beats_left - 13'd1;
        half <= ~half;
        first_pending <= 1'b0;
        if (half) begin
          units_sent[lane] <= units_after;
          lane <= next_lane(remaining_after, lane + 2'd1);
        end
        if (beats_left == 13'd1) begin
          header_count <= 3'd0;
        end
      end

      if (header_end) begin
        hold <= 3'(START_HOLD);
      end else if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end
    end
  end

  // HEADER HAND-OFF
  logic header_clk;

  rsmp_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_beat),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= header_beat;
    end
  end

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_index <= '0;
      header_data <= '0;
    end else begin
      header_index <= header_count;
      header_data <= pin_data;
    end
  end

  // SKID BUFFER
  window_beat_t      pin_beat;
  window_beat_t [1:0] skid;
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  window_beat_t      candidate;
  logic              candidate_valid;
  logic              send;
  logic              skid_pop;
  logic              skid_push;
  logic              skid_write;
  logic [3:0][2:0]   credit;
  logic [3:0]        credit_return;

  assign pin_beat.first = first_pending;
  assign pin_beat.lane = lane;
  assign pin_beat.row = units_sent[lane][8:3];
  assign pin_beat.beat = {units_sent[lane][2:0], half};
  assign pin_beat.data = pin_data;

  assign candidate = (skid_count != 2'd0) ? skid[0] : pin_beat;
  assign candidate_valid = (skid_count != 2'd0) | window_beat;
  assign send = candidate_valid & (credit[candidate.lane] != 3'd0) & ~(candidate.first & (hold != 3'd0));
  assign skid_pop = send & (skid_count != 2'd0);
  assign skid_push = window_beat & ~(send & (skid_count == 2'd0));
  assign skid_write = skid_count[1] | (skid_count[0] & ~skid_pop);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // The head entry loads from the second entry or from the pins, the second entry only from the pins.
  logic [1:0] skid_load;
  logic [1:0] skid_clk;

  assign skid_load[0] = skid_pop | (skid_push & ~skid_write);
  assign skid_load[1] = skid_push & skid_write;

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid_gate
    rsmp_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[slot])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge skid_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      skid[0] <= '0;
    end else begin
      skid[0] <= (skid_push && !skid_write) ? pin_beat : skid[1];
    end
  end

  always_ff @(posedge skid_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      skid[1] <= '0;
    end else begin
      skid[1] <= pin_beat;
    end
  end

  // PORT READY
  // The beat that may be accepted in this cycle is not known yet, so ready assumes
  // it arrives. Ready then also drops before a frame's possible last beat unless
  // another frame is waiting.
  logic [1:0]  waiting_next;
  logic [2:0]  header_count_next;
  logic [12:0] beats_left_next;
  logic        frame_more;
  logic        stream_more;

  always_comb begin
    header_count_next = header_count;
    beats_left_next = beats_left;
    if (header_end) begin
      header_count_next = (total_beats == '0) ? 3'd0 : WINDOW_PHASE;
      beats_left_next = total_beats;
    end else if (header_beat) begin
      header_count_next = header_count + 3'd1;
    end else if (window_beat) begin
      beats_left_next = beats_left - 13'd1;
      if (beats_left == 13'd1) begin
        header_count_next = 3'd0;
      end
    end
  end

  assign waiting_next = frames_waiting + {1'b0, frame_accepted} - {1'b0, frame_end};

  always_comb begin
    if (header_count_next == WINDOW_PHASE) begin
      frame_more = (beats_left_next > 13'd1) | ((beats_left_next == 13'd1) & ~ready);
    end else if (header_count_next == 3'd6) begin
      frame_more = ~ready | (height_next[0] != 7'd0) | (height_next[1] != 7'd0) | (height_next[2] != 7'd0);
    end else begin
      frame_more = 1'b1;
    end
  end

  assign stream_more = (waiting_next >= 2'd2) | ((waiting_next == 2'd1) & frame_more);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= stream_more & ((skid_count_next + {1'b0, ready}) <= 2'd1);
    end
  end

  // BAND PIPELINE
  // One shared stage per lane pitch. Lane n takes its beats from stage n, and a
  // beat travels no further east than its lane.
  logic [3:0]       band_valid;
  logic [3:0]       band_load;
  logic [3:0]       band_clk;
  logic [3:0][1:0]  band_lane;
  landing_t [3:0]   band_beat;

  assign band_load[0] = send;

  for (genvar stage = 1; stage < 4; stage++) begin : g_band_load
    assign band_load[stage] = band_valid[stage-1] & (band_lane[stage-1] >= 2'(stage));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= '0;
    end else begin
      band_valid <= band_load;
    end
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_band_stage
    rsmp_clock_gate u_band_gate (
      .clk         (clk),
      .enable      (band_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (band_clk[stage])
    );

    always_ff @(posedge band_clk[stage] or negedge rst_n) begin
      if (!rst_n) begin
        band_lane[stage] <= '0;
        band_beat[stage] <= '0;
      end else if (stage == 0) begin
        band_lane[stage] <= candidate.lane;
        band_beat[stage] <= {candidate.row, candidate.beat, candidate.data};
      end else begin
        band_lane[stage] <= band_lane[(stage == 0) ? 0 : stage - 1];
        band_beat[stage] <= band_beat[(stage == 0) ? 0 : stage - 1];
      end
    end
  end

  // CREDITS
  // Every lane starts with one credit per landing entry. A credit comes back
  // over as many stages as the beat went out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= {4{LANDING_DEPTH}};
    end else begin
      for (int n = 0; n < 4; n++) begin
        credit[n] <= credit[n] - {2'd0, send & (candidate.lane == 2'(n))} + {2'd0, credit_return[n]};
      end
    end
  end

  // LANDING BUFFERS
  // Entries are written in turn and read in turn, so only the written entry is clocked.
  for (genvar n = 0; n < 4; n++) begin : g_landing
    logic [2:0]       count;
    logic [1:0]       write_slot;
    logic [1:0]       read_slot;
    landing_t [3:0]   entry;
    logic [3:0]       entry_clk;
    logic             push;
    logic             pop;

    assign push = band_valid[n] & (band_lane[n] == 2'(n));
    assign pop = (count != 3'd0) & win_ready[n];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        write_slot <= '0;
        read_slot <= '0;
      end else begin
        count <= count + {2'd0, push} - {2'd0, pop};
        if (push) begin
          write_slot <= write_slot + 2'd1;
        end
        if (pop) begin
          read_slot <= read_slot + 2'd1;
        end
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_entry
      rsmp_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && (write_slot == 2'(slot))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[slot])
      );

      landing_t value;

      always_ff @(posedge entry_clk[slot] or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= band_beat[n];
        end
      end

      assign entry[slot] = value;
    end

    rsmp_band_pipe #(
      .WIDTH  (1),
      .STAGES (n + 1)
    ) u_credit_return (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (pop),
      .data_out (credit_return[n])
    );
    assign win_valid[n] = count != 3'd0;
    assign win_row[n] = entry[read_slot].row;
    assign win_beat[n] = entry[read_slot].beat;
    assign win_data[n] = entry[read_slot].data;

    // CHECKS
    /* verilator lint_off SYNCASYNCNET */
    landing_room: assert property (@(posedge clk) disable iff (!rst_n) !push || count != LANDING_DEPTH || pop);
    /* verilator lint_on SYNCASYNCNET */
  end

  /* verilator lint_off SYNCASYNCNET */
  beat_expected: assert property (@(posedge clk) disable iff (!rst_n) !beat_in || frames_waiting != 2'd0);
  skid_room: assert property (@(posedge clk) disable iff (!rst_n) skid_count_next <= 2'd2);
  /* verilator lint_on SYNCASYNCNET */

endmodule
