// Pixel schedule, coordinate intake, frame queue and row scoreboard of one lane.
module rsmp_lane_ctrl
  import rsmp_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Frame parameters
  input  logic                                 frame_start,
  input  logic [FRAME_WEIGHT_WIDTH-1:0]        frame_weight_in,
  input  logic [6:0]                           frame_height_in,
  input  logic                                 frame_first_in,
  input  logic                                 frame_last_in,
  input  logic                                 frame_written,  // last accumulator write of a frame
  output logic                                 frame_done,

  // Accepted coordinates
  input  logic                                 coord_valid,
  input  logic [COORD_WIDTH-1:0]               coord_x,
  input  logic [COORD_WIDTH-1:0]               coord_y,
  input  logic                                 coord_skip,
  input  logic                                 map_ready_now,
  output logic                                 map_ready_next,

  // Window refill
  input  logic                                 unit_valid,
  input  logic [5:0]                           unit_row,
  input  logic                                 unit_last,
  output logic                                 refill,
  output logic [5:0]                           refill_row,

  // Slot step
  output logic                                 step_valid,
  output logic                                 step_read,
  output logic [2:0]                           step_row,
  output logic                                 step_half,
  output logic                                 step_skip,
  output logic                                 step_tag,
  output logic [5:0]                           pixel_column,
  output logic [5:0]                           pixel_row,
  output logic [5:0]                           frame_base,
  output logic [4:0]                           phase_x,
  output logic [4:0]                           phase_y,

  // Co-adder
  input  logic                                 token_free,
  output logic [1:0][FRAME_WEIGHT_WIDTH-1:0]   frame_weight,
  output logic [1:0]                           frame_first,
  output logic [1:0]                           frame_last
);

  localparam int ROW_CYCLES = (6 + TAPS - 1) / TAPS;
  localparam int COORD_DEPTH = 4;

  // FRAME QUEUE
  // Frames are tracked by two-bit sequence numbers whose bit 0 selects the entry.
  // Done never passes hold, written or load, hold never passes issue, and nothing passes alloc.
  logic [1:0][6:0] frame_height;
  logic [1:0][5:0] base;
  logic [5:0]      next_base;
  logic [1:0]      alloc_sequence;
  logic [1:0]      load_sequence;
  logic [1:0]      issue_sequence;   // frame of the next pixel
  logic [1:0]      hold_sequence;    // oldest frame still reading rows
  logic [1:0]      written_sequence;
  logic [1:0]      done_sequence;
  logic [1:0]      load_position;
  logic [1:0]      issue_position;
  logic [1:0]      hold_position;
  logic            load_entry;
  logic            issue_entry;
  logic            hold_entry;
  logic            load_pending;
  logic            issue_pending;
  logic [6:0]      rows_loaded;
  logic            load_complete;

  assign load_position = load_sequence - done_sequence;
  assign issue_position = issue_sequence - done_sequence;
  assign hold_position = hold_sequence - done_sequence;
  assign load_entry = load_sequence[0];
  assign issue_entry = issue_sequence[0];
  assign hold_entry = hold_sequence[0];
  assign load_pending = load_sequence != alloc_sequence;
  assign issue_pending = issue_sequence != alloc_sequence;
  assign load_complete = load_pending & (rows_loaded == frame_height[load_entry]);

  // A frame whose pixels never reach its last rows can finish its writes before its stream ends.
  // Its done waits for the stream, so the entry is not reused while beats still refer to it.
  assign frame_done = (written_sequence != done_sequence) & (load_sequence != done_sequence);

  // ROW SCOREBOARD
  // A row of a later frame may not overwrite a physical row of the frame still reading.
  logic [5:0] hold_offset;
  logic       row_in_use;
  logic       window_free;

  assign refill_row = base[load_entry] + unit_row;
  assign hold_offset = refill_row - base[hold_entry];
  assign row_in_use = (hold_position < load_position) & ({1'b0, hold_offset} < frame_height[hold_entry]);

  // PIXEL SLOT
  logic                   slot_active;
  logic [2:0]             slot_row;      // 6 marks the refill cycles
  logic                   slot_half;
  logic                   slot_skip;
  logic                   slot_tag;
  logic                   slot_last;     // last pixel of its frame
  logic [COORD_WIDTH-1:0] slot_x;
  logic [COORD_WIDTH-1:0] slot_y;
  logic                   slot_half_last;
  logic                   slot_end;

  assign slot_half_last = (ROW_CYCLES == 1) | slot_half;
  assign slot_end = slot_active & (slot_row == 3'd6) & slot_half_last;
  assign window_free = ~slot_active | (slot_row == 3'd6);

  assign refill = unit_valid & load_pending & ~load_complete & ~row_in_use & window_free;

  assign step_valid = slot_active & (slot_row != 3'd6);
  assign step_read = step_valid & ~slot_half & ~slot_skip;
  assign step_row = slot_row;
  assign step_half = slot_half;
  assign step_skip = slot_skip;
  assign step_tag = slot_tag;
  assign pixel_column = slot_x[10:5];
  assign pixel_row = slot_y[10:5];
  assign frame_base = base[slot_tag];
  assign phase_x = slot_x[4:0];
  assign phase_y = slot_y[4:0];

  // COORDINATE QUEUE
  logic [COORD_DEPTH-1:0][COORD_WIDTH-1:0] coord_queue_x;
  logic [COORD_DEPTH-1:0][COORD_WIDTH-1:0] coord_queue_y;
  logic [COORD_DEPTH-1:0]                  coord_queue_skip;
  logic [1:0]                              coord_write;
  logic [1:0]                              coord_read;
  logic [2:0]                              coord_count;
  logic [2:0]                              coord_count_next;
  logic [COORD_WIDTH-1:0]                  head_x;
  logic [COORD_WIDTH-1:0]                  head_y;
  logic                                    head_skip;

  assign head_x = coord_queue_x[coord_read];
  assign head_y = coord_queue_y[coord_read];
  assign head_skip = coord_queue_skip[coord_read];

  // PIXEL START
  logic       rows_ready;
  logic [2:0] credits;
  logic       start;
  logic [8:0] pixel_count;
  logic [6:0] rows_needed;

  assign rows_needed = {1'b0, head_y[10:5]} + 7'd6;
  assign rows_ready = head_skip
                    | (issue_position < load_position)
                    | ((issue_sequence == load_sequence) & (rows_needed <= rows_loaded));
  assign start = (~slot_active | slot_end) & (coord_count != 3'd0) & issue_pending
               & (credits < 3'(QUEUE_DEPTH)) & rows_ready;

  assign coord_count_next = coord_count + {2'd0, coord_valid} - {2'd0, start};
  assign map_ready_next = ({1'b0, coord_count_next} + {3'd0, map_ready_now}) <= 4'(COORD_DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coord_queue_x <= '0;
      coord_queue_y <= '0;
      coord_queue_skip <= '0;
      coord_write <= '0;
      coord_read <= '0;
      coord_count <= '0;
    end else begin
      if (coord_valid) begin
        coord_queue_x[coord_write] <= coord_x;
        coord_queue_y[coord_write] <= coord_y;
        coord_queue_skip[coord_write] <= coord_skip;
        coord_write <= coord_write + 2'd1;
      end
      if (start) begin
        coord_read <= coord_read + 2'd1;
      end
      coord_count <= coord_count_next;
    end
  end

  // SLOT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_row <= '0;
      slot_half <= 1'b0;
      slot_skip <= 1'b0;
      slot_tag <= 1'b0;
      slot_last <= 1'b0;
      slot_x <= '0;
      slot_y <= '0;
      pixel_count <= '0;
      credits <= '0;
    end else begin
      if (start) begin
        slot_active <= 1'b1;
        slot_row <= '0;
        slot_half <= 1'b0;
        slot_skip <= head_skip;
        slot_tag <= issue_entry;
        slot_last <= pixel_count == 9'(TILE_PIXELS - 1);
        slot_x <= head_x;
        slot_y <= head_y;
        pixel_count <= pixel_count + 9'd1;
      end else if (slot_end) begin
        slot_active <= 1'b0;
      end else if (slot_active) begin
        if (slot_half_last) begin
          slot_half <= 1'b0;
          slot_row <= slot_row + 3'd1;
        end else begin
          slot_half <= 1'b1;
        end
      end
      credits <= credits + {2'd0, start} - {2'd0, token_free};
    end
  end

  // FRAME BOOKKEEPING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_weight <= '0;
      frame_height <= '0;
      frame_first <= '0;
      frame_last <= '0;
      base <= '0;
      next_base <= '0;
      alloc_sequence <= '0;
      load_sequence <= '0;
      issue_sequence <= '0;
      hold_sequence <= '0;
      written_sequence <= '0;
      done_sequence <= '0;
      rows_loaded <= '0;
    end else begin
      if (frame_start) begin
        frame_weight[alloc_sequence[0]] <= frame_weight_in;
        frame_height[alloc_sequence[0]] <= frame_height_in;
        frame_first[alloc_sequence[0]] <= frame_first_in;
        frame_last[alloc_sequence[0]] <= frame_last_in;
        base[alloc_sequence[0]] <= next_base;
        next_base <= next_base + frame_height_in[5:0];
        alloc_sequence <= alloc_sequence + 2'd1;
      end

      if (load_complete) begin
        load_sequence <= load_sequence + 2'd1;
        rows_loaded <= '0;
      end else if (refill && unit_last) begin
        rows_loaded <= rows_loaded + 7'd1;
      end

      if (start && pixel_count == 9'(TILE_PIXELS - 1)) begin
        issue_sequence <= issue_sequence + 2'd1;
      end

      if (slot_end && slot_last) begin
        hold_sequence <= hold_sequence + 2'd1;
      end

      if (frame_written) begin
        written_sequence <= written_sequence + 2'd1;
      end

      if (frame_done) begin
        done_sequence <= done_sequence + 2'd1;
      end
    end
  end

endmodule
