`timescale 1ns/1ps

module rsmp_tb;
  import rsmp_pkg::*;

  // SIZES AND TIMING
  localparam int COMMAND_WORDS = 4096;
  localparam int PIXEL_WORDS = 1 << 18;
  localparam int TILE_WORDS = 1 << 16;
  localparam int MAX_FRAMES = 1024;
  localparam int PACKET_BITS = 51;
  localparam int LAST_DATA_BIT = 49;
  localparam int RING_RETRIES = 64;
  localparam int STALL_LIMIT = 40000;
  localparam int SWEEP_OFFSETS = 28;          // clk cycles after the last data bit, about five ring cycles
  localparam int ACK_SWEEP_POINTS = 22;       // core reset points over the two ring cycles before the last data bit
  localparam int WRITEBACK_RESETS = 16;       // core resets spread over a clk cycle while the lanes resample
  localparam int SHIFT_CYCLES = 1200;         // the longest chain and a frame's stream
  localparam int BURST_WORDS = 1024;
  localparam int FLUSH_RESET_CYCLES = 200;    // tile_valid to a core reset with the lanes retrying
  localparam int HELD_RESET_PHASE = 0;        // last clk edge leaves lane 2's flushed word due for its retry
  localparam int JOB_STALL_BEATS = 20;        // tile beats before the end of a flush
  localparam int JOB_STALL_CYCLES = 2500;
  localparam int TAIL_HOLD_CYCLES = 5000;     // last beat held until the other lanes have finished
  localparam int DONE_PORT_CYCLES = 4;        // lane 0's frm_done to frame_done: two band stages, lane count, output register
  localparam int ERROR_LIMIT = 20;
  localparam real RING_HALF_NS = 25.0;
  localparam real SHIFT_HALF_NS = 20.0;
  localparam real QUIET_NS = 45.0;            // clk low around a scan_en change
  localparam real CORE_RESET_NS = 200.5;      // 4 ring_clk cycles
  localparam real TIMEOUT_NS = 40.0e6;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_DROP_COUNT = 8'h03;
  localparam logic [7:0] REG_MIN_WEIGHT = 8'h04;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h5253_4D50;
  localparam int RW_REGISTERS = 20;

  // PORTS
  logic                   clk;
  logic                   rst_n;
  logic [63:0]            pix_data;
  logic                   pix_valid;
  logic                   pix_ready;
  logic [31:0]            tile_data;
  logic                   tile_valid;
  logic                   tile_ready;
  logic                   frame_start;
  logic                   frame_done;
  logic                   ring_clk;
  logic                   ring_rst_n;
  logic                   ring_in;
  logic                   ring_out;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rsmp_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .tile_data   (tile_data),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .frame_start (frame_start),
    .frame_done  (frame_done),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CASE DATA
  logic [79:0] command_memory [COMMAND_WORDS];
  logic [63:0] pixel_memory [PIXEL_WORDS];
  logic [31:0] tile_memory [TILE_WORDS];
  string       case_name;
  int unsigned case_tiles;                    // tile beats the end command expects
  int unsigned case_end_index;

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         ring_phase_ns;
  int          tile_mode;                     // 0 always ready, 1 short random stalls, 2 long stalls, 3 held low
  int          gap_percent;                   // random pix_valid gaps
  int          checkpoint_mode;               // 0 none, 1 core reset, 2 scan shift
  bit          bench_ready;
  bit          checks_on;
  bit          compare_on;
  bit          stray_check;                   // no tile beat may arrive
  int          stall_from_end;                // tile beats before the case's end where a long stall starts
  longint      flush_end_cycle;               // last beat of the third-last co-add
  int          error_count;

  // RANDOM NUMBERS
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned main_random;
  int unsigned pixel_random;
  int unsigned tile_random;

  // ERRORS
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL: stopping after %0d errors", ERROR_LIMIT);
      $finish;
    end
  endfunction

  // CLOCKS
  real clk_half_ns;
  bit  clk_run;
  bit  clk_parked;
  bit  ring_clk_run;
  bit  ring_clk_parked;

  task automatic core_clock();
    clk = 1'b0;
    forever begin
      clk_parked = 1'b1;
      wait (clk_run);
      clk_parked = 1'b0;
      #(clk_half_ns) clk = 1'b1;
      #(clk_half_ns) clk = 1'b0;
    end
  endtask

  // The ring clock starts off-grid, and 50 ns against 8.695 ns walks its
  // phase through every clk cycle.
  task automatic ring_clock();
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever begin
      ring_clk_parked = 1'b1;
      wait (ring_clk_run);
      ring_clk_parked = 1'b0;
      #(RING_HALF_NS) ring_clk = 1'b1;
      #(RING_HALF_NS) ring_clk = 1'b0;
    end
  endtask

  task automatic stop_clocks();
    clk_run = 1'b0;
    ring_clk_run = 1'b0;
    wait (clk_parked && ring_clk_parked);
  endtask

  // RESET TRACKING
  longint cycle;
  int     core_edges;                         // clk edges since rst_n rose, up to 2
  int     ring_edges;                         // ring_clk edges since ring_rst_n rose, up to 2

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_edges = 0;
    end else if (core_edges < 2) begin
      core_edges++;
    end
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_edges = 0;
    end else if (ring_edges < 2) begin
      ring_edges++;
    end
  end

  // test_mode bypasses the synchronizers, so a reset then ends with its pin.
  function automatic bit core_in_reset();
    return !rst_n || (core_edges < 2 && !test_mode);
  endfunction

  function automatic bit ring_in_reset();
    return !ring_rst_n || ring_edges < 2;
  endfunction

  // FRAME QUEUE
  int unsigned frame_offset [MAX_FRAMES];
  int unsigned frame_beats [MAX_FRAMES];
  int          frame_rows [MAX_FRAMES];
  bit          frame_first [MAX_FRAMES];
  bit          frame_last [MAX_FRAMES];
  longint      frame_start_cycle [MAX_FRAMES];
  real         frame_start_ns [MAX_FRAMES];
  longint      frame_done_cycle [MAX_FRAMES];
  longint      frame_end_cycle [MAX_FRAMES];  // edge that takes the last beat
  real         frame_done_ns [MAX_FRAMES];
  int          frames_queued;
  int          frames_started;
  int          frames_finished;
  int          frames_in_flight;
  int          stream_frame;
  int unsigned stream_beat;
  bit          pix_holding;
  bit          done_seen;
  bit          drop_armed;
  int          drop_delay;
  int          drops_issued;
  int          drops_since_reset;
  int          frames_since_reset;
  bit          bogus_starts;                  // pulse frame_start and junk beats during reset
  bit          hold_tail;                     // hold back every frame's last beat
  int          tail_left;
  longint      idle_cycles;

  function automatic void progress();
    idle_cycles = 0;
  endfunction

  function automatic void discard_frames();
    frames_queued = frames_finished;
    frames_started = frames_finished;
    stream_frame = frames_finished;
    stream_beat = 0;
    frames_in_flight = 0;
    pix_holding = 1'b0;
    done_seen = 1'b0;
    drops_since_reset = 0;
    frames_since_reset = 0;
    tail_left = TAIL_HOLD_CYCLES;
  endfunction

  // Heights and flags come from the frame's own header.
  function automatic void queue_frame(input int unsigned offset, input int unsigned beats);
    int          index;
    int          rows;
    int          height;
    int unsigned expected;
    logic [63:0] word;

    index = frames_queued;
    if (index >= MAX_FRAMES) begin
      fail("frame queue overflow");
      return;
    end
    rows = 0;
    expected = HEADER_BEATS;
    for (int lane = 0; lane < LANES; lane++) begin
      word = pixel_memory[offset + 3 + lane];
      height = int'(word[38:32]);
      if (height > WINDOW_ROWS) height = WINDOW_ROWS;
      expected += 16 * height;
      if (height > rows) rows = height;
    end
    if (expected != beats) begin
      fail($sformatf("case %s frame %0d: %0d beats in the command, header gives %0d", case_name, index, beats, expected));
    end
    word = pixel_memory[offset + 1];
    frame_offset[index] = offset;
    frame_beats[index] = beats;
    frame_rows[index] = rows;
    frame_first[index] = word[48];
    frame_last[index] = word[49];
    frame_start_cycle[index] = 0;
    frame_done_cycle[index] = 0;
    frame_end_cycle[index] = 0;
    frame_done_ns[index] = 0.0;
    frames_queued = index + 1;
  endfunction

  // PIXEL PORT AND FRAME SIDEBAND
  // Everything is decided at the falling edge for the next rising edge, so a
  // transfer is known here from our own valid and the registered ready.
  task automatic frame_step();
    bit valid_next;
    bit start_next;
    bit done_now;
    bit waiting;

    if (core_in_reset()) begin
      if (!rst_n) discard_frames();
      if (checks_on) begin
        if (pix_ready !== 1'b0) fail("pix_ready high during reset");
        if (frame_done !== 1'b0) fail("frame_done high during reset");
      end
      frame_start = bogus_starts ? next_random(pixel_random) % 2 == 0 : 1'b0;
      pix_valid = bogus_starts ? next_random(pixel_random) % 2 == 0 : 1'b0;
      pix_data = {next_random(pixel_random), next_random(pixel_random)};
      return;
    end

    if (checks_on && ($isunknown(pix_ready) || $isunknown(frame_done) || $isunknown(scan_out))) begin
      fail($sformatf("unknown value on pix_ready (%b), frame_done (%b) or scan_out (%b)", pix_ready, frame_done, scan_out));
    end

    // frame_done
    done_now = frame_done === 1'b1;
    if (done_now) begin
      if (done_seen) fail("frame_done high for two cycles");
      if (frames_in_flight == 0) begin
        fail("frame_done with no frame in flight");
      end else begin
        if (stream_frame <= frames_finished) fail($sformatf("frame_done of frame %0d before its last stream beat", frames_finished));
        frame_done_cycle[frames_finished] = cycle;
        frame_done_ns[frames_finished] = $realtime;
        frames_finished++;
        frames_in_flight--;
        frames_since_reset++;
        progress();
      end
    end
    done_seen = done_now;

    // stream beats
    waiting = stream_frame < frames_started;
    if (checks_on && pix_ready === 1'b1 && !waiting) begin
      fail("pix_ready high while no accepted frame waits for its stream");
    end
    valid_next = 1'b0;
    if (pix_holding) begin
      valid_next = 1'b1;
    end else if (waiting && hold_tail && stream_beat + 1 == frame_beats[stream_frame] && tail_left > 0) begin
      tail_left--;
      pix_data = {next_random(pixel_random), next_random(pixel_random)};
    end else if (waiting && next_random(pixel_random) % 100 >= gap_percent) begin
      valid_next = 1'b1;
      pix_data = pixel_memory[frame_offset[stream_frame] + stream_beat];
    end else begin
      pix_data = {next_random(pixel_random), next_random(pixel_random)};
    end
    pix_holding = valid_next;
    if (valid_next && pix_ready === 1'b1) begin
      pix_holding = 1'b0;
      progress();
      stream_beat++;
      if (stream_beat == frame_beats[stream_frame]) begin
        frame_end_cycle[stream_frame] = cycle + 1;
        stream_frame++;
        stream_beat = 0;
        tail_left = TAIL_HOLD_CYCLES;
      end
    end
    pix_valid = valid_next;

    // frame_start
    start_next = 1'b0;
    if (drop_delay > 0) drop_delay--;
    if (frames_started < frames_queued && frames_in_flight < 2) begin
      start_next = 1'b1;
      frame_start_cycle[frames_started] = cycle;
      frame_start_ns[frames_started] = $realtime;
      frames_started++;
      frames_in_flight++;
    end else if (drop_armed && drop_delay == 0 && frames_in_flight == 2 && !done_now) begin
      start_next = 1'b1;
      drop_armed = 1'b0;
      drops_issued++;
      drops_since_reset++;
      $display("dropped frame_start issued at %0.1f ns", $realtime);
    end
    frame_start = start_next;
  endtask

  always @(negedge clk) begin
    if (bench_ready && !scan_en) frame_step();
  end

  // TILE PORT
  int          tiles_received;
  int          case_tile_base;
  int          stretch_left;
  int          stretches;
  bit          last_tile_valid;
  bit          last_tile_ready;
  logic [31:0] last_tile_data;

  function automatic bit tile_ready_next(input bit valid_now);
    if (stretch_left > 0) begin
      stretch_left--;
      progress();
      return 1'b0;
    end
    case (tile_mode)
      1: return next_random(tile_random) % 100 >= 15;
      3: return 1'b0;
      2: begin
        if (valid_now && stretches < 4 && next_random(tile_random) % 300 == 0) begin
          stretches++;
          stretch_left = 1000 + next_random(tile_random) % 3000;
          return 1'b0;
        end
        return next_random(tile_random) % 100 >= 30;
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic tile_step();
    bit          ready_next;
    bit          valid_now;
    logic [31:0] data_now;
    int          index;
    int          pixel;

    if (core_in_reset()) begin
      if (checks_on && tile_valid !== 1'b0) fail("tile_valid high during reset");
      tile_ready = next_random(tile_random) % 2 == 0;
      last_tile_valid = 1'b0;
      return;
    end

    valid_now = tile_valid === 1'b1;
    data_now = tile_data;
    if (checks_on) begin
      if ($isunknown(tile_valid)) fail("unknown value on tile_valid");
      if (valid_now && $isunknown(data_now)) fail($sformatf("unknown value on tile_data (%h)", data_now));
      if (last_tile_valid && !last_tile_ready) begin
        if (!valid_now) begin
          fail("tile_valid fell before its transfer");
        end else if (data_now !== last_tile_data) begin
          fail($sformatf("tile_data changed while stalled, %h to %h", last_tile_data, data_now));
        end
      end
    end

    ready_next = tile_ready_next(valid_now);
    if (valid_now && ready_next) begin
      index = tiles_received - case_tile_base;
      pixel = index / LANES;
      if (stray_check) fail($sformatf("tile beat %h with no flush running", data_now));
      if (compare_on && stall_from_end > 0 && index + stall_from_end + 1 == case_tiles) begin
        stretch_left = JOB_STALL_CYCLES;
        $display("tile_ready held low for %0d cycles from tile beat %0d", JOB_STALL_CYCLES, index + 1);
      end
      if (compare_on && index + 2 * LANES * TILE_PIXELS + 1 == case_tiles) flush_end_cycle = cycle;
      if (compare_on) begin
        if (index >= case_tiles) begin
          fail($sformatf("case %s: tile beat %0d beyond the %0d expected (data %h)", case_name, index, case_tiles, data_now));
        end else if (data_now !== tile_memory[index]) begin
          fail($sformatf("case %s: tile beat %0d, lane %0d pixel %0d (column %0d row %0d): expected %h got %h",
                         case_name, index, index % LANES, pixel % TILE_PIXELS, (pixel % TILE_PIXELS) % TILE_COLUMNS,
                         (pixel % TILE_PIXELS) / TILE_COLUMNS, tile_memory[index], data_now));
        end
      end
      tiles_received++;
      progress();
    end
    tile_ready = ready_next;
    last_tile_valid = valid_now;
    last_tile_ready = ready_next;
    last_tile_data = data_now;
  endtask

  always @(negedge clk) begin
    if (bench_ready && !scan_en) tile_step();
  end

  // WATCHDOG
  bit command_waiting;

  always @(posedge clk) begin
    if (bench_ready && !scan_en) begin
      if (frames_finished == frames_queued && !command_waiting) begin
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end
      if (idle_cycles > longint'(STALL_LIMIT)) begin
        fail($sformatf("watchdog: no progress for %0d cycles (frames queued %0d started %0d finished %0d, stream frame %0d beat %0d, tile beats %0d)",
                       STALL_LIMIT, frames_queued, frames_started, frames_finished, stream_frame, stream_beat, tiles_received));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    #(TIMEOUT_NS);
    $display("BENCH FAIL: time limit of %0.0f ns reached", TIMEOUT_NS);
    $finish;
  end

  // RING ENGINE
  // One packet at a time, driven at the falling edge of ring_clk. The bit
  // read back at a falling edge is the answer to the bit sent one cycle
  // earlier.
  bit [PACKET_BITS-1:0] ring_transmit;
  bit [PACKET_BITS-1:0] ring_receive;
  bit                   ring_request;
  bit                   ring_active;
  bit                   ring_aborted;
  int                   ring_position;
  int                   ring_idle_bits;
  int                   ring_packets;
  bit                   ring_last_data_armed;
  event                 ring_last_data;
  event                 ring_late_data;               // bit 47 driven, 125 ns before the edge that takes bit 49

  always @(negedge ring_clk) begin
    logic answer;

    if (bench_ready && !test_mode) begin
      answer = ring_out;
      if (!ring_rst_n) begin
        if (checks_on && answer !== 1'b0) fail("ring_out not 0 during ring reset");
        if (ring_active) begin
          ring_active = 1'b0;
          ring_aborted = 1'b1;
          ring_packets++;
        end
        ring_in = 1'b0;
        ring_idle_bits++;
      end else if (ring_active) begin
        ring_receive[ring_position-1] = answer;
        if (ring_position == PACKET_BITS) begin
          ring_active = 1'b0;
          ring_in = 1'b0;
          ring_idle_bits = 1;
          ring_packets++;
          progress();
        end else begin
          ring_in = ring_transmit[ring_position];
          if (ring_position == LAST_DATA_BIT) ring_last_data_armed = 1'b1;
          if (ring_position == LAST_DATA_BIT - 2) -> ring_late_data;
          ring_position++;
        end
      end else begin
        if (checks_on && !ring_in_reset() && ring_idle_bits >= 1 && answer !== 1'b0) begin
          fail($sformatf("ring_out is %b on an idle line", answer));
        end
        if (ring_request && ring_idle_bits >= 3 && !ring_in_reset()) begin
          ring_request = 1'b0;
          ring_active = 1'b1;
          ring_aborted = 1'b0;
          ring_receive = '0;
          ring_in = ring_transmit[0];
          ring_position = 1;
          ring_idle_bits = 0;
        end else begin
          ring_in = 1'b0;
          ring_idle_bits++;
        end
      end
    end
  end

  real ring_last_data_ns = 0.0;

  always @(posedge ring_clk) begin
    if (ring_last_data_armed) begin
      ring_last_data_armed = 1'b0;
      ring_last_data_ns = $realtime;
      -> ring_last_data;
    end
  end

  // One packet, no retry. Header bits always pass unchanged, and so does D
  // unless the node answers a read.
  task automatic ring_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output bit acknowledge, output logic [31:0] read_data, output bit aborted);
    int count;

    ring_transmit = '0;
    ring_transmit[0] = 1'b1;
    ring_transmit[1] = write;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      ring_transmit[2 + bit_index] = address[7 - bit_index];
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      ring_transmit[18 + bit_index] = write ? data[31 - bit_index] : 1'b0;
    end
    count = ring_packets;
    ring_request = 1'b1;
    wait (ring_packets != count);

    aborted = ring_aborted;
    acknowledge = ring_receive[50] && !aborted;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      read_data[31 - bit_index] = ring_receive[18 + bit_index];
    end
    if (!aborted && checks_on) begin
      if ($isunknown(ring_receive)) fail("unknown bit read back from ring_out");
      if (ring_receive[17:0] !== ring_transmit[17:0]) begin
        fail($sformatf("ring packet header came back as %b, sent %b", ring_receive[17:0], ring_transmit[17:0]));
      end
      if ((write || !acknowledge) && ring_receive[49:18] !== ring_transmit[49:18]) begin
        fail($sformatf("ring data to address %h came back changed: %h", address, read_data));
      end
      if (address[7:6] != 2'b00 && acknowledge) begin
        fail($sformatf("packet to address %h of another node was acknowledged", address));
      end
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    bit          acknowledge;
    bit          aborted;
    logic [31:0] read_data;

    for (int attempt = 0; attempt < RING_RETRIES; attempt++) begin
      ring_transfer(1'b1, address, data, acknowledge, read_data, aborted);
      if (acknowledge) return;
    end
    fail($sformatf("ring write of %h to %h not acknowledged after %0d packets", data, address, RING_RETRIES));
  endtask

  // Only the first cycles after a core reset may see K = 0.
  task automatic ring_read(input logic [7:0] address, input int attempts, output logic [31:0] read_data);
    bit acknowledge;
    bit aborted;

    for (int attempt = 0; attempt < attempts; attempt++) begin
      ring_transfer(1'b0, address, 32'h0, acknowledge, read_data, aborted);
      if (acknowledge) return;
    end
    fail($sformatf("ring read of %h not acknowledged", address));
    read_data = 'x;
  endtask

  task automatic ring_check(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] read_data;

    ring_read(address, 1, read_data);
    if ((read_data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, read_data, expected, mask));
    end
  endtask

  // REGISTER MODEL
  logic [7:0]  rw_address [RW_REGISTERS];
  logic [31:0] rw_mask [RW_REGISTERS];
  logic [31:0] rw_default [RW_REGISTERS];
  logic [31:0] rw_shadow [RW_REGISTERS];

  function automatic void register_table();
    rw_address[0] = REG_CONTROL;
    rw_mask[0] = 32'h0000_000F;
    rw_default[0] = 32'h0000_0008;
    rw_address[1] = REG_MIN_WEIGHT;
    rw_mask[1] = 32'h00FF_FFFF;
    rw_default[1] = 32'h0000_0800;
    for (int lane = 0; lane < LANES; lane++) begin
      rw_address[2 + lane] = 8'h08 + 8'(lane);
      rw_mask[2 + lane] = 32'hFFFF_FFFF;
      rw_default[2 + lane] = 32'h0;
    end
    for (int term = 0; term < 7; term++) begin
      rw_address[6 + term] = 8'h10 + 8'(term);
      rw_mask[6 + term] = 32'h00FF_FFFF;
      rw_default[6 + term] = 32'h0;
      rw_address[13 + term] = 8'h18 + 8'(term);
      rw_mask[13 + term] = 32'h00FF_FFFF;
      rw_default[13 + term] = 32'h0;
    end
    for (int index = 0; index < RW_REGISTERS; index++) begin
      rw_shadow[index] = rw_default[index];
    end
  endfunction

  function automatic void shadow_defaults();
    for (int index = 0; index < RW_REGISTERS; index++) begin
      rw_shadow[index] = rw_default[index];
    end
  endfunction

  // A fresh value that differs from the register's default and its
  // present value in the bits that it keeps.
  function automatic logic [31:0] fresh_value(input int index);
    logic [31:0] value;
    for (int attempt = 0; attempt < 16; attempt++) begin
      value = next_random(main_random);
      if (index == 0) value = 32'(next_random(main_random) % 9);
      if ((value & rw_mask[index]) != rw_default[index] && (value & rw_mask[index]) != (rw_shadow[index] & rw_mask[index])) break;
    end
    return value;
  endfunction

  // Every register against the model, with unused and foreign addresses.
  task automatic check_registers(input string what);
    logic [31:0] read_data;
    bit          acknowledge;
    bit          aborted;

    ring_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    ring_write(REG_ID, ~ID_VALUE);
    ring_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ", ID after a write"});
    for (int index = 0; index < RW_REGISTERS; index++) begin
      ring_check(rw_address[index], rw_shadow[index], 32'hFFFF_FFFF, what);
    end
    ring_check(REG_STATUS, {31'h0, drops_since_reset > 0}, 32'hFFFF_FEFF, what);
    ring_check(REG_DROP_COUNT, 32'(drops_since_reset) & 32'hFFFF, 32'hFFFF_FFFF, what);
    ring_check(REG_FRAME_COUNT, 32'(frames_since_reset), 32'hFFFF_FFFF, what);
    ring_check(8'h06, 32'h0, 32'hFFFF_FFFF, {what, ", unused address"});
    ring_check(8'h3F, 32'h0, 32'hFFFF_FFFF, {what, ", unused address"});
    ring_transfer(1'b0, 8'hC4, 32'h0, acknowledge, read_data, aborted);
    if (acknowledge || read_data !== 32'h0) fail($sformatf("%s: read for another node answered (K %b, D %h)", what, acknowledge, read_data));
    ring_transfer(1'b1, 8'h44, 32'hA5A5_0F0F, acknowledge, read_data, aborted);
  endtask

  task automatic write_register(input int index, input logic [31:0] value);
    ring_write(rw_address[index], value);
    rw_shadow[index] = value & rw_mask[index];
  endtask

  // RESETS
  real core_reset_from_ns = 0.0;
  real core_reset_to_ns = 0.0;

  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    core_reset_from_ns = $realtime;
    #(length_ns);
    rst_n = 1'b1;
    wait (core_edges == 2);
    core_reset_to_ns = $realtime;
  endtask

  // clk is parked low from before rst_n falls until after it rises, which
  // the interface allows. No edge then reloads a flop from its neighbours, so
  // only the asynchronous reset clears state.
  task automatic held_clock_core_reset();
    clk_run = 1'b0;
    wait (clk_parked);
    rst_n = 1'b0;
    core_reset_from_ns = $realtime;
    discard_frames();
    #(CORE_RESET_NS);
    if (pix_ready !== 1'b0 || tile_valid !== 1'b0 || frame_done !== 1'b0) begin
      fail($sformatf("pix_ready (%b), tile_valid (%b) or frame_done (%b) not low in a reset with clk stopped", pix_ready, tile_valid, frame_done));
    end
    rst_n = 1'b1;
    #(period_ns / 4.0);
    clk_run = 1'b1;
    wait (test_mode || core_edges == 2);
    core_reset_to_ns = $realtime;
  endtask

  task automatic ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    wait (ring_edges == 2);
  endtask

  function automatic real ring_reset_ns();
    real length;
    length = 6.0 * RING_HALF_NS;
    if (4.0 * period_ns > length) length = 4.0 * period_ns;
    return length + 0.5;
  endfunction

  // kind: 0 core, 1 ring, 2 both at once, each at its minimum length
  // A first frame can be queued so that its frame_start lands in the first
  // cycle after the core reset ends.
  task automatic apply_reset(input int kind, input bit queue_first);
    case (kind)
      0: begin
        core_reset(CORE_RESET_NS);
        if (queue_first) queue_case_frames(1);
      end
      1: ring_reset(ring_reset_ns());
      default: begin
        fork
          begin
            core_reset(CORE_RESET_NS);
            if (queue_first) queue_case_frames(1);
          end
          ring_reset(ring_reset_ns());
        join
      end
    endcase
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    string path;
    int    file;
    int    frames;
    int    last_frames;
    int    offset;

    case_name = name;
    foreach (command_memory[index]) command_memory[index] = {8'hFF, 72'h0};
    path = {"tests/cases/", name, ".cmd.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: case file %s missing", path);
      $finish;
    end
    $fclose(file);
    $readmemh(path, command_memory);
    path = {"tests/cases/", name, ".pix.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: case file %s missing", path);
      $finish;
    end
    $fclose(file);
    $readmemh(path, pixel_memory);
    path = {"tests/cases/", name, ".tile.hex"};
    foreach (tile_memory[index]) tile_memory[index] = 32'h0;
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(path, tile_memory);
    end

    // end command and a consistency check of the stream against the tiles
    case_end_index = COMMAND_WORDS;
    frames = 0;
    last_frames = 0;
    offset = 0;
    for (int index = 0; index < COMMAND_WORDS; index++) begin
      if (command_memory[index][79:72] == 8'h03) begin
        if (pixel_memory[offset + 1][49]) last_frames++;
        offset += int'(command_memory[index][31:0]);
        frames++;
      end
      if (command_memory[index][79:72] == 8'h00) begin
        case_end_index = index;
        case_tiles = command_memory[index][31:0];
        break;
      end
    end
    if (case_end_index == COMMAND_WORDS) begin
      $display("BENCH FAIL: case %s has no end command", name);
      $finish;
    end
    if (case_tiles != last_frames * LANES * TILE_PIXELS) begin
      fail($sformatf("case %s: end command expects %0d tile beats, %0d frames have LAST", name, case_tiles, last_frames));
    end
    $display("case %s: %0d commands, %0d frames, %0d pixel beats, %0d tile beats", name, case_end_index + 1, frames, offset, case_tiles);
  endtask

  // Queue every frame of the loaded case without running its commands.
  task automatic queue_case_frames(input int limit);
    int offset;
    int frames;

    offset = 0;
    frames = 0;
    for (int index = 0; index < case_end_index && frames < limit; index++) begin
      if (command_memory[index][79:72] == 8'h03) begin
        queue_frame(offset, command_memory[index][31:0]);
        offset += int'(command_memory[index][31:0]);
        frames++;
      end
    end
  endtask

  // Queue one frame of the loaded case, counted from 0.
  task automatic queue_case_frame(input int number);
    int offset;
    int frames;

    offset = 0;
    frames = 0;
    for (int index = 0; index < case_end_index; index++) begin
      if (command_memory[index][79:72] == 8'h03) begin
        if (frames == number) begin
          queue_frame(offset, command_memory[index][31:0]);
          return;
        end
        offset += int'(command_memory[index][31:0]);
        frames++;
      end
    end
    fail($sformatf("case %s has no frame %0d", case_name, number));
  endtask

  task automatic wait_frames_finished();
    command_waiting = 1'b1;
    wait (frames_finished == frames_queued);
    command_waiting = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // COMMAND LIST
  task automatic run_case(input string name);
    logic [79:0] command;
    logic [7:0]  opcode;
    logic [7:0]  address;
    logic [63:0] value;
    int unsigned pixel_cursor;
    int          done_base;
    logic [31:0] read_data;

    load_case(name);
    wait_frames_finished();
    case_tile_base = tiles_received;
    done_base = frames_finished;
    pixel_cursor = 0;
    compare_on = 1'b1;

    for (int index = 0; index <= case_end_index; index++) begin
      command = command_memory[index];
      opcode = command[79:72];
      address = command[71:64];
      value = command[63:0];
      case (opcode)
        8'h01: ring_write(address, value[31:0]);
        8'h02: begin
          ring_read(address, 1, read_data);
          if (read_data !== value[31:0]) begin
            fail($sformatf("case %s command %0d: register %h reads %h, expected %h", name, index, address, read_data, value[31:0]));
          end
          for (int slot = 0; slot < RW_REGISTERS; slot++) begin
            if (rw_address[slot] == address) rw_shadow[slot] = read_data & rw_mask[slot];
          end
        end
        8'h03: begin
          queue_frame(pixel_cursor, value[31:0]);
          pixel_cursor += value[31:0];
        end
        8'h04: begin
          command_waiting = 1'b1;
          wait (frames_finished - done_base >= int'(value[31:0]));
          command_waiting = 1'b0;
        end
        8'h05: begin
          command_waiting = 1'b1;
          wait (tiles_received - case_tile_base >= int'(value[31:0]));
          command_waiting = 1'b0;
        end
        8'h06: begin
          wait_frames_finished();
          checkpoint();
        end
        8'h00: begin
          wait_frames_finished();
          command_waiting = 1'b1;
          wait (tiles_received - case_tile_base >= int'(value[31:0]));
          command_waiting = 1'b0;
          tile_mode = 0;
          wait_cycles(300);
          if (tiles_received - case_tile_base != int'(value[31:0])) begin
            fail($sformatf("case %s: %0d tile beats received, %0d expected", name, tiles_received - case_tile_base, value[31:0]));
          end
        end
        default: fail($sformatf("case %s command %0d: unknown opcode %h", name, index, opcode));
      endcase
    end
    compare_on = 1'b0;

    // end-of-case status
    ring_check(REG_STATUS, {31'h0, drops_since_reset > 0}, 32'h0000_0031, {"end of case ", name});
    ring_check(REG_DROP_COUNT, 32'(drops_since_reset) & 32'hFFFF, 32'hFFFF_FFFF, {"end of case ", name});
    ring_check(REG_FRAME_COUNT, 32'(frames_since_reset), 32'hFFFF_FFFF, {"end of case ", name});
    $display("case %s: %0d tile beats compared, %0d frames", name, tiles_received - case_tile_base, frames_finished - done_base);
  endtask

  // CHECKPOINT ACTIONS
  task automatic checkpoint();
    case (checkpoint_mode)
      1: begin
        $display("checkpoint: core reset at %0.1f ns", $realtime);
        core_reset(CORE_RESET_NS);
        shadow_defaults();
      end
      2: scan_burst();
      default: ;
    endcase
  endtask

  // scan_en moves only with clk parked low for QUIET_NS on both sides. The
  // functional state is garbage afterwards, so both domains are reset with
  // the clocks still parked and the checks stay off until then.
  logic [63:0] burst_memory [BURST_WORDS];

  // The first frame of the short case, which fits in BURST_WORDS.
  function automatic int load_burst_frame();
    int beats;
    $readmemh("tests/cases/short.pix.hex", burst_memory);
    beats = HEADER_BEATS;
    for (int lane = 0; lane < LANES; lane++) begin
      beats += 16 * int'(burst_memory[3 + lane][38:32]);
    end
    return beats;
  endfunction

  task automatic scan_burst();
    real shift_from_ns;
    int  burst_beats;
    int  burst_beat;

    $display("checkpoint: scan shift of %0d cycles at %0.1f ns", SHIFT_CYCLES, $realtime);
    stop_clocks();
    checks_on = 1'b0;
    #(QUIET_NS);
    test_mode = 1'b1;
    #(QUIET_NS);
    scan_en = 1'b1;
    #(QUIET_NS);

    // A whole frame also goes through the functional ports. In RTL, which
    // has no chains, the lanes take it and would write their window banks
    // and accumulators if the SRAMs were not held off during the shift.
    burst_beats = load_burst_frame();
    burst_beat = 0;
    tile_ready = 1'b1;
    clk_half_ns = SHIFT_HALF_NS;
    shift_from_ns = $realtime;
    for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
      scan_in = {SCAN_CHAINS{shift[1]}};
      frame_start = shift == 0;
      pix_valid = shift > 0 && burst_beat < burst_beats;
      pix_data = pix_valid ? burst_memory[burst_beat] : '0;
      #(SHIFT_HALF_NS);
      if (pix_valid && pix_ready === 1'b1) burst_beat++;
      clk = 1'b1;
      #(SHIFT_HALF_NS) clk = 1'b0;
      if ($isunknown(scan_out)) fail($sformatf("unknown value on scan_out in shift cycle %0d", shift));
    end
    scan_in = '0;
    frame_start = 1'b0;
    pix_valid = 1'b0;
    $display("shift burst: %0d of the frame's %0d beats taken", burst_beat, burst_beats);
    $display("FIGURE shift_from_ns %0.0f", shift_from_ns);
    $display("FIGURE shift_to_ns %0.0f", $realtime);

    #(QUIET_NS);
    scan_en = 1'b0;
    #(QUIET_NS);
    test_mode = 1'b0;
    #(QUIET_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_half_ns = period_ns / 2.0;
    #(QUIET_NS);
    clk_run = 1'b1;
    ring_clk_run = 1'b1;
    fork
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        wait (core_edges == 2);
      end
      begin
        #(ring_reset_ns());
        ring_rst_n = 1'b1;
        wait (ring_edges == 2);
      end
    join
    shadow_defaults();
    checks_on = 1'b1;
  endtask

  // RESET RUNS
  task automatic random_writes(input int count);
    int index;
    for (int write = 0; write < count; write++) begin
      index = next_random(main_random) % RW_REGISTERS;
      write_register(index, fresh_value(index));
    end
  endtask

  // After a ring reset alone a write that was crossing may have landed or
  // not, but it must not land later. After a core reset the register is at
  // its default unless the write's last data bit came after the reset ended
  // and was acknowledged, in which case it must have landed.
  task automatic settle_register(input int index, input logic [31:0] previous, input logic [31:0] written, input int kind,
                                 input bit acknowledge, input real last_data_ns, input string what);
    logic [31:0] read_data;
    logic [31:0] mask;
    bit          after_reset;
    bit          before_reset;

    mask = rw_mask[index];
    ring_read(rw_address[index], 4, read_data);
    if (kind == 1) begin
      if ((read_data & mask) !== (previous & mask) && (read_data & mask) !== (written & mask)) begin
        fail($sformatf("%s: register %h reads %h, neither %h from before nor %h written", what, rw_address[index], read_data, previous & mask, written & mask));
      end
      rw_shadow[index] = read_data & mask;
    end else begin
      after_reset = last_data_ns > core_reset_to_ns;
      before_reset = last_data_ns < core_reset_from_ns;
      if (acknowledge && !before_reset && !after_reset) begin
        fail($sformatf("%s: write to %h acknowledged, its last data bit came %0.1f ns after rst_n fell", what, rw_address[index], last_data_ns - core_reset_from_ns));
      end
      if (after_reset && acknowledge) begin
        if ((read_data & mask) !== (written & mask)) begin
          fail($sformatf("%s: acknowledged write after the reset, register %h reads %h, written %h", what, rw_address[index], read_data, written & mask));
        end
      end else if (before_reset || !acknowledge) begin
        if ((read_data & mask) !== (rw_default[index] & mask)) begin
          fail($sformatf("%s: register %h reads %h after a core reset, default %h", what, rw_address[index], read_data, rw_default[index]));
        end
      end else if ((read_data & mask) !== (rw_default[index] & mask) && (read_data & mask) !== (written & mask)) begin
        fail($sformatf("%s: register %h reads %h, neither the default %h nor %h written", what, rw_address[index], read_data, rw_default[index], written & mask));
      end
      rw_shadow[index] = read_data & mask;
    end
  endtask

  // RING WRITE AGAINST A CORE RESET
  // rst_n falls at points spread over the two ring_clk cycles before the edge
  // that takes a write's last data bit. Every such write must come back with
  // K = 0 and leave the register at its default.
  task automatic ring_ack_reset_sweep();
    bit          acknowledge;
    bit          aborted;
    logic [31:0] read_data;
    logic [31:0] value;
    real         lead_ns;
    int          refused;

    refused = 0;
    for (int point = 0; point < ACK_SWEEP_POINTS; point++) begin
      lead_ns = 2.0 * 2.0 * RING_HALF_NS * (real'(point) + 0.5) / real'(ACK_SWEEP_POINTS);
      value = fresh_value(1);
      fork
        ring_transfer(1'b1, REG_MIN_WEIGHT, value, acknowledge, read_data, aborted);
        begin
          @(ring_late_data);
          #(5.0 * RING_HALF_NS - lead_ns);
          core_reset(CORE_RESET_NS);
        end
      join
      shadow_defaults();
      if (ring_last_data_ns <= core_reset_from_ns || ring_last_data_ns - core_reset_from_ns > lead_ns + 0.01) begin
        fail($sformatf("ring write sweep point %0d: rst_n fell %0.2f ns before the last data bit, %0.2f ns intended",
                       point, ring_last_data_ns - core_reset_from_ns, lead_ns));
      end
      if (acknowledge) begin
        fail($sformatf("ring write with rst_n falling %0.2f ns before its last data bit came back with K = 1", lead_ns));
      end else begin
        refused++;
      end
      ring_check(REG_MIN_WEIGHT, rw_default[1], 32'hFFFF_FFFF, $sformatf("write refused with rst_n falling %0.2f ns before its last data bit", lead_ns));
    end
    $display("ring write sweep: %0d of %0d writes met by a core reset came back with K = 0", refused, ACK_SWEEP_POINTS);
  endtask

  // CORE RESET AGAINST WRITE-BACKS
  // rst_n falls at points spread over one clk cycle while the lanes resample,
  // each lane taking a write-back in about one cycle of seven. The co-adder's
  // pin assertion fails the run if an accumulator input then changes between
  // rising clk edges.
  task automatic writeback_reset_sweep();
    real fraction;

    for (int point = 0; point < WRITEBACK_RESETS; point++) begin
      load_case("short");
      queue_case_frames(MAX_FRAMES);
      wait_cycles(400 + next_random(main_random) % 800);
      @(posedge clk);
      fraction = period_ns * (real'(point) + 0.5) / real'(WRITEBACK_RESETS);
      #(fraction);
      core_reset(CORE_RESET_NS);
      shadow_defaults();
    end
    $display("write-back reset sweep: %0d core resets while resampling, %0.3f ns apart in the clk cycle", WRITEBACK_RESETS, period_ns / real'(WRITEBACK_RESETS));
  endtask

  task automatic reset_run(input int kind);
    string       kind_name;
    int          delay;
    int          target;
    int          other;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] read_data;
    bit          acknowledge;
    bit          aborted;
    real         fraction;
    real         last_data_ns;
    int          acknowledged;

    kind_name = kind == 0 ? "core reset" : kind == 1 ? "ring reset" : "core and ring reset";
    bogus_starts = kind != 1;

    // random start state and a reset in mid-traffic
    load_case("short");
    random_writes(1 + next_random(main_random) % 4);
    queue_case_frames(MAX_FRAMES);
    wait_cycles(200 + next_random(main_random) % 4000);
    target = next_random(main_random) % RW_REGISTERS;
    previous = rw_shadow[target];
    value = fresh_value(target);
    delay = next_random(main_random) % 400;
    $display("%s in mid-traffic after %0d cycles into a write of %h", kind_name, delay, rw_address[target]);
    fork
      ring_transfer(1'b1, rw_address[target], value, acknowledge, read_data, aborted);
      begin
        wait_cycles(delay);
        apply_reset(kind, 1'b1);
      end
    join
    if (kind != 1) shadow_defaults();
    last_data_ns = ring_last_data_ns;

    // first cycle after the reset: a frame on the core side, a read on the ring side
    ring_read(REG_ID, kind == 1 ? 1 : 4, read_data);
    if (read_data !== ID_VALUE) fail($sformatf("first read after the %s: ID reads %h", kind_name, read_data));
    if (kind != 1) begin
      command_waiting = 1'b1;
      wait (stream_frame == frames_queued);
      command_waiting = 1'b0;
      $display("first frame_start driven %0.1f ns after the core reset ended", frame_start_ns[frames_queued - 1] - core_reset_to_ns);
      if (frame_start_ns[frames_queued - 1] - core_reset_to_ns > period_ns) fail("first frame_start missed the first cycle after the reset");
    end
    wait_frames_finished();
    wait_cycles(400);
    settle_register(target, previous, value, kind, acknowledge, last_data_ns, {"write hit by the ", kind_name});
    check_registers({"after the ", kind_name, " in mid-traffic"});

    // a write that meets the reset at every clk cycle of its crossing
    acknowledged = 0;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      target = next_random(main_random) % RW_REGISTERS;
      other = (target + 1 + next_random(main_random) % (RW_REGISTERS - 1)) % RW_REGISTERS;
      previous = rw_shadow[target];
      value = fresh_value(target);

      // An extra read on odd offsets changes the parity of the handshake
      // toggles, so both toggle states meet the reset.
      if (offset % 2 == 1) ring_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "read before the hit write");
      fraction = period_ns * real'(next_random(main_random) % 1000) / 1000.0;
      fork
        ring_transfer(1'b1, rw_address[target], value, acknowledge, read_data, aborted);
        begin
          @(ring_last_data);
          wait_cycles(offset);
          #(fraction);
          apply_reset(kind, 1'b0);
        end
      join
      if (kind != 1) shadow_defaults();
      last_data_ns = ring_last_data_ns;
      if (acknowledge) acknowledged++;
      write_register(other, fresh_value(other));
      settle_register(target, previous, value, kind, acknowledge, last_data_ns, $sformatf("%s %0d cycles after the last data bit", kind_name, offset));
      ring_check(rw_address[other], rw_shadow[other], 32'hFFFF_FFFF, $sformatf("first write after the %s at offset %0d", kind_name, offset));
    end

    $display("%s sweep: %0d offsets, %0d writes acknowledged before the reset", kind_name, SWEEP_OFFSETS, acknowledged);

    // a write inside a long core reset is refused and has no effect
    if (kind != 1) begin
      target = next_random(main_random) % RW_REGISTERS;
      rst_n = 1'b0;
      #(4.0 * RING_HALF_NS * 2.0);
      ring_transfer(1'b1, rw_address[target], fresh_value(target), acknowledge, read_data, aborted);
      if (acknowledge) fail("ring write acknowledged while the core is in reset");
      ring_transfer(1'b0, REG_ID, 32'h0, acknowledge, read_data, aborted);
      if (acknowledge) fail("ring read acknowledged while the core is in reset");
      rst_n = 1'b1;
      wait (core_edges == 2);
      shadow_defaults();
      settle_register(target, 32'h0, 32'h0, 0, 1'b0, 0.0, "write during a core reset");
    end

    // the short case from a reset, exactly
    check_registers({"after the ", kind_name, " sweep"});
    if (kind == 1) begin
      for (int index = 0; index < RW_REGISTERS; index++) write_register(index, rw_default[index]);
    end
    apply_reset(kind, 1'b0);
    if (kind != 1) shadow_defaults();
    if (kind == 1) begin
      run_case("short");
    end else begin
      // The lanes offer a flushed word every second cycle while it is not
      // taken, so the core reset run hits both cycles, and then once more
      // with clk stopped. Each try starts from a plain reset, which keeps the
      // lanes' timing the same.
      for (int attempt = 0; attempt < (kind == 0 ? 3 : 1); attempt++) begin
        if (attempt > 0) begin
          apply_reset(kind, 1'b0);
          shadow_defaults();
        end
        if (attempt < 2) begin
          stalled_flush_reset(kind, attempt, 1'b0);
        end else begin
          stalled_flush_reset(kind, HELD_RESET_PHASE, 1'b1);
        end
        run_case("short");
      end
    end
    if (kind == 0) begin
      checkpoint_mode = 1;
      run_case("resume");
      done_pulse_reset();
      ring_ack_reset_sweep();
      writeback_reset_sweep();
    end
  endtask

  // A frame of the short case flushes into a tile port held at not ready
  // until every lane retries its flushed word, and the reset hits it there.
  // Afterwards no tile beat may come until the next case's own flush.
  // With clk held, tile_ready stays low through the last falling edge, so that
  // edge cannot count a transfer ahead of the reset.
  task automatic stalled_flush_reset(input int kind, input int phase, input bit clock_held);
    load_case("short");
    tile_mode = 3;
    queue_case_frames(1);
    command_waiting = 1'b1;
    @(posedge clk iff tile_valid === 1'b1);
    wait_cycles(FLUSH_RESET_CYCLES + phase);
    command_waiting = 1'b0;
    if (clock_held) begin
      clk_run = 1'b0;
      wait (clk_parked);
    end
    #(period_ns / 4.0);
    $display("reset with the flush held back by tile_ready at %0.1f ns%s", $realtime, clock_held ? ", clk stopped" : "");
    tile_mode = 0;
    stray_check = 1'b1;
    if (clock_held) begin
      held_clock_core_reset();
    end else begin
      apply_reset(kind, 1'b0);
    end
    shadow_defaults();
    wait_cycles(300);
    stray_check = 1'b0;
  endtask

  // CORE RESET ON A DONE PULSE
  // test_mode moves only with both clocks parked for QUIET_NS on each side.
  // Both domains are then reset, because the ring domain changes its clock.
  task automatic switch_test_mode(input bit value);
    stop_clocks();
    #(QUIET_NS);
    test_mode = value;
    #(QUIET_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_from_ns = $realtime;
    clk_run = 1'b1;
    ring_clk_run = 1'b1;
    fork
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        wait (core_edges == 2);
      end
      begin
        #(ring_reset_ns());
        ring_rst_n = 1'b1;
        wait (ring_edges == 2);
      end
    join
    core_reset_to_ns = $realtime;
    shadow_defaults();
  endtask

  // Capture mode bypasses the reset synchronizer, so the band's done pipe
  // leaves reset at the first clk edge, together with the lanes. A reset with
  // clk stopped right after lane 0's done edge then shows at frame_done if the
  // lane kept its done output through the reset.
  // The case runs on the registers' reset values, since the ring engine is off
  // in capture mode.
  task automatic done_pulse_reset();
    int          calibration;
    int          target_frame;
    longint      latency;
    longint      target;
    logic [31:0] read_data;

    load_case("done_reset");

    // Without the synchronizer a frame_start left high by the reset's random
    // pulses would be taken at the first edge, so those pulses stay off here.
    bogus_starts = 1'b0;
    switch_test_mode(1'b1);
    tile_mode = 0;
    gap_percent = 0;
    hold_tail = 1'b1;
    tail_left = TAIL_HOLD_CYCLES;
    case_tile_base = tiles_received;
    compare_on = 1'b1;

    // Every lane but lane 0 has finished before the held last beat goes in,
    // so lane 0's done edge is DONE_PORT_CYCLES ahead of frame_done.
    calibration = frames_queued;
    queue_case_frame(0);
    wait_frames_finished();
    latency = frame_done_cycle[calibration] - frame_end_cycle[calibration];
    $display("done_reset: last beat to frame_done %0d cycles, to lane 0's done edge %0d", latency, latency - DONE_PORT_CYCLES);

    // same frame shape, clk stopped after that edge and the core reset
    target_frame = frames_queued;
    queue_case_frame(1);
    command_waiting = 1'b1;
    wait (stream_frame > target_frame);
    command_waiting = 1'b0;
    target = frame_end_cycle[target_frame] + latency - DONE_PORT_CYCLES;
    if (target <= cycle) fail($sformatf("done_reset: lane 0's done edge %0d has passed at cycle %0d", target, cycle));
    wait_cycles(int'(target - cycle));
    $display("done_reset: core reset at %0.1f ns, clk stopped after the edge %0d cycles past the last beat",
             $realtime, target - frame_end_cycle[target_frame]);
    held_clock_core_reset();

    // frame_start at the first falling edge after the reset, then a whole co-add
    queue_case_frame(2);
    wait_frames_finished();
    command_waiting = 1'b1;
    wait (tiles_received - case_tile_base >= case_tiles);
    command_waiting = 1'b0;
    wait_cycles(300);
    if (tiles_received - case_tile_base != case_tiles) begin
      fail($sformatf("case done_reset: %0d tile beats received, %0d expected", tiles_received - case_tile_base, case_tiles));
    end
    if (frames_since_reset != 1) fail($sformatf("done_reset: %0d frame_done pulses after the reset, 1 expected", frames_since_reset));
    $display("case done_reset: %0d tile beats compared, %0d frame after the reset", tiles_received - case_tile_base, frames_since_reset);
    compare_on = 1'b0;
    hold_tail = 1'b0;

    switch_test_mode(1'b0);
    ring_read(REG_ID, 4, read_data);
    if (read_data !== ID_VALUE) fail($sformatf("first read after capture mode: ID reads %h", read_data));
    ring_check(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "after capture mode");
  endtask

  // THROUGHPUT
  // A frame counts when the previous one of its co-add was still in flight
  // at its start, so the gap between their frame_done pulses is one frame of
  // resampling. The peak window is taken from the co-add with the shortest
  // windows, over the intervals in which the following frame was loading.
  task automatic report_throughput(input int first_frame, input int last_frame);
    int     coadd [MAX_FRAMES];
    int     coadds;
    real    worst;
    real    mean;
    longint gap;
    longint total;
    longint longest;
    int     count;
    int     rows;
    int     peak_rows;
    real    from_ns;
    real    to_ns;
    real    peak_from;
    real    peak_to;

    coadds = 0;
    for (int frame = first_frame; frame < last_frame; frame++) begin
      if (frame_first[frame] || frame == first_frame) coadds++;
      coadd[frame] = coadds - 1;
    end

    worst = 0.0;
    peak_rows = WINDOW_ROWS + 1;
    peak_from = 0.0;
    peak_to = 0.0;
    for (int group = 0; group < coadds; group++) begin
      total = 0;
      longest = 0;
      count = 0;
      rows = 0;
      from_ns = 0.0;
      to_ns = 0.0;
      for (int frame = first_frame + 1; frame < last_frame; frame++) begin
        if (coadd[frame] == group && coadd[frame - 1] == group && frame_start_cycle[frame] < frame_done_cycle[frame - 1]) begin
          gap = frame_done_cycle[frame] - frame_done_cycle[frame - 1];
          total += gap;
          if (gap > longest) longest = gap;
          count++;
          if (frame_rows[frame] > rows) rows = frame_rows[frame];
          if (frame + 1 < last_frame && frame_start_cycle[frame + 1] < frame_done_cycle[frame]) begin
            if (from_ns == 0.0) from_ns = frame_done_ns[frame - 1];
            to_ns = frame_done_ns[frame];
          end
        end
      end
      if (count > 0) begin
        mean = real'(total) / real'(count) / real'(TILE_PIXELS);
        $display("quad_cycles %0d-row co-add: %0.3f mean, %0.3f worst, over %0d frame intervals",
                 rows, mean, real'(longest) / real'(TILE_PIXELS), count);
        if (mean > worst) worst = mean;
        if (to_ns > 0.0 && rows < peak_rows) begin
          peak_rows = rows;
          peak_from = from_ns;
          peak_to = to_ns;
        end
      end
    end
    if (worst == 0.0) begin
      fail("no back-to-back frames to measure throughput on");
    end else begin
      $display("FIGURE quad_cycles %0.3f", worst);
    end
    $display("FIGURE taps %0d", TAPS);
    if (peak_to > 0.0) begin
      $display("peak window in the %0d-row co-add", peak_rows);
      $display("FIGURE peak_from_ns %0.0f", peak_from);
      $display("FIGURE peak_to_ns %0.0f", peak_to);
    end else begin
      fail("no frame interval with refill running for the peak window");
    end
  endtask

  // MAIN
  initial begin
    int          first_frame;
    logic [31:0] read_data;

    // every bench variable starts defined
    bench_ready = 1'b0;
    checks_on = 1'b0;
    compare_on = 1'b0;
    stray_check = 1'b0;
    stall_from_end = 0;
    flush_end_cycle = 0;
    error_count = 0;
    cycle = 0;
    core_edges = 0;
    ring_edges = 0;
    frames_queued = 0;
    frames_started = 0;
    frames_finished = 0;
    frames_in_flight = 0;
    stream_frame = 0;
    stream_beat = 0;
    pix_holding = 1'b0;
    done_seen = 1'b0;
    drop_armed = 1'b0;
    drop_delay = 0;
    drops_issued = 0;
    drops_since_reset = 0;
    frames_since_reset = 0;
    bogus_starts = 1'b0;
    hold_tail = 1'b0;
    tail_left = TAIL_HOLD_CYCLES;
    idle_cycles = 0;
    command_waiting = 1'b0;
    tiles_received = 0;
    case_tile_base = 0;
    case_tiles = 0;
    stretch_left = 0;
    stretches = 0;
    last_tile_valid = 1'b0;
    last_tile_ready = 1'b0;
    last_tile_data = '0;
    ring_transmit = '0;
    ring_receive = '0;
    ring_request = 1'b0;
    ring_active = 1'b0;
    ring_aborted = 1'b0;
    ring_position = 0;
    ring_idle_bits = 3;
    ring_packets = 0;
    ring_last_data_armed = 1'b0;
    checkpoint_mode = 0;
    tile_mode = 0;
    gap_percent = 0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pix_data = '0;
    pix_valid = 1'b0;
    tile_ready = 1'b0;
    frame_start = 1'b0;
    ring_in = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // run settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    main_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    pixel_random = 32'h85EB_CA6B ^ seed;
    tile_random = 32'hC2B2_AE35 ^ (seed << 3);
    ring_phase_ns = 3.3 + real'(next_random(main_random) % 4000) / 100.0;
    register_table();
    $display("test %s seed %0d clk %0.3f ns ring_clk phase %0.2f ns", test_name, seed, period_ns, ring_phase_ns);

    clk_half_ns = period_ns / 2.0;
    clk_run = 1'b1;
    ring_clk_run = 1'b1;
    clk_parked = 1'b1;
    ring_clk_parked = 1'b1;
    fork
      core_clock();
      ring_clock();
    join_none

    // power-on reset of both domains
    #(300.0);
    bench_ready = 1'b1;
    checks_on = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (core_edges == 2 && ring_edges == 2);

    case (test_name)
      "workload": begin
        first_frame = frames_queued;
        run_case(case_name);
        report_throughput(first_frame, frames_finished);
      end
      "edges", "badpix", "saturate": begin
        tile_mode = 1;
        gap_percent = 10;
        run_case(case_name);
      end
      "coadd_switch": begin
        tile_mode = 1;
        gap_percent = 10;
        drop_armed = 1'b1;
        drop_delay = next_random(main_random) % 1000;

        // The stall ends the first of the last three one-frame co-adds, so
        // the third one's flush job has to wait behind two others.
        stall_from_end = 2 * LANES * TILE_PIXELS + JOB_STALL_BEATS;
        run_case(case_name);
        $display("last co-add started %0d cycles before the third-last one's flush ended",
                 flush_end_cycle - frame_start_cycle[frames_finished - 1]);
        if (frame_start_cycle[frames_finished - 1] >= flush_end_cycle) fail("the last co-add started after the third-last one's flush");
        if (drops_issued != 1) fail("the extra frame_start was never issued");
        ring_check(REG_STATUS, 32'h1, 32'h1, "STATUS.DROP after the extra frame_start");
        ring_check(REG_DROP_COUNT, 32'h1, 32'hFFFF_FFFF, "DROP_COUNT after the extra frame_start");
        ring_write(REG_STATUS, 32'h1);
        drops_since_reset = 0;
        ring_check(REG_STATUS, 32'h0, 32'h1, "STATUS.DROP after writing 1");
        ring_check(REG_DROP_COUNT, 32'h1, 32'hFFFF_FFFF, "DROP_COUNT after clearing STATUS.DROP");
      end
      "flush_stall": begin
        tile_mode = 2;
        gap_percent = 30;
        run_case(case_name);
        if (stretches == 0) fail("no long tile_ready stall happened during the flush");
        $display("flush_stall: %0d long tile_ready stalls", stretches);
      end
      "reset_core": reset_run(0);
      "reset_ring": reset_run(1);
      "reset_both": reset_run(2);
      "shift": begin
        if (case_name == "shift") case_name = "resume";
        checkpoint_mode = 2;
        run_case(case_name);
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("cycles %0d, %0d tile beats, %0d frames, %0d ring packets", cycle, tiles_received, frames_finished, ring_packets);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
