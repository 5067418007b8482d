// Window store of one lane with its four banks, landing buffer and bank request registers.
module rsmp_window
  import rsmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Accepted window beats
  input  logic                 beat_valid,
  input  logic [5:0]           beat_row,
  input  logic [3:0]           beat_index,
  input  logic [63:0]          beat_data,
  input  logic                 ready_now,    // win_ready as driven this cycle
  output logic                 ready_next,

  // Head unit of the landing buffer
  output logic                 unit_valid,
  output logic [5:0]           unit_row,
  output logic                 unit_last,    // last unit of its row

  // Refill of the head unit
  input  logic                 refill,
  input  logic [5:0]           refill_row,   // physical row

  // Row read
  input  logic                 read_valid,
  input  logic [5:0]           read_row,     // physical row
  input  logic [4:0]           read_pair,    // first column pair
  output logic [3:0][31:0]     read_data     // by bank
);

  localparam int DEPTH = 4;

  // LANDING BUFFER
  logic [DEPTH-1:0][63:0] landing_data;
  logic [DEPTH-1:0][5:0]  landing_row;
  logic [DEPTH-1:0][3:0]  landing_index;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [1:0]             read_pointer_odd;
  logic [2:0]             count;
  logic [2:0]             count_next;

  assign read_pointer_odd = read_pointer + 2'd1;
  assign unit_valid = count >= 3'd2;
  assign unit_row = landing_row[read_pointer];
  assign unit_last = landing_index[read_pointer][3:1] == 3'd7;

  always_comb begin
    count_next = count;
    if (beat_valid) begin
      count_next = count_next + 3'd1;
    end
    if (refill) begin
      count_next = count_next - 3'd2;
    end
  end

  // Room for this cycle's beat at the pin and the next one, since both pin registers delay the handshake.
  assign ready_next = ({1'b0, count_next} + {3'd0, ready_now}) <= 4'(DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing_data <= '0;
      landing_row <= '0;
      landing_index <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (beat_valid) begin
        landing_data[write_pointer] <= beat_data;
        landing_row[write_pointer] <= beat_row;
        landing_index[write_pointer] <= beat_index;
        write_pointer <= write_pointer + 2'd1;
      end
      if (refill) begin
        read_pointer <= read_pointer + 2'd2;
      end
      count <= count_next;
    end
  end

  // BANK REQUEST REGISTERS
  logic [3:0]       bank_enable;
  logic             bank_write;
  logic [3:0][8:0]  bank_address;
  logic [3:0][31:0] bank_write_data;
  logic [3:0][31:0] bank_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      bank_address <= '0;
      bank_write_data <= '0;
    end else begin
      bank_enable <= {4{read_valid | refill}};
      bank_write <= refill;
      for (int j = 0; j < 4; j++) begin
        if (refill) begin
          bank_address[j] <= {refill_row, landing_index[read_pointer][3:1]};
        end else begin
          bank_address[j] <= {read_row, pair_of_bank(read_pair, 2'(j))};
        end
      end
      if (refill) begin
        bank_write_data[0] <= landing_data[read_pointer][31:0];
        bank_write_data[1] <= landing_data[read_pointer][63:32];
        bank_write_data[2] <= landing_data[read_pointer_odd][31:0];
        bank_write_data[3] <= landing_data[read_pointer_odd][63:32];
      end
    end
  end

  // Bank j serves the pair at or after the first pair, in the next word when j < first mod 4
  function automatic logic [2:0] pair_of_bank(input logic [4:0] first, input logic [1:0] j);
    return first[4:2] + {2'd0, j < first[1:0]};
  endfunction

  // BANKS
  rsmp_sram_512x32 u_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  rsmp_sram_512x32 u_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  rsmp_sram_512x32 u_bank2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  rsmp_sram_512x32 u_bank3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // READ DATA REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= bank_read_data;
    end
  end

endmodule
