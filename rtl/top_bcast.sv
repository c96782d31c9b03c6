// Hub end of the broadcast, stall and reset distribution. The broadcast and
// stall registers sit in the sequencer and in each column stage, so this unit
// only fans them out; the reset passes its hub register here and its column
// register in the column stage, two stages before the tiles.
module top_bcast #(
  parameter int NUM_TILES = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          hub_rst_n,

  input  logic                          bc_valid,
  input  logic [2:0]                    bc_cmd,
  input  logic [5:0]                    bc_tag,
  input  logic [63:0]                   bc_data,
  input  logic                          stall,
  input  logic [NUM_TILES-1:0]          tile_en,

  output logic [NUM_TILES/2-1:0]        column_rst_n,
  output logic [NUM_TILES/2-1:0]        column_bc_valid,
  output logic [NUM_TILES/2-1:0][2:0]   column_bc_cmd,
  output logic [NUM_TILES/2-1:0][5:0]   column_bc_tag,
  output logic [NUM_TILES/2-1:0][63:0]  column_bc_data,
  output logic [NUM_TILES/2-1:0]        column_stall,
  output logic [NUM_TILES/2-1:0][1:0]   column_tile_en
);

  localparam int COLUMNS = NUM_TILES / 2;

  // Hub reset register
  always_ff @(posedge clk) begin
    hub_rst_n <= rst_n;
  end

  // Fan-out to the column stages
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign column_rst_n[c] = hub_rst_n;
    assign column_bc_valid[c] = bc_valid;
    assign column_bc_cmd[c] = bc_cmd;
    assign column_bc_tag[c] = bc_tag;
    assign column_bc_data[c] = bc_data;
    assign column_stall[c] = stall;
    assign column_tile_en[c] = {tile_en[c + COLUMNS], tile_en[c]};
  end

endmodule
