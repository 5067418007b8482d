// Formal stand-in for the accumulator macro that returns any read data and checks the update bound at its pins.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int BOUND = 6;   // cycles from read request to write-back, both included

  // The watched word takes any value at the start and keeps it. The read data is left undriven and becomes a free input.
  logic [8:0]  watched;
  logic [63:0] any_data;

  always_ff @(posedge A_CLK) begin
    watched <= watched;
  end

  // Read data changes only after a read, as in the macro
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN && !A_WEN) begin
      A_DOUT <= any_data;
    end
  end

  logic read_watched;
  logic write_watched;
  logic [BOUND-1:1] read_history = '0;
  logic [BOUND-1:1] write_history = '0;

  // The port registers have no reset, so the first edge, in the reset cycle, takes their power-up
  // values. Accesses are counted from the second edge.
  logic started = 1'b0;

  always_ff @(posedge A_CLK) begin
    started <= 1'b1;
  end

  assign read_watched = started & A_MEN & A_REN & ~A_WEN & (A_ADDR == watched);
  assign write_watched = started & A_MEN & A_WEN & (A_ADDR == watched);

  always_ff @(posedge A_CLK) begin
    read_history <= {read_history[BOUND-2:1], read_watched};
    write_history <= {write_history[BOUND-2:1], write_watched};
  end

  // UPDATE BOUND
  // A read of the watched word BOUND-1 cycles ago must have been written back by now.
  always_comb begin
    if (read_history[BOUND-1]) begin
      update_bound: assert (write_watched || (write_history[BOUND-2:1] != '0));
    end
  end

  // No second read of a word before its write-back
  logic read_open;

  always_comb begin
    read_open = 1'b0;
    for (int k = BOUND - 1; k >= 1; k--) begin
      if (write_history[k]) begin
        read_open = 1'b0;
      end
      if (read_history[k]) begin
        read_open = 1'b1;
      end
    end
    if (read_watched) begin
      no_stale_read: assert (!read_open);
    end
  end

  // A write-back of a word past the first few
  always_comb begin
    update_seen: cover (write_watched && read_history[3] && watched == 9'd3);
  end

  wire unused = &{1'b0, A_DIN, A_DLY, A_BM, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                  A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

endmodule
