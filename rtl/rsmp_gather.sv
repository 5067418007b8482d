// Row addresses of a pixel and alignment of the read samples to its six taps.
module rsmp_gather
  import rsmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Slot step from the schedule
  input  logic                 step_valid,
  input  logic                 step_read,
  input  logic [2:0]           step_row,
  input  logic                 step_half,
  input  logic                 step_skip,
  input  logic                 step_tag,
  input  logic [5:0]           pixel_column,  // XI
  input  logic [5:0]           pixel_row,     // YI
  input  logic [5:0]           frame_base,

  // Window read
  output logic                 read_valid,
  output logic [5:0]           read_row,
  output logic [4:0]           read_pair,
  input  logic [3:0][31:0]     read_data,

  // Aligned taps
  output logic                 tap_valid,
  output logic [2:0]           tap_row,
  output logic                 tap_half,
  output logic                 tap_skip,
  output logic                 tap_tag,
  output logic [5:0][15:0]     tap_sample,    // bad samples zeroed
  output logic [5:0]           tap_good,
  output logic                 weight_load    // first row of a pixel, one cycle ahead of its taps
);

  // ROW ADDRESS
  assign read_valid = step_read;
  assign read_row = frame_base + pixel_row + {3'd0, step_row};
  assign read_pair = pixel_column[5:1];

  // STEP DELAY TO THE READ DATA
  logic [3:1]       delay_valid;
  logic [3:1][2:0]  delay_row;
  logic [3:1]       delay_half;
  logic [3:1]       delay_skip;
  logic [3:1]       delay_tag;
  logic [3:1][1:0]  delay_rotate;
  logic [3:1]       delay_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_row <= '0;
      delay_half <= '0;
      delay_skip <= '0;
      delay_tag <= '0;
      delay_rotate <= '0;
      delay_odd <= '0;
    end else begin
      delay_valid[1] <= step_valid;
      delay_row[1] <= step_row;
      delay_half[1] <= step_half;
      delay_skip[1] <= step_skip;
      delay_tag[1] <= step_tag;
      delay_rotate[1] <= pixel_column[2:1];
      delay_odd[1] <= pixel_column[0];
      for (int i = 2; i <= 3; i++) begin
        delay_valid[i] <= delay_valid[i-1];
        delay_row[i] <= delay_row[i-1];
        delay_half[i] <= delay_half[i-1];
        delay_skip[i] <= delay_skip[i-1];
        delay_tag[i] <= delay_tag[i-1];
        delay_rotate[i] <= delay_rotate[i-1];
        delay_odd[i] <= delay_odd[i-1];
      end
    end
  end

  // Load strobes are registered because each one fans out to about a hundred flops
  logic tap_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_load <= 1'b0;
      weight_load <= 1'b0;
    end else begin
      tap_load <= delay_valid[2] & ~delay_half[2];
      weight_load <= delay_valid[2] & (delay_row[2] == 3'd0) & ~delay_half[2];
    end
  end

  // ALIGNMENT
  logic [7:0][15:0] pair_sample;
  logic [5:0][15:0] aligned;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      pair_sample[2*o] = read_data[2'(o) + delay_rotate[3]][15:0];
      pair_sample[2*o+1] = read_data[2'(o) + delay_rotate[3]][31:16];
    end
    for (int k = 0; k < 6; k++) begin
      aligned[k] = delay_odd[3] ? pair_sample[k+1] : pair_sample[k];
    end
  end

  // TAP REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_row <= '0;
      tap_half <= 1'b0;
      tap_skip <= 1'b0;
      tap_tag <= 1'b0;
      tap_sample <= '0;
      tap_good <= '0;
    end else begin
      tap_valid <= delay_valid[3];
      tap_row <= delay_row[3];
      tap_half <= delay_half[3];
      tap_skip <= delay_skip[3];
      tap_tag <= delay_tag[3];
      if (tap_load) begin
        for (int k = 0; k < 6; k++) begin
          tap_good[k] <= aligned[k] != BAD_SAMPLE;
          tap_sample[k] <= (aligned[k] == BAD_SAMPLE) ? 16'd0 : aligned[k];
        end
      end
    end
  end

endmodule
