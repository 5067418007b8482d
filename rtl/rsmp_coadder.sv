// Frame-weight scale, accumulator read-modify-write and flush queue of one lane.
module rsmp_coadder
  import rsmp_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,        // asserted at a clk edge outside test mode
  input  logic                                 scan_en,

  // Pixel result
  input  logic                                 pixel_valid,
  input  logic                                 pixel_tag,
  input  logic                                 pixel_zero,
  input  logic signed [35:0]                   pixel_flux,
  input  logic signed [27:0]                   pixel_weight,

  // Open frames by tag
  input  logic [1:0][FRAME_WEIGHT_WIDTH-1:0]   frame_weight,
  input  logic [1:0]                           frame_first,
  input  logic [1:0]                           frame_last,

  output logic                                 token_free,   // a queue entry is released
  output logic                                 frame_done,   // last pixel of a frame written

  // Flush queue
  output logic                                 flush_valid,
  output logic [FLUX_WIDTH-1:0]                flush_flux,
  output logic [WEIGHT_WIDTH-1:0]              flush_weight,
  input  logic                                 flush_pop
);

  localparam int FLUSH_DEPTH = 2;
  localparam int INCREMENT_WIDTH = 36;
  localparam int WEIGHT_INCREMENT_WIDTH = 17;

  // SCALE PRODUCTS
  // The frame weight is selected a cycle early. The tag of a pixel is already set by its earlier rows, so it does not change in that cycle.
  // The first and last flags travel with the pixel, because the core reset clears the frame table at any moment.
  logic                           scale_valid;
  logic                           scale_zero;
  logic                           scale_first;
  logic                           scale_last;
  logic [FRAME_WEIGHT_WIDTH-1:0]  scale_select;
  logic [27:0]                    scale_flux_low;     // c x V[11:0]
  logic [27:0]                    scale_flux_middle;  // c x V[23:12]
  logic signed [28:0]             scale_flux_high;    // c x V[35:24]
  logic [29:0]                    scale_weight_low;   // c x W[13:0]
  logic signed [29:0]             scale_weight_high;  // c x W[27:14]

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_select <= '0;
      scale_valid <= 1'b0;
      scale_zero <= 1'b0;
      scale_first <= 1'b0;
      scale_last <= 1'b0;
      scale_flux_low <= '0;
      scale_flux_middle <= '0;
      scale_flux_high <= '0;
      scale_weight_low <= '0;
      scale_weight_high <= '0;
    end else begin
      scale_select <= frame_weight[pixel_tag];
      scale_valid <= pixel_valid;
      if (pixel_valid) begin
        scale_zero <= pixel_zero;
        scale_first <= frame_first[pixel_tag];
        scale_last <= frame_last[pixel_tag];
        scale_flux_low <= scale_select * pixel_flux[11:0];
        scale_flux_middle <= scale_select * pixel_flux[23:12];
        scale_flux_high <= $signed({1'b0, scale_select}) * $signed(pixel_flux[35:24]);
        scale_weight_low <= scale_select * pixel_weight[13:0];
        scale_weight_high <= $signed({1'b0, scale_select}) * $signed(pixel_weight[27:14]);
      end
    end
  end

  // INCREMENTS
  logic signed [52:0]                       flux_product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [43:0]                       weight_product;  // fraction bits below 2^-12 fall away
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [INCREMENT_WIDTH-1:0]        flux_increment;
  logic signed [WEIGHT_INCREMENT_WIDTH-1:0] weight_increment;

  assign flux_product = {scale_flux_high, 24'd0} + $signed({13'd0, scale_flux_middle, 12'd0}) + $signed({25'd0, scale_flux_low});
  assign weight_product = {scale_weight_high, 14'd0} + $signed({14'd0, scale_weight_low});
  assign flux_increment = scale_zero ? '0 : INCREMENT_WIDTH'(flux_product >>> 17);
  assign weight_increment = scale_zero ? '0 : weight_product[WEIGHT_INCREMENT_WIDTH+26:27];

  // INCREMENT QUEUE
  logic [QUEUE_DEPTH-1:0][INCREMENT_WIDTH-1:0]        queue_flux;
  logic [QUEUE_DEPTH-1:0][WEIGHT_INCREMENT_WIDTH-1:0] queue_weight;
  logic [QUEUE_DEPTH-1:0]                             queue_first;
  logic [QUEUE_DEPTH-1:0]                             queue_last;
  logic [1:0]                                         queue_write;
  logic [1:0]                                         queue_issue;
  logic [2:0]                                         queue_waiting;  // entries not yet read
  logic                                               issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_flux <= '0;
      queue_weight <= '0;
      queue_first <= '0;
      queue_last <= '0;
      queue_write <= '0;
      queue_issue <= '0;
      queue_waiting <= '0;
    end else begin
      if (scale_valid) begin
        queue_flux[queue_write] <= flux_increment;
        queue_weight[queue_write] <= weight_increment;
        queue_first[queue_write] <= scale_first;
        queue_last[queue_write] <= scale_last;
        queue_write <= queue_write + 2'd1;
      end
      if (issue) begin
        queue_issue <= queue_issue + 2'd1;
      end
      queue_waiting <= queue_waiting + {2'd0, scale_valid} - {2'd0, issue};
    end
  end

  // UPDATE PIPELINE
  // Stage 0 holds the read request, stage 2 the add, stage 3 the write-back.
  logic [3:0]      stage_valid;
  logic [3:0]      stage_last;
  logic [1:0][1:0] stage_entry;
  logic [2:0][8:0] stage_address;
  logic [8:0]      pixel_count;
  logic [2:0]      flush_count;
  logic [2:0]      flush_pending;
  logic            flush_room;
  logic            head_last;

  assign head_last = queue_last[queue_issue];
  assign flush_pending = {2'd0, stage_valid[0] & stage_last[0]}
                       + {2'd0, stage_valid[1] & stage_last[1]}
                       + {2'd0, stage_valid[2] & stage_last[2]}
                       + {2'd0, stage_valid[3] & stage_last[3]};
  assign flush_room = (flush_count + flush_pending) < 3'(FLUSH_DEPTH);

  // A write-back owns the port in its cycle, so a read waits one cycle behind it.
  assign issue = (queue_waiting != 3'd0) & ~stage_valid[2] & (~head_last | flush_room);

  // ACCUMULATOR PORT REGISTERS
  logic        acc_enable;
  logic        acc_write;
  logic [8:0]  acc_address;
  logic [63:0] acc_write_data;
  logic [63:0] acc_read_data;
  logic [63:0] old_sums;

  // ACCUMULATE
  logic signed [INCREMENT_WIDTH-1:0]        add_flux;
  logic signed [WEIGHT_INCREMENT_WIDTH-1:0] add_weight;
  logic signed [FLUX_WIDTH:0]               flux_sum;
  logic signed [WEIGHT_WIDTH:0]             weight_sum;
  logic [FLUX_WIDTH-1:0]                    new_flux;
  logic [WEIGHT_WIDTH-1:0]                  new_weight;
  logic                                     add_first;

  assign flux_sum = $signed(old_sums[63:24]) + (FLUX_WIDTH+1)'(add_flux);
  assign weight_sum = $signed(old_sums[23:0]) + (WEIGHT_WIDTH+1)'(add_weight);

  always_comb begin
    if (add_first) begin
      new_flux = FLUX_WIDTH'(add_flux);
    end else if (flux_sum[FLUX_WIDTH] != flux_sum[FLUX_WIDTH-1]) begin
      new_flux = {flux_sum[FLUX_WIDTH], {(FLUX_WIDTH-1){~flux_sum[FLUX_WIDTH]}}};
    end else begin
      new_flux = flux_sum[FLUX_WIDTH-1:0];
    end
    if (add_first) begin
      new_weight = WEIGHT_WIDTH'(add_weight);
    end else if (!weight_sum[WEIGHT_WIDTH] && weight_sum[WEIGHT_WIDTH-1]) begin
      new_weight = {1'b0, {(WEIGHT_WIDTH-1){1'b1}}};
    end else begin
      new_weight = weight_sum[WEIGHT_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      add_first <= 1'b0;
      stage_entry <= '0;
      stage_address <= '0;
      pixel_count <= '0;
      add_flux <= '0;
      add_weight <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue};
      stage_last <= {stage_last[2:0], head_last};
      stage_entry <= {stage_entry[0], queue_issue};
      stage_address <= {stage_address[1:0], pixel_count};
      if (issue) begin
        pixel_count <= pixel_count + 9'd1;
      end

      // Increment of the stage 1 entry, ready for the add
      if (stage_valid[1]) begin
        add_flux <= $signed(queue_flux[stage_entry[1]]);
        add_weight <= $signed(queue_weight[stage_entry[1]]);
        add_first <= queue_first[stage_entry[1]];
      end
    end
  end

  // The macro needs its pins held well after the edge, so they change only at edges. A reset
  // clears enable and write at the next edge, and address and data have no reset.
  // acc_enable is kept out of the scan chains and cleared while shifting, so that shifted
  // data cannot write the accumulator when clk restarts after a shift.
  logic        acc_enable_next;
  logic        acc_write_next;
  logic [8:0]  acc_address_next;
  logic [63:0] acc_write_data_next;

  assign acc_enable_next = rst_n & ~scan_en & (stage_valid[2] | issue);
  assign acc_write_next = rst_n & stage_valid[2];
  assign acc_address_next = stage_valid[2] ? stage_address[2] : issue ? pixel_count : acc_address;
  assign acc_write_data_next = {new_flux, new_weight};

  always_ff @(posedge clk) begin
    acc_enable <= acc_enable_next;
    acc_write <= acc_write_next;
    acc_address <= acc_address_next;
    acc_write_data <= acc_write_data_next;
  end

  // ACCUMULATOR PIN CHECK
  // Each macro input must keep the value that the last rising edge of clk loaded.
  logic        acc_pins_known = 1'b0;
  logic [74:0] acc_pins_loaded;

  always_ff @(posedge clk) begin
    acc_pins_known <= 1'b1;
    acc_pins_loaded <= {acc_enable_next, acc_write_next, acc_address_next, acc_write_data_next};
  end

  assign token_free = stage_valid[1];
  assign frame_done = stage_valid[3] & (acc_address == 9'(TILE_PIXELS - 1));

  rsmp_sram_512x64 u_acc (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (acc_enable),
    .write      (acc_write),
    .address    (acc_address),
    .write_data (acc_write_data),
    .read_data  (acc_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_sums <= '0;
    end else begin
      old_sums <= acc_read_data;
    end
  end

  // FLUSH QUEUE
  logic [FLUSH_DEPTH-1:0][63:0] flush_data;
  logic                         flush_write;
  logic                         flush_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_data <= '0;
      flush_write <= 1'b0;
      flush_read <= 1'b0;
      flush_count <= '0;
    end else begin
      if (stage_valid[3] && stage_last[3]) begin
        flush_data[flush_write] <= acc_write_data;
        flush_write <= ~flush_write;
      end
      if (flush_pop) begin
        flush_read <= ~flush_read;
      end
      flush_count <= flush_count + {2'd0, stage_valid[3] & stage_last[3]} - {2'd0, flush_pop};
    end
  end

  assign flush_valid = flush_count != 3'd0;
  assign flush_flux = flush_data[flush_read][63:24];
  assign flush_weight = flush_data[flush_read][23:0];

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (acc_pins_known) begin
      acc_pins_held: assert ({acc_enable, acc_write, acc_address, acc_write_data} == acc_pins_loaded);
    end
  end

  // The frame weight selected a cycle early belongs to the pixel
  always @(posedge clk) begin
    if (rst_n && $past(rst_n) && pixel_valid) begin
      scale_tag_stable: assert (pixel_tag == $past(pixel_tag));
    end
  end

  // ACCUMULATOR BOUND
  // A read request is written back to the same word three cycles later, four cycles in all.
  always @(posedge clk) begin
    if (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(acc_enable & ~acc_write, 3)) begin
      update_written_back: assert (acc_enable && acc_write && acc_address == $past(acc_address, 3));
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
