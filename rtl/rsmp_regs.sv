// Configuration and status registers with the core end of the ring handshake.
module rsmp_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ring handshake
  input  logic              ring_rst_n,        // synchronized ring reset, asynchronous here
  input  logic              request,
  input  logic              request_write,
  input  logic [7:0]        request_address,
  input  logic [31:0]       request_data,
  output logic              acknowledge,
  output logic [31:0]       read_data,

  // configuration
  output logic [3:0]        out_frac,
  output logic [23:0]       min_weight,
  output logic [3:0][31:0]  tile_origin,
  output logic [6:0][23:0]  dist_u,
  output logic [6:0][23:0]  dist_v,

  // status from frame control
  input  logic              drop_event,
  input  logic              frame_finished,
  input  logic [1:0]        frames_in_flight,
  input  logic              set_valid
);

  // ADDRESSES
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
  localparam logic [7:0] DROP_COUNT_ADDRESS = 8'h03;
  localparam logic [7:0] MIN_WEIGHT_ADDRESS = 8'h04;
  localparam logic [7:0] FRAME_COUNT_ADDRESS = 8'h05;
  localparam logic [7:0] TILE_ORIGIN_ADDRESS = 8'h08;
  localparam logic [7:0] DIST_U_ADDRESS = 8'h10;
  localparam logic [7:0] DIST_V_ADDRESS = 8'h18;

  localparam logic [31:0] ID_VALUE = 32'h5253_4D50;

  // CLOCK CROSSINGS
  // ring_ready falls together with the ring reset and rises through the synchronizer.
  logic ring_ready_rst_n;
  logic ring_ready;
  logic request_sync;

  assign ring_ready_rst_n = rst_n & ring_rst_n;

  rsmp_sync u_ring_ready (
    .clk      (clk),
    .rst_n    (ring_ready_rst_n),
    .data_in  (1'b1),
    .data_out (ring_ready)
  );

  rsmp_sync u_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // HANDSHAKE
  // A write is held for three cycles after its capture and dropped if the ring
  // reset shows up meanwhile, because that reset also clears the held data that
  // the capture may have sampled.
  logic        confirming;
  logic [1:0]  confirm_count;
  logic        write_toggle;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        new_request;
  logic        commit;
  logic [31:0] read_value;

  assign new_request = ring_ready & ~confirming & (request_sync != acknowledge);
  assign commit = ring_ready & confirming & (confirm_count == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      read_data <= '0;
      confirming <= 1'b0;
      confirm_count <= '0;
      write_toggle <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else if (!ring_ready) begin
      acknowledge <= 1'b0;
      confirming <= 1'b0;
    end else if (new_request) begin
      if (request_write) begin
        confirming <= 1'b1;
        confirm_count <= '0;
        write_toggle <= request_sync;
        write_address <= request_address;
        write_data <= request_data;
      end else begin
        read_data <= read_value;
        acknowledge <= request_sync;
      end
    end else if (commit) begin
      confirming <= 1'b0;
      acknowledge <= write_toggle;
    end else if (confirming) begin
      confirm_count <= confirm_count + 2'd1;
    end
  end

  // WRITE DECODE
  logic write_control;
  logic write_status;
  logic write_min_weight;
  logic [3:0] write_tile_origin;
  logic [6:0] write_dist_u;
  logic [6:0] write_dist_v;

  assign write_control = commit & (write_address == CONTROL_ADDRESS);
  assign write_status = commit & (write_address == STATUS_ADDRESS);
  assign write_min_weight = commit & (write_address == MIN_WEIGHT_ADDRESS);

  for (genvar lane = 0; lane < 4; lane++) begin : g_tile_origin_write
    assign write_tile_origin[lane] = commit & (write_address == TILE_ORIGIN_ADDRESS + 8'(lane));
  end

  for (genvar term = 0; term < 7; term++) begin : g_dist_write
    assign write_dist_u[term] = commit & (write_address == DIST_U_ADDRESS + 8'(term));
    assign write_dist_v[term] = commit & (write_address == DIST_V_ADDRESS + 8'(term));
  end

  // CONFIGURATION
  // The wide registers with a zero reset value are clocked only by their own writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_frac <= 4'd8;
      min_weight <= 24'h00_0800;
    end else begin
      if (write_control) begin
        out_frac <= write_data[3:0];
      end
      if (write_min_weight) begin
        min_weight <= write_data[23:0];
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_tile_origin
    logic        origin_clk;
    logic [31:0] origin;

    rsmp_clock_gate u_origin_gate (
      .clk         (clk),
      .enable      (write_tile_origin[lane]),
      .test_enable (scan_en),
      .gated_clk   (origin_clk)
    );

    always_ff @(posedge origin_clk or negedge rst_n) begin
      if (!rst_n) begin
        origin <= '0;
      end else begin
        origin <= write_data;
      end
    end

    assign tile_origin[lane] = origin;
  end

  for (genvar term = 0; term < 7; term++) begin : g_dist
    logic [1:0]        coefficient_clk;
    logic [1:0][23:0]  coefficient;

    rsmp_clock_gate u_dist_u_gate (
      .clk         (clk),
      .enable      (write_dist_u[term]),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clk[0])
    );

    rsmp_clock_gate u_dist_v_gate (
      .clk         (clk),
      .enable      (write_dist_v[term]),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clk[1])
    );

    always_ff @(posedge coefficient_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        coefficient[0] <= '0;
      end else begin
        coefficient[0] <= write_data[23:0];
      end
    end

    always_ff @(posedge coefficient_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        coefficient[1] <= '0;
      end else begin
        coefficient[1] <= write_data[23:0];
      end
    end

    assign dist_u[term] = coefficient[0];
    assign dist_v[term] = coefficient[1];
  end

  // STATUS AND COUNTERS
  logic        drop;
  logic [15:0] drop_count;
  logic [31:0] frame_count;

  // A drop in the cycle of a clearing write stays set, so no drop goes unreported.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
      drop_count <= '0;
      frame_count <= '0;
    end else begin
      if (drop_event) begin
        drop <= 1'b1;
        drop_count <= drop_count + 16'd1;
      end else if (write_status && write_data[0]) begin
        drop <= 1'b0;
      end
      if (frame_finished) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    case (request_address)
      ID_ADDRESS:          read_value = ID_VALUE;
      CONTROL_ADDRESS:     read_value = {28'd0, out_frac};
      STATUS_ADDRESS:      read_value = {23'd0, set_valid, 2'd0, frames_in_flight, 3'd0, drop};
      DROP_COUNT_ADDRESS:  read_value = {16'd0, drop_count};
      MIN_WEIGHT_ADDRESS:  read_value = {8'd0, min_weight};
      FRAME_COUNT_ADDRESS: read_value = frame_count;
      default: begin
        if (request_address[7:2] == TILE_ORIGIN_ADDRESS[7:2]) begin
          read_value = tile_origin[request_address[1:0]];
        end else if (request_address[7:3] == DIST_U_ADDRESS[7:3] && request_address[2:0] != 3'd7) begin
          read_value = {8'd0, dist_u[request_address[2:0]]};
        end else if (request_address[7:3] == DIST_V_ADDRESS[7:3] && request_address[2:0] != 3'd7) begin
          read_value = {8'd0, dist_v[request_address[2:0]]};
        end
      end
    endcase
  end

endmodule
