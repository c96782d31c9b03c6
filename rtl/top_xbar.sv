// Grid crossbar. Up to eight bank words a cycle go onto two tagged half-buses
// of four slots, the west bus for columns below NUM_TILES / 4 and the east bus
// for the rest. Slot j of either bus carries bank j or bank j + 4, so a slot
// is a two-way pick of the SRAM outputs; the tags follow their reads through
// the bank cycle in registers, and the column stages pick their tile's word
// from the bus into their own register.
module top_xbar (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            reading,
  input  logic [7:0]      slot_valid,
  input  logic [7:0]      slot_upper,
  input  logic [7:0][3:0] slot_tile,
  input  logic [7:0][63:0] grid_read_data,

  output logic [7:0]      bus_valid,
  output logic [7:0][3:0] bus_tile,
  output logic [7:0][63:0] bus_data
);

  logic [7:0]      pick_valid;
  logic [7:0]      pick_upper;
  logic [7:0][3:0] pick_tile;
  logic [7:0]      bus_upper;
  logic            pick_clk;

  // Picks and tags through the bank cycle
  msm_icg u_gate_pick (
    .clk         (clk),
    .enable      (reading | (pick_valid != 8'd0) | (pick_upper != 8'd0) | (bus_valid != 8'd0)
                  | (bus_upper != 8'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (!rst_n) begin
      pick_valid <= 8'd0;
      pick_upper <= 8'd0;
      bus_valid <= 8'd0;
      bus_upper <= 8'd0;
    end else begin
      pick_valid <= slot_valid;
      pick_upper <= slot_upper;
      bus_valid <= pick_valid;
      bus_upper <= pick_upper;
    end
    pick_tile <= slot_tile;
    bus_tile <= pick_tile;
  end

  // Slot words, straight from the SRAM outputs
  for (genvar s = 0; s < 8; s++) begin : g_slot
    assign bus_data[s] = bus_upper[s] ? grid_read_data[(s % 4) + 4] : grid_read_data[s % 4];
  end

endmodule
