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

  // Rows are stepped only when every node lies within 2^27 of the window origin. The nodes come from a
  // cubic whose coefficients are bounded by the field widths, so their differences stay below 2^23, 2^11
  // and 25, rounding included. Stepped coordinates then stay below 2^38 (F) and their unit differences
  // below 2^30 (E1), 2^15 (E2) and 2^6 (E3). E2 and E3 are always even and are kept halved. Skipped rows
  // may wrap.
  localparam int TERM_WIDTH = 37;         // coefficients, Horner terms and node values
  localparam int OPERAND_WIDTH = 36;
  localparam int NODE_WIDTH = 28;
  localparam int F_WIDTH = 39;
  localparam int E1_WIDTH = 31;           // also the width of the start value arithmetic
  localparam int E2_WIDTH = 15;           // E2 / 2
  localparam int E3_WIDTH = 6;            // E3 / 2, the third node difference
  localparam int LAST_STEP = 38;
  localparam int HEAD = 3;                // ring position at the shared adders

  // distortion coefficient index
  localparam int X2 = 0;
  localparam int XY = 1;
  localparam int Y2 = 2;
  localparam int X3 = 3;
  localparam int X2Y = 4;
  localparam int XY2 = 5;
  localparam int Y3 = 6;

  // PROGRAM SEQUENCER
  // A lane row is a fixed program of 39 steps. Each axis forms its coefficients and then runs its four
  // Horner chains three deep, so a chain's result is the next operand exactly four steps after its issue
  // and the two axes share one set of coefficient registers. Step 7 is idle.
  logic                         program_active;
  logic [5:0]                   step;
  logic [1:0]                   program_lane;
  logic [15:0]                  program_y;
  logic [15:0]                  program_x;
  logic [6:0]                   program_height;
  logic [1:0]                   last_lane;
  logic [3:0][4:0]              rows_started;   // rows of the current job begun per lane
  logic [3:0]                   pending;        // a row of the lane is being computed
  logic [3:0]                   buffer_valid;
  logic [3:0]                   lane_wants;
  logic                         start_free;
  logic                         start;
  logic [1:0]                   start_lane;
  logic                         pipeline_busy;
  logic                         rows_all_started;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_active <= 1'b0;
      step <= '0;
      program_lane <= '0;
      program_y <= '0;
      program_x <= '0;
      program_height <= '0;
      last_lane <= 2'd3;
    end else begin
      if (start_free && start) begin
        program_active <= 1'b1;
        step <= '0;
        program_lane <= start_lane;
        program_y <= ty[start_lane] + 16'(rows_started[start_lane]);
        program_x <= tx[start_lane];
        program_height <= height[start_lane];
        last_lane <= start_lane;
      end else if (start_free) begin
        program_active <= 1'b0;
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  // MULTIPLIER OPERANDS
  logic [32:0]                  term_p2;
  logic [34:0]                  term_p1;
  logic [34:0]                  term_p0;
  logic [16:0]                  square_y;   // Y2
  logic [15:0]                  cube_y;     // Y3
  logic [TERM_WIDTH-1:0]        result;     // post result of the step issued four cycles ago
  logic [OPERAND_WIDTH-1:0]     multiplicand;
  logic [16:0]                  multiplier;
  logic [1:0]                   chain;
  logic [15:0]                  node_x;
  logic [52:0]                  product;

  assign chain = (step < 6'd27) ? 2'(step - 6'd9) : 2'(step - 6'd27);
  assign node_x = program_x + {11'd0, chain, 3'd0};

  always_comb begin
    case (step)
      6'd0: multiplicand = OPERAND_WIDTH'($signed(program_y));
      6'd1: multiplicand = OPERAND_WIDTH'($signed(dist_u[X2Y]));
      6'd2: multiplicand = OPERAND_WIDTH'($signed(dist_u[XY]));
      6'd3: multiplicand = OPERAND_WIDTH'($signed(a12));
      6'd4: multiplicand = OPERAND_WIDTH'($signed(square_y));
      6'd5: multiplicand = OPERAND_WIDTH'($signed(dist_u[XY2]));
      6'd6: multiplicand = OPERAND_WIDTH'($signed(dist_u[Y2]));
      6'd7: multiplicand = '0;
      6'd8: multiplicand = OPERAND_WIDTH'($signed(dist_u[Y3]));
      6'd9, 6'd10, 6'd11, 6'd12: multiplicand = OPERAND_WIDTH'($signed({dist_u[X3], 8'd0}));
      6'd21: multiplicand = OPERAND_WIDTH'($signed(dist_v[X2Y]));
      6'd22: multiplicand = OPERAND_WIDTH'($signed(dist_v[XY]));
      6'd23: multiplicand = OPERAND_WIDTH'($signed(a22));
      6'd24: multiplicand = OPERAND_WIDTH'($signed(dist_v[XY2]));
      6'd25: multiplicand = OPERAND_WIDTH'($signed(dist_v[Y2]));
      6'd26: multiplicand = OPERAND_WIDTH'($signed(dist_v[Y3]));
      6'd27, 6'd28, 6'd29, 6'd30: multiplicand = OPERAND_WIDTH'($signed({dist_v[X3], 8'd0}));
      default: multiplicand = result[OPERAND_WIDTH-1:0];
    endcase
  end

  always_comb begin
    case (step)
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd21, 6'd22, 6'd23: multiplier = 17'($signed(program_y));
      6'd5, 6'd6, 6'd24, 6'd25: multiplier = square_y;
      6'd8, 6'd26: multiplier = 17'($signed(cube_y));
      default: multiplier = 17'($signed(node_x));
    endcase
  end

  rsmp_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  // STEP TAGS ALONG THE MULTIPLIER
  // Tag 2 goes with the product, tag 3 with the result register.
  logic [3:0]                   tag_valid;
  logic [3:0][5:0]              tag_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_step <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], program_active};
      tag_step <= {tag_step[2:0], step};
    end
  end

  assign pipeline_busy = program_active || (tag_valid[2:0] != '0);

  // PRODUCT SCALING AND ACCUMULATION
  // The window origin is folded into the constant term. Its upper half is formed a cycle ahead, while
  // the program's lane is still selected.
  logic [5:0]                   post_step;
  logic                         post_valid;
  logic [16:0]                  offset_high;
  logic [15:0]                  offset_pixels;
  logic [15:0]                  offset_origin;
  logic [TERM_WIDTH-1:0]        shifted;
  logic [TERM_WIDTH-1:0]        addend;
  logic [TERM_WIDTH-1:0]        post_result;

  assign post_step = tag_step[2];
  assign post_valid = tag_valid[2];

  assign offset_pixels = (tag_step[1] < 6'd21) ? tu[31:16] : tv[31:16];
  assign offset_origin = (tag_step[1] < 6'd21) ? wx[program_lane] : wy[program_lane];

  always_comb begin
    case (post_step)
      6'd3, 6'd23: shifted = TERM_WIDTH'($signed(product) >>> 5);
      6'd1, 6'd2, 6'd5, 6'd6, 6'd8, 6'd21, 6'd22, 6'd24, 6'd25, 6'd26: shifted = TERM_WIDTH'($signed(product) >>> 7);
      default: shifted = TERM_WIDTH'($signed(product) >>> 15);
    endcase
  end

  always_comb begin
    case (post_step)
      6'd1: addend = TERM_WIDTH'($signed({dist_u[X2], 8'd0}));
      6'd2: addend = TERM_WIDTH'($signed({a11, 10'd0}));
      6'd3: addend = TERM_WIDTH'($signed({offset_high, tu[15:0]}));
      6'd21: addend = TERM_WIDTH'($signed({dist_v[X2], 8'd0}));
      6'd22: addend = TERM_WIDTH'($signed({a21, 10'd0}));
      6'd23: addend = TERM_WIDTH'($signed({offset_high, tv[15:0]}));
      6'd9, 6'd10, 6'd11, 6'd12, 6'd27, 6'd28, 6'd29, 6'd30: addend = TERM_WIDTH'($signed(term_p2));
      6'd5, 6'd13, 6'd14, 6'd15, 6'd16, 6'd24, 6'd31, 6'd32, 6'd33, 6'd34: addend = TERM_WIDTH'($signed(term_p1));
      6'd6, 6'd8, 6'd17, 6'd18, 6'd19, 6'd20, 6'd25, 6'd26, 6'd35, 6'd36, 6'd37, 6'd38: addend = TERM_WIDTH'($signed(term_p0));
      default: addend = '0;
    endcase
  end

  assign post_result = shifted + addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_y <= '0;
      cube_y <= '0;
      term_p2 <= '0;
      term_p1 <= '0;
      term_p0 <= '0;
      result <= '0;
      offset_high <= '0;
    end else begin
      result <= post_result;
      offset_high <= 17'($signed(offset_pixels)) - 17'($signed(offset_origin));
      if (post_valid) begin
        case (post_step)
          6'd0: square_y <= post_result[16:0];
          6'd4: cube_y <= post_result[15:0];
          6'd1, 6'd21: term_p2 <= post_result[32:0];
          6'd2, 6'd5, 6'd22, 6'd24: term_p1 <= post_result[34:0];
          6'd3, 6'd6, 6'd8, 6'd23, 6'd25, 6'd26: term_p0 <= post_result[34:0];
          default: begin
          end
        endcase
      end
    end
  end

  // ROW START VALUES
  // The four nodes of an axis leave the result register on consecutive cycles. One adder turns them
  // into f0, E1, E2 / 2 and the third difference in eight operations (0 to 3 as the nodes arrive).
  logic                         convert_start;
  logic                         convert_active;
  logic [2:0]                   convert_count;
  logic [2:0]                   operation;
  logic                         convert_axis;
  logic                         convert_ready;    // waiting for the lane at the ring head
  logic                         convert_write;
  logic [1:0]                   convert_lane;
  logic [6:0]                   convert_height;
  logic                         convert_far;
  logic                         node_far;
  logic [NODE_WIDTH-1:0]        node0;            // f0
  logic [E1_WIDTH-1:0]          node1;            // D1, then E1
  logic [E2_WIDTH-1:0]          node2;            // D2, then E2 / 2
  logic [12:0]                  node3;            // 3 D2 + D3, then D3
  logic [E1_WIDTH-1:0]          wide_result;
  logic [E1_WIDTH-1:0]          wide0;
  logic [E1_WIDTH-1:0]          wide1;
  logic [E1_WIDTH-1:0]          wide2;
  logic [E1_WIDTH-1:0]          wide3;
  logic [E1_WIDTH-1:0]          term0;
  logic [E1_WIDTH-1:0]          term1;
  logic [E1_WIDTH-1:0]          term2;
  logic [E1_WIDTH-1:0]          term3;
  logic [1:0]                   carry;
  logic [E1_WIDTH-1:0]          convert_sum;
  logic [1:0]                   head_lane;

  assign convert_start = tag_valid[3] && ((tag_step[3] == 6'd17) || (tag_step[3] == 6'd35));
  assign operation = convert_active ? convert_count : 3'd0;

  // abs(f) >= 2^27
  assign node_far = !((result[TERM_WIDTH-1:27] == '0)
                   || ((result[TERM_WIDTH-1:27] == '1) && (result[26:0] != '0)));

  assign wide_result = E1_WIDTH'($signed(result));
  assign wide0 = E1_WIDTH'($signed(node0));
  assign wide1 = node1;
  assign wide2 = E1_WIDTH'($signed(node2));
  assign wide3 = E1_WIDTH'($signed(node3));

  // Subtracted terms are inverted here and their ones are added through carry.
  always_comb begin
    term0 = '0;
    term1 = '0;
    term2 = '0;
    term3 = '0;
    carry = '0;
    case (operation)
      3'd1: begin
        term0 = wide_result;
        term1 = ~wide0;
        carry = 2'd1;
      end
      3'd2: begin
        term0 = wide_result;
        term1 = ~wide0;
        term2 = ~(wide1 << 1);
        carry = 2'd2;
      end
      3'd3: begin
        term0 = wide_result;
        term1 = ~wide0;
        term2 = ~(wide1 << 1);
        term3 = ~wide1;
        carry = 2'd3;
      end
      3'd4: begin
        term0 = wide3;
        term1 = ~wide2;
        term2 = ~(wide2 << 1);
        carry = 2'd2;
      end
      3'd5: begin
        term0 = wide1 << 7;
        term1 = ~(wide2 << 6);
        term2 = wide2 << 3;
        term3 = wide3 << 5;
        carry = 2'd1;
      end
      3'd6: begin
        term0 = wide1;
        term1 = wide3 << 1;
        term2 = wide3;
      end
      3'd7: begin
        term0 = wide2 << 3;
        term1 = ~(wide3 << 3);
        term2 = wide3;
        carry = 2'd1;
      end
      default: begin
      end
    endcase
  end

  assign convert_sum = term0 + term1 + term2 + term3 + E1_WIDTH'(carry);
  assign convert_write = convert_ready && (head_lane == convert_lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_active <= 1'b0;
      convert_count <= '0;
      convert_axis <= 1'b0;
      convert_ready <= 1'b0;
      convert_lane <= '0;
      convert_height <= '0;
      convert_far <= 1'b0;
      node0 <= '0;
      node1 <= '0;
      node2 <= '0;
      node3 <= '0;
    end else begin
      if (convert_start) begin
        convert_active <= 1'b1;
        convert_count <= 3'd1;
        convert_axis <= (tag_step[3] == 6'd35);
        if (tag_step[3] == 6'd17) begin
          convert_lane <= program_lane;
          convert_height <= program_height;
        end
      end else if (convert_active) begin
        convert_count <= convert_count + 3'd1;
        if (convert_count == 3'd7) begin
          convert_active <= 1'b0;
          convert_ready <= 1'b1;
        end
      end
      if (convert_write) begin
        convert_ready <= 1'b0;
      end

      if (convert_start && (tag_step[3] == 6'd17)) begin
        convert_far <= node_far;
      end else if (convert_start || (convert_active && (convert_count <= 3'd3))) begin
        convert_far <= convert_far || node_far;
      end

      case (operation)
        3'd0: begin
          if (convert_start) begin
            node0 <= result[NODE_WIDTH-1:0];
          end
        end
        3'd1, 3'd5, 3'd6: node1 <= convert_sum;
        3'd2, 3'd7: node2 <= convert_sum[E2_WIDTH-1:0];
        default: node3 <= convert_sum[12:0];
      endcase
    end
  end

  // ROW BUFFERS
  // Buffers and steppers circulate through four ring positions, so the start values are written and read
  // only at the head, where the entry of lane head_lane sits.
  logic [3:0][1:0][NODE_WIDTH-1:0]buffer_f0;
  logic [3:0][1:0][E1_WIDTH-1:0]buffer_e1;
  logic [3:0][1:0][E2_WIDTH-1:0]buffer_e2;
  logic [3:0][1:0][E3_WIDTH-1:0]buffer_d3;
  logic [3:0]                   buffer_far;
  logic [3:0][6:0]              buffer_height;
  logic                         row_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_lane <= '0;
      buffer_f0 <= '0;
      buffer_e1 <= '0;
      buffer_e2 <= '0;
      buffer_d3 <= '0;
      buffer_far <= '0;
      buffer_height <= '0;
    end else begin
      head_lane <= head_lane + 2'd1;
      buffer_f0 <= {buffer_f0[2:0], buffer_f0[HEAD]};
      buffer_e1 <= {buffer_e1[2:0], buffer_e1[HEAD]};
      buffer_e2 <= {buffer_e2[2:0], buffer_e2[HEAD]};
      buffer_d3 <= {buffer_d3[2:0], buffer_d3[HEAD]};
      buffer_far <= {buffer_far[2:0], buffer_far[HEAD]};
      buffer_height <= {buffer_height[2:0], buffer_height[HEAD]};
      if (convert_write) begin
        buffer_f0[0][convert_axis] <= node0;
        buffer_e1[0][convert_axis] <= node1;
        buffer_e2[0][convert_axis] <= node2;
        buffer_d3[0][convert_axis] <= node3[E3_WIDTH-1:0];
        if (convert_axis) begin
          buffer_far[0] <= convert_far;
          buffer_height[0] <= convert_height;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      pending <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (start_free && start && (start_lane == 2'(n))) begin
          pending[n] <= 1'b1;
        end
        if (convert_write && convert_axis && (convert_lane == 2'(n))) begin
          pending[n] <= 1'b0;
          buffer_valid[n] <= 1'b1;
        end
        if (row_load && (head_lane == 2'(n))) begin
          buffer_valid[n] <= 1'b0;
        end
      end
    end
  end

  // JOB PROGRESS
  // The job is released once the last row's coefficients and nodes are formed. The rows still to convert
  // and step carry their own window height, so the next job's fields can be presented while they finish.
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
  // The lane at the head steps when its coordinate register is free, or loads its next row when its
  // current one is done. A lane reaches the head every fourth cycle.
  logic [3:0][1:0][F_WIDTH-1:0] step_f;
  logic [3:0][1:0][E1_WIDTH-1:0]step_e1;
  logic [3:0][1:0][E2_WIDTH-1:0]step_e2;
  logic [3:0][1:0][E3_WIDTH-1:0]step_e3;
  logic [3:0][4:0]              step_pixel;
  logic [3:0]                   step_active;
  logic [3:0]                   step_far;
  logic [3:0][6:0]              step_height;
  logic                         step_go;
  logic [1:0][F_WIDTH-1:0]      next_f;
  logic [1:0][E1_WIDTH-1:0]     next_e1;
  logic [1:0][E2_WIDTH-1:0]     next_e2;
  logic signed [F_WIDTH-27:0]   column;
  logic signed [F_WIDTH-27:0]   row;
  logic signed [7:0]            row_limit;
  logic                         skip;

  assign row_load = !step_active[HEAD] && buffer_valid[head_lane];
  assign step_go = step_active[HEAD] && !map_valid[head_lane];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      next_f[axis] = step_f[HEAD][axis] + (step_go ? F_WIDTH'($signed(step_e1[HEAD][axis])) : '0);
      next_e1[axis] = step_e1[HEAD][axis] + (step_go ? E1_WIDTH'($signed({step_e2[HEAD][axis], 1'b0})) : '0);
      next_e2[axis] = step_e2[HEAD][axis] + (step_go ? E2_WIDTH'($signed(step_e3[HEAD][axis])) : '0);
    end
  end

  // tap position plus two, so the window tests compare against 2 and 60
  assign column = step_f[HEAD][0][F_WIDTH-1:26];
  assign row = step_f[HEAD][1][F_WIDTH-1:26];
  assign row_limit = 8'(step_height[HEAD]) - 8'sd4;
  assign skip = step_far[HEAD] || (column < 2) || (column > 60) || (row < 2) || (row > (F_WIDTH-26)'(row_limit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_f <= '0;
      step_e1 <= '0;
      step_e2 <= '0;
      step_e3 <= '0;
      step_pixel <= '0;
      step_active <= '0;
      step_far <= '0;
      step_height <= '0;
    end else begin
      step_f <= {step_f[2:0], next_f};
      step_e1 <= {step_e1[2:0], next_e1};
      step_e2 <= {step_e2[2:0], next_e2};
      step_e3 <= {step_e3[2:0], step_e3[HEAD]};
      step_pixel <= {step_pixel[2:0], step_pixel[HEAD] + 5'(step_go)};
      step_active <= {step_active[2:0], step_active[HEAD] && !(step_go && (step_pixel[HEAD] == 5'd31))};
      step_far <= {step_far[2:0], step_far[HEAD]};
      step_height <= {step_height[2:0], step_height[HEAD]};
      if (row_load) begin
        for (int axis = 0; axis < 2; axis++) begin
          step_f[0][axis] <= {(F_WIDTH-10)'($signed(buffer_f0[HEAD][axis])), 10'd0};
          step_e1[0][axis] <= E1_WIDTH'($signed(buffer_e1[HEAD][axis]));
          step_e2[0][axis] <= E2_WIDTH'($signed(buffer_e2[HEAD][axis]));
          step_e3[0][axis] <= buffer_d3[HEAD][axis];
        end
        step_pixel[0] <= '0;
        step_active[0] <= 1'b1;
        step_far[0] <= buffer_far[HEAD];
        step_height[0] <= buffer_height[HEAD];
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
        map_valid[head_lane] <= 1'b1;
        map_skip[head_lane] <= skip;
        if (skip) begin
          map_x[head_lane] <= '0;
          map_y[head_lane] <= '0;
        end else begin
          map_x[head_lane] <= {6'(column) - 6'd2, step_f[HEAD][0][25:21]};
          map_y[head_lane] <= {6'(row) - 6'd2, step_f[HEAD][1][25:21]};
        end
      end
    end
  end

endmodule
