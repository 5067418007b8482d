// Sky-to-window coordinates for every pixel of the four lanes, by Horner nodes and forward differences.
module rsmp_mapper
  import rsmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  job_valid,
  output logic                  job_done,
  input  logic [23:0]           a11,
  input  logic [23:0]           a12,
  input  logic [23:0]           a21,
  input  logic [23:0]           a22,
  input  logic [31:0]           tu,
  input  logic [31:0]           tv,
  input  logic [3:0][15:0]      wx,
  input  logic [3:0][15:0]      wy,
  input  logic [3:0][6:0]       height,
  input  logic [3:0][15:0]      tx,
  input  logic [3:0][15:0]      ty,
  input  logic [6:0][23:0]      dist_u,
  input  logic [6:0][23:0]      dist_v,
  output logic [3:0]            map_valid,
  input  logic [3:0]            map_ready,
  output logic [3:0][10:0]      map_x,
  output logic [3:0][10:0]      map_y,
  output logic [3:0]            map_skip
);

  localparam int STATE_WIDTH = 50;        // stepper state, modulo 2^50
  localparam int NODE_WIDTH = 42;         // node values and their difference table
  localparam int TERM_WIDTH = 40;         // coefficients and Horner terms
  localparam int LAST_STEP = 37;

  // distortion coefficient index
  localparam int X2 = 0;
  localparam int XY = 1;
  localparam int Y2 = 2;
  localparam int X3 = 3;
  localparam int X2Y = 4;
  localparam int XY2 = 5;
  localparam int Y3 = 6;

  // PROGRAM SEQUENCER
  logic                   program_active;
  logic [5:0]             step;
  logic [1:0]             program_lane;
  logic [15:0]            program_y;
  logic [15:0]            program_x;
  logic signed [7:0]      program_limit;
  logic [TERM_WIDTH-1:0]  program_u_offset;
  logic [TERM_WIDTH-1:0]  program_v_offset;
  logic [1:0]             last_lane;
  logic [3:0][4:0]        rows_started;   // rows of the current job begun per lane
  logic [3:0]             pending;        // a row of the lane is being computed
  logic [3:0]             buffer_valid;
  logic [3:0]             lane_wants;
  logic                   start_free;
  logic                   start;
  logic [1:0]             start_lane;
  logic                   pipeline_busy;
  logic                   rows_all_started;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_wants[n] = job_valid && (rows_started[n] != 5'd16) && !pending[n] && !buffer_valid[n];
    end
  end

  always_comb begin
    start_lane = last_lane;
    start = 1'b0;
    for (int k = 1; k <= LANES; k++) begin
      if (!start && lane_wants[2'(last_lane + 2'(k))]) begin
        start = 1'b1;
        start_lane = 2'(last_lane + 2'(k));
      end
    end
  end

  assign start_free = !program_active || (step == 6'(LAST_STEP));

  // window origin folded into the constant term
  logic [16:0] u_offset_high;
  logic [16:0] v_offset_high;

  assign u_offset_high = 17'($signed(tu[31:16])) - 17'($signed(wx[start_lane]));
  assign v_offset_high = 17'($signed(tv[31:16])) - 17'($signed(wy[start_lane]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_active <= 1'b0;
      step <= '0;
      program_lane <= '0;
      program_y <= '0;
      program_x <= '0;
      program_limit <= '0;
      program_u_offset <= '0;
      program_v_offset <= '0;
      last_lane <= 2'd3;
    end else begin
      if (start_free && start) begin
        program_active <= 1'b1;
        step <= '0;
        program_lane <= start_lane;
        program_y <= ty[start_lane] + 16'(rows_started[start_lane]);
        program_x <= tx[start_lane];
        program_limit <= 8'(height[start_lane]) - 8'sd4;
        program_u_offset <= TERM_WIDTH'($signed({u_offset_high, tu[15:0]}));
        program_v_offset <= TERM_WIDTH'($signed({v_offset_high, tv[15:0]}));
        last_lane <= start_lane;
      end else if (start_free) begin
        program_active <= 1'b0;
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  // MULTIPLIER OPERANDS
  logic [1:0][TERM_WIDTH-1:0]   term_p2;
  logic [1:0][TERM_WIDTH-1:0]   term_p1;
  logic [1:0][TERM_WIDTH-1:0]   term_p0;
  logic [16:0]                  square_y;   // Y2
  logic [16:0]                  cube_y;     // Y3
  logic [7:0][NODE_WIDTH-1:0]   node;
  logic [39:0]                  multiplicand;
  logic [16:0]                  multiplier;
  logic [2:0]                   chain;
  logic [15:0]                  node_x;
  logic [56:0]                  product;

  assign chain = 3'(step - 6'd14);
  assign node_x = program_x + {11'd0, chain[1:0], 3'd0};

  always_comb begin
    multiplicand = 40'($signed(node[chain][TERM_WIDTH-1:0]));
    multiplier = 17'($signed(node_x));
    case (step)
      6'd0: multiplicand = 40'($signed(program_y));
      6'd1: multiplicand = 40'($signed(dist_u[X2Y]));
      6'd2: multiplicand = 40'($signed(dist_u[XY]));
      6'd3: multiplicand = 40'($signed(a12));
      6'd4: multiplicand = 40'($signed(square_y));
      6'd5: multiplicand = 40'($signed(dist_v[X2Y]));
      6'd6: multiplicand = 40'($signed(dist_v[XY]));
      6'd7: multiplicand = 40'($signed(a22));
      6'd8: multiplicand = 40'($signed(dist_u[XY2]));
      6'd9: multiplicand = 40'($signed(dist_u[Y2]));
      6'd10: multiplicand = 40'($signed(dist_v[XY2]));
      6'd11: multiplicand = 40'($signed(dist_v[Y2]));
      6'd12: multiplicand = 40'($signed(dist_u[Y3]));
      6'd13: multiplicand = 40'($signed(dist_v[Y3]));
      6'd14, 6'd15, 6'd16, 6'd17: multiplicand = 40'($signed({dist_u[X3], 8'd0}));
      6'd18, 6'd19, 6'd20, 6'd21: multiplicand = 40'($signed({dist_v[X3], 8'd0}));
      default: multiplicand = 40'($signed(node[chain][TERM_WIDTH-1:0]));
    endcase
    if (step < 6'd8) begin
      multiplier = 17'($signed(program_y));
    end else if (step < 6'd12) begin
      multiplier = square_y;
    end else if (step < 6'd14) begin
      multiplier = cube_y;
    end
  end

  rsmp_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  // STEP TAGS ALONG THE MULTIPLIER
  logic [2:0]       tag_valid;
  logic [2:0][5:0]  tag_step;
  logic [1:0]       finish_lane;
  logic signed [7:0] finish_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_step <= '0;
      finish_lane <= '0;
      finish_limit <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], program_active};
      tag_step <= {tag_step[1:0], step};
      if (program_active && (step == 6'(LAST_STEP))) begin
        finish_lane <= program_lane;
        finish_limit <= program_limit;
      end
    end
  end

  assign pipeline_busy = program_active || (tag_valid != '0);

  // PRODUCT SCALING AND ACCUMULATION
  logic [5:0]             post_step;
  logic                   post_valid;
  logic [2:0]             post_chain;
  logic                   post_axis;
  logic [TERM_WIDTH-1:0]  shifted;
  logic [TERM_WIDTH-1:0]  addend;
  logic [TERM_WIDTH-1:0]  post_result;

  assign post_step = tag_step[2];
  assign post_valid = tag_valid[2];
  assign post_chain = 3'(post_step - 6'd14);
  assign post_axis = post_chain[2];

  always_comb begin
    case (post_step)
      6'd3, 6'd7: shifted = TERM_WIDTH'($signed(product) >>> 5);
      6'd1, 6'd2, 6'd5, 6'd6, 6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13: shifted = TERM_WIDTH'($signed(product) >>> 7);
      default: shifted = TERM_WIDTH'($signed(product) >>> 15);
    endcase
  end

  always_comb begin
    case (post_step)
      6'd0, 6'd4: addend = '0;
      6'd1: addend = TERM_WIDTH'($signed({dist_u[X2], 8'd0}));
      6'd5: addend = TERM_WIDTH'($signed({dist_v[X2], 8'd0}));
      6'd2: addend = TERM_WIDTH'($signed({a11, 10'd0}));
      6'd6: addend = TERM_WIDTH'($signed({a21, 10'd0}));
      6'd3: addend = program_u_offset;
      6'd7: addend = program_v_offset;
      6'd8: addend = term_p1[0];
      6'd9, 6'd12: addend = term_p0[0];
      6'd10: addend = term_p1[1];
      6'd11, 6'd13: addend = term_p0[1];
      default: begin
        if (post_step < 6'd22) begin
          addend = term_p2[post_axis];
        end else if (post_step < 6'd30) begin
          addend = term_p1[post_axis];
        end else begin
          addend = term_p0[post_axis];
        end
      end
    endcase
  end

  assign post_result = shifted + addend;

  // FORWARD DIFFERENCE TABLE
  // The node registers are differenced in place once the last node of a row is written.
  logic       table_active;
  logic [1:0] table_phase;
  logic       table_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_active <= 1'b0;
      table_phase <= '0;
    end else begin
      if (post_valid && (post_step == 6'(LAST_STEP))) begin
        table_active <= 1'b1;
        table_phase <= '0;
      end else if (table_active) begin
        table_phase <= table_phase + 2'd1;
        if (table_phase == 2'd3) begin
          table_active <= 1'b0;
        end
      end
    end
  end

  assign table_write = table_active && (table_phase == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_y <= '0;
      cube_y <= '0;
      term_p2 <= '0;
      term_p1 <= '0;
      term_p0 <= '0;
      node <= '0;
    end else begin
      if (post_valid) begin
        case (post_step)
          6'd0: square_y <= post_result[16:0];
          6'd4: cube_y <= post_result[16:0];
          6'd1: term_p2[0] <= post_result;
          6'd5: term_p2[1] <= post_result;
          6'd2, 6'd8: term_p1[0] <= post_result;
          6'd6, 6'd10: term_p1[1] <= post_result;
          6'd3, 6'd9, 6'd12: term_p0[0] <= post_result;
          6'd7, 6'd11, 6'd13: term_p0[1] <= post_result;
          default: node[post_chain] <= NODE_WIDTH'($signed(post_result));
        endcase
      end
      if (table_active) begin
        for (int axis = 0; axis < 2; axis++) begin
          case (table_phase)
            2'd0: begin
              node[axis*4+1] <= node[axis*4+1] - node[axis*4+0];
              node[axis*4+2] <= node[axis*4+2] - node[axis*4+1];
              node[axis*4+3] <= node[axis*4+3] - node[axis*4+2];
            end
            2'd1: begin
              node[axis*4+2] <= node[axis*4+2] - node[axis*4+1];
              node[axis*4+3] <= node[axis*4+3] - node[axis*4+2];
            end
            2'd2: begin
              node[axis*4+3] <= node[axis*4+3] - node[axis*4+2];
              node[axis*4+1] <= (node[axis*4+1] <<< 4) - (node[axis*4+2] <<< 3) + node[axis*4+2];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // ROW START VALUES
  logic [1:0][STATE_WIDTH-1:0] start_f;
  logic [1:0][STATE_WIDTH-1:0] start_e1;
  logic [1:0][STATE_WIDTH-1:0] start_e2;
  logic [1:0][STATE_WIDTH-1:0] start_e3;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      logic [STATE_WIDTH-1:0] f0;
      logic [STATE_WIDTH-1:0] g;
      logic [STATE_WIDTH-1:0] d2;
      logic [STATE_WIDTH-1:0] d3;
      f0 = STATE_WIDTH'($signed(node[axis*4+0]));
      g = STATE_WIDTH'($signed(node[axis*4+1]));
      d2 = STATE_WIDTH'($signed(node[axis*4+2]));
      d3 = STATE_WIDTH'($signed(node[axis*4+3]));
      start_f[axis] = f0 << 10;
      start_e1[axis] = (g << 3) + (d3 << 5) + (d3 << 1) + d3;
      start_e2[axis] = (d2 << 4) - (d3 << 4) + (d3 << 1);
      start_e3[axis] = d3 << 1;
    end
  end

  // ROW BUFFERS
  logic [3:0][1:0][STATE_WIDTH-1:0] buffer_f;
  logic [3:0][1:0][STATE_WIDTH-1:0] buffer_e1;
  logic [3:0][1:0][STATE_WIDTH-1:0] buffer_e2;
  logic [3:0][1:0][STATE_WIDTH-1:0] buffer_e3;
  logic [3:0][7:0]                  buffer_limit;
  logic [3:0]                       row_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      pending <= '0;
      buffer_f <= '0;
      buffer_e1 <= '0;
      buffer_e2 <= '0;
      buffer_e3 <= '0;
      buffer_limit <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (start_free && start && (start_lane == 2'(n))) begin
          pending[n] <= 1'b1;
        end
        if (table_write && (finish_lane == 2'(n))) begin
          pending[n] <= 1'b0;
          buffer_valid[n] <= 1'b1;
          buffer_f[n] <= start_f;
          buffer_e1[n] <= start_e1;
          buffer_e2[n] <= start_e2;
          buffer_e3[n] <= start_e3;
          buffer_limit[n] <= finish_limit;
        end
        if (row_load[n]) begin
          buffer_valid[n] <= 1'b0;
        end
      end
    end
  end

  // JOB PROGRESS
  always_comb begin
    rows_all_started = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      if (rows_started[n] != 5'd16) begin
        rows_all_started = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_started <= '0;
      job_done <= 1'b0;
    end else begin
      job_done <= 1'b0;
      if (job_valid && rows_all_started && !pipeline_busy && !job_done) begin
        job_done <= 1'b1;
      end
      if (job_done) begin
        rows_started <= '0;
      end else if (start_free && start) begin
        rows_started[start_lane] <= rows_started[start_lane] + 5'd1;
      end
    end
  end

  // STEPPERS
  // One shared adder set steps the lane that was chosen, so a lane gets at most one coordinate a cycle.
  logic [3:0][1:0][STATE_WIDTH-1:0] step_f;
  logic [3:0][1:0][STATE_WIDTH-1:0] step_e1;
  logic [3:0][1:0][STATE_WIDTH-1:0] step_e2;
  logic [3:0][1:0][STATE_WIDTH-1:0] step_e3;
  logic [3:0][7:0]                  step_limit;
  logic [3:0][4:0]                  step_pixel;
  logic [3:0]                       step_active;
  logic [3:0]                       step_wants;
  logic [1:0]                       step_last;
  logic                             step_go;
  logic [1:0]                       step_lane;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      step_wants[n] = step_active[n] && !map_valid[n];
      row_load[n] = !step_active[n] && buffer_valid[n];
    end
  end

  always_comb begin
    step_lane = step_last;
    step_go = 1'b0;
    for (int k = 1; k <= LANES; k++) begin
      if (!step_go && step_wants[2'(step_last + 2'(k))]) begin
        step_go = 1'b1;
        step_lane = 2'(step_last + 2'(k));
      end
    end
  end

  logic [1:0][STATE_WIDTH-1:0] current_f;
  logic [1:0][STATE_WIDTH-1:0] current_e1;
  logic [1:0][STATE_WIDTH-1:0] current_e2;
  logic [1:0][STATE_WIDTH-1:0] current_e3;
  logic [1:0][STATE_WIDTH-1:0] next_f;
  logic [1:0][STATE_WIDTH-1:0] next_e1;
  logic [1:0][STATE_WIDTH-1:0] next_e2;
  logic signed [STATE_WIDTH-27:0] column;
  logic signed [STATE_WIDTH-27:0] row;
  logic signed [7:0]              current_limit;
  logic                           skip;

  assign current_f = step_f[step_lane];
  assign current_e1 = step_e1[step_lane];
  assign current_e2 = step_e2[step_lane];
  assign current_e3 = step_e3[step_lane];
  assign current_limit = step_limit[step_lane];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      next_f[axis] = current_f[axis] + current_e1[axis];
      next_e1[axis] = current_e1[axis] + current_e2[axis];
      next_e2[axis] = current_e2[axis] + current_e3[axis];
    end
  end

  // tap position plus two, so the window tests compare against 2 and 60
  assign column = current_f[0][STATE_WIDTH-1:26];
  assign row = current_f[1][STATE_WIDTH-1:26];
  assign skip = (column < 2) || (column > 60) || (row < 2) || (row > 24'(current_limit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_f <= '0;
      step_e1 <= '0;
      step_e2 <= '0;
      step_e3 <= '0;
      step_limit <= '0;
      step_pixel <= '0;
      step_active <= '0;
      step_last <= 2'd3;
    end else begin
      if (step_go) begin
        step_last <= step_lane;
        step_f[step_lane] <= next_f;
        step_e1[step_lane] <= next_e1;
        step_e2[step_lane] <= next_e2;
        step_pixel[step_lane] <= step_pixel[step_lane] + 5'd1;
        if (step_pixel[step_lane] == 5'd31) begin
          step_active[step_lane] <= 1'b0;
        end
      end
      for (int n = 0; n < LANES; n++) begin
        if (row_load[n]) begin
          step_active[n] <= 1'b1;
          step_pixel[n] <= '0;
          step_f[n] <= buffer_f[n];
          step_e1[n] <= buffer_e1[n];
          step_e2[n] <= buffer_e2[n];
          step_e3[n] <= buffer_e3[n];
          step_limit[n] <= buffer_limit[n];
        end
      end
    end
  end

  // COORDINATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= '0;
      map_x <= '0;
      map_y <= '0;
      map_skip <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (map_valid[n] && map_ready[n]) begin
          map_valid[n] <= 1'b0;
        end
      end
      if (step_go) begin
        map_valid[step_lane] <= 1'b1;
        map_skip[step_lane] <= skip;
        if (skip) begin
          map_x[step_lane] <= '0;
          map_y[step_lane] <= '0;
        end else begin
          map_x[step_lane] <= {6'(column) - 6'd2, current_f[0][25:21]};
          map_y[step_lane] <= {6'(row) - 6'd2, current_f[1][25:21]};
        end
      end
    end
  end

endmodule
