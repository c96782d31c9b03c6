// Bank interface registers of the four atom banks and the eight grid banks.
// Every access is decided one cycle ahead and registered here, so the SRAM
// pins come from flops. A grid bank goes to its write-back first, then to a
// read, then to fill; an atom bank to the sequencer's read, then to fill.
// Write data is picked in the bank cycle from the registers that hold it;
// fill data comes by address parity, so an atom bank needs no pick at all.
module top_bank #(
  parameter int NUM_TILES = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          atom_read,
  input  logic [1:0]                    atom_read_bank,
  input  logic [7:0]                    atom_read_row,
  input  logic [1:0]                    atom_write,
  input  logic [1:0][1:0]               atom_write_bank,
  input  logic [1:0][7:0]               atom_write_row,
  input  logic [1:0]                    grid_write,
  input  logic [1:0][2:0]               grid_write_bank,
  input  logic [1:0][7:0]               grid_write_row,
  input  logic [63:0]                   fill_even,
  input  logic [63:0]                   fill_odd,

  input  logic                          grid_reading,
  input  logic [7:0]                    grid_read,
  input  logic [7:0][7:0]               grid_read_row,

  input  logic [NUM_TILES/2-1:0]        writeback,
  input  logic [NUM_TILES/2-1:0][2:0]   writeback_bank,
  input  logic [NUM_TILES/2-1:0][7:0]   writeback_row,
  input  logic [NUM_TILES/2-1:0][63:0]  writeback_data,

  output logic [3:0]                    atom_enable,
  output logic [3:0]                    atom_write_enable,
  output logic [3:0][7:0]               atom_address,
  output logic [3:0][63:0]              atom_data,
  output logic [7:0]                    grid_enable,
  output logic [7:0]                    grid_write_enable,
  output logic [7:0][7:0]               grid_address,
  output logic [7:0][63:0]              grid_data
);

  localparam int COLUMNS = NUM_TILES / 2;
  localparam int SOURCES = COLUMNS + 1;

  logic [3:0]             atom_enable_next;
  logic [3:0]             atom_write_next;
  logic [3:0][7:0]        atom_address_next;
  logic [7:0]             grid_enable_next;
  logic [7:0]             grid_write_next;
  logic [7:0][7:0]        grid_address_next;
  logic [SOURCES-1:0]     grid_source_next [8];
  logic [SOURCES-1:0]     grid_source_n [8];
  logic                   atom_clk;
  logic                   grid_clk;

  // Atom banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      atom_enable_next[b] = 1'b0;
      atom_write_next[b] = 1'b0;
      atom_address_next[b] = atom_read_row;
      if (atom_read && atom_read_bank == b[1:0]) begin
        atom_enable_next[b] = 1'b1;
      end else begin
        for (int j = 0; j < 2; j++) begin
          if (atom_write[j] && atom_write_bank[j] == b[1:0]) begin
            atom_enable_next[b] = 1'b1;
            atom_write_next[b] = 1'b1;
            atom_address_next[b] = atom_write_row[j];
          end
        end
      end
    end
  end

  msm_icg u_gate_atom (
    .clk         (clk),
    .enable      (atom_read | (atom_write != 2'b00) | (atom_enable != 4'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (atom_clk)
  );

  always_ff @(posedge atom_clk) begin
    if (!rst_n) begin
      atom_enable <= 4'd0;
      atom_write_enable <= 4'd0;
    end else begin
      atom_enable <= atom_enable_next;
      atom_write_enable <= atom_write_next;
    end
    atom_address <= atom_address_next;
  end

  for (genvar b = 0; b < 4; b++) begin : g_atom_data
    assign atom_data[b] = b[0] ? fill_odd : fill_even;
  end

  // Grid banks. The write-backs of a cycle take distinct banks, fill keeps
  // off them, and reads keep off both, so the writes are flat AND-ORs and
  // the read, the latest signal, picks last.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [SOURCES-1:0] hit;
      logic [7:0]         write_row;
      write_row = 8'd0;
      hit[COLUMNS] = 1'b0;
      for (int j = 0; j < 2; j++) begin
        if (grid_write[j] && grid_write_bank[j] == b[2:0]) begin
          hit[COLUMNS] = 1'b1;
          write_row = write_row | grid_write_row[j];
        end
      end
      for (int c = 0; c < COLUMNS; c++) begin
        hit[c] = writeback[c] & (writeback_bank[c] == b[2:0]);
        write_row = write_row | ({8{hit[c]}} & writeback_row[c]);
      end
      grid_enable_next[b] = grid_read[b] | (hit != '0);
      grid_write_next[b] = ~grid_read[b] & (hit != '0);
      grid_address_next[b] = grid_read[b] ? grid_read_row[b] : write_row;
      grid_source_next[b] = grid_read[b] ? '0 : hit;
    end
  end

  msm_icg u_gate_grid (
    .clk         (clk),
    .enable      (grid_reading | (writeback != '0) | (grid_write != 2'b00) | (grid_enable != 8'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    if (!rst_n) begin
      grid_enable <= 8'd0;
      grid_write_enable <= 8'd0;
    end else begin
      grid_enable <= grid_enable_next;
      grid_write_enable <= grid_write_next;
    end
    grid_address <= grid_address_next;
    for (int b = 0; b < 8; b++) begin
      grid_source_n[b] <= ~grid_source_next[b];
    end
  end

  // The kit's flops have only an inverted output, so the source selects are
  // stored inverted and reach the data pick without an inverter.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      grid_data[b] = 64'd0;
      for (int c = 0; c < COLUMNS; c++) begin
        grid_data[b] = grid_data[b] | ({64{~grid_source_n[b][c]}} & writeback_data[c]);
      end
      grid_data[b] = grid_data[b] | ({64{~grid_source_n[b][COLUMNS]}} & (b[0] ? fill_odd : fill_even));
    end
  end

endmodule
