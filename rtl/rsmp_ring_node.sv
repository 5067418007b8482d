// Register ring node: packet decode, answers and the ring end of the core handshake.
module rsmp_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,          // synchronized ring reset
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        core_rst_n,          // synchronized core reset, asynchronous here
  output logic        request,             // toggles once per transfer
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,         // equals request once the core is done
  input  logic [31:0] read_data            // held by the core while acknowledge is stable
);

  // BIT POSITIONS
  localparam logic [5:0] WRITE_BIT = 6'd1;
  localparam logic [5:0] FIRST_ADDRESS_BIT = 6'd2;
  localparam logic [5:0] LAST_ADDRESS_BIT = 6'd9;
  localparam logic [5:0] LAST_GAP_BIT = 6'd17;
  localparam logic [5:0] FIRST_DATA_BIT = 6'd18;
  localparam logic [5:0] LAST_DATA_BIT = 6'd49;
  localparam logic [5:0] ACK_BIT = 6'd50;

  // Read data is loaded early, so that a core reset during the load is recorded in core_lost
  // before the answer starts.
  localparam logic [5:0] LAST_LOAD_BIT = 6'd14;

  // CLOCK CROSSINGS
  // core_ready falls together with the core reset and rises through the synchronizer, so no
  // write is passed on or acknowledged once the core reset has asserted.
  logic core_ready_rst_n;
  logic core_ready;
  logic acknowledge_sync;

  assign core_ready_rst_n = ring_rst_n & core_rst_n;

  rsmp_sync u_core_ready (
    .clk      (ring_clk),
    .rst_n    (core_ready_rst_n),
    .data_in  (1'b1),
    .data_out (core_ready)
  );

  rsmp_sync u_acknowledge (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // PACKET DECODE
  logic        rx_bit;
  logic        in_packet;
  logic [5:0]  position;              // bit index now held in rx_bit
  logic        write_flag;
  logic [7:0]  address;
  logic [30:0] data_shift;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_bit <= 1'b0;
    end else begin
      rx_bit <= ring_in;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_packet <= 1'b0;
      position <= '0;
      write_flag <= 1'b0;
      address <= '0;
      data_shift <= '0;
    end else if (!in_packet) begin
      if (rx_bit) begin
        in_packet <= 1'b1;
        position <= WRITE_BIT;
      end
    end else begin
      position <= position + 6'd1;
      if (position == ACK_BIT) begin
        in_packet <= 1'b0;
      end
      if (position == WRITE_BIT) begin
        write_flag <= rx_bit;
      end
      if (position >= FIRST_ADDRESS_BIT && position <= LAST_ADDRESS_BIT) begin
        address <= {address[6:0], rx_bit};
      end
      if (position >= FIRST_DATA_BIT && position <= LAST_DATA_BIT) begin
        data_shift <= {data_shift[29:0], rx_bit};
      end
    end
  end

  // TRANSFER REQUESTS
  logic busy;
  logic read_issue;
  logic write_issue;

  assign busy = request != acknowledge_sync;

  // At the last address bit the upper address bits are still in address[6:5].
  assign read_issue = in_packet & (position == LAST_ADDRESS_BIT) & ~write_flag & (address[6:5] == 2'b00)
                      & core_ready & ~busy;
  assign write_issue = in_packet & (position == LAST_DATA_BIT) & write_flag & (address[7:6] == 2'b00)
                       & core_ready & ~busy;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (!core_ready) begin
      request <= 1'b0;
    end else if (read_issue) begin
      request <= ~request;
      request_write <= 1'b0;
      request_address <= {address[6:0], rx_bit};
    end else if (write_issue) begin
      request <= ~request;
      request_write <= 1'b1;
      request_address <= address;
      request_data <= {data_shift, rx_bit};
    end
  end

  // READ ANSWER
  logic        read_pending;
  logic        answer_loaded;
  logic        core_lost;
  logic        answering;
  logic [31:0] answer_shift;
  logic        answer_start;
  logic        answer_shifting;

  assign answer_start = in_packet & (position == LAST_GAP_BIT) & read_pending & answer_loaded & core_ready & ~core_lost;
  assign answer_shifting = answer_start | (answering & (position >= FIRST_DATA_BIT) & (position < LAST_DATA_BIT));

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_pending <= 1'b0;
      answer_loaded <= 1'b0;
      core_lost <= 1'b0;
      answering <= 1'b0;
      answer_shift <= '0;
    end else begin
      if (read_issue) begin
        read_pending <= 1'b1;
        answer_loaded <= 1'b0;
        core_lost <= 1'b0;
      end else begin
        if (read_pending && !core_ready) begin
          core_lost <= 1'b1;
        end
        if (read_pending && !answer_loaded && core_ready && position <= LAST_LOAD_BIT && acknowledge_sync == request) begin
          answer_loaded <= 1'b1;
        end
        if (position == LAST_GAP_BIT) begin
          read_pending <= 1'b0;
        end
      end

      if (read_pending && !answer_loaded && position <= LAST_LOAD_BIT) begin
        answer_shift <= read_data;
      end else if (answer_shifting) begin
        answer_shift <= {answer_shift[30:0], 1'b0};
      end

      if (answer_start) begin
        answering <= 1'b1;
      end else if (position == ACK_BIT || !in_packet) begin
        answering <= 1'b0;
      end
    end
  end

  // RING OUTPUT
  logic replace_data;
  logic replace_ack;

  assign replace_data = answer_start | (answering & (position >= FIRST_DATA_BIT) & (position < LAST_DATA_BIT));
  assign replace_ack = in_packet & (position == LAST_DATA_BIT) & (answering | write_issue);

  // The one-cycle repeat leaves room for a single select in front of the output register.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 1'b0;
    end else if (replace_ack) begin
      ring_out <= 1'b1;
    end else if (replace_data) begin
      ring_out <= answer_shift[31];
    end else begin
      ring_out <= ring_in;
    end
  end

endmodule
