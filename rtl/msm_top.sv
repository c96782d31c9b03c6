// Block top of Fussen-MSM: the pair tiles in two rows along a spine, one
// column stage for each pair of tiles, and the hub with the atom and grid
// banks, the fill parser, the sequencer, the grid engine and crossbar, the
// result collector and the register block. The eastbound pass-through bus
// crosses the block in three register stages.
module msm_top #(
  parameter int NUM_TILES = 12
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic [287:0] east_in,
  output logic [287:0] east_out,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int COLUMNS = NUM_TILES / 2;
  localparam int WEST_COLUMNS = NUM_TILES / 4;

  // Resets
  logic                        pin_rst_n;
  logic                        hub_rst_n;

  // Registers
  logic                        run;
  logic [NUM_TILES-1:0]        tile_enable;
  logic [31:0]                 cutoff;
  logic [4:0]                  seg_shift;
  logic                        table_pending;
  logic [3:0]                  table_segment;
  logic [63:0]                 table_entry;
  logic                        table_sent;
  logic                        cutoff_pending;
  logic                        cutoff_sent;
  logic                        shift_pending;
  logic                        shift_sent;
  logic                        busy;
  logic                        fill_error;
  logic                        sequence_error;
  logic                        pair_count_enable;
  logic [6:0]                  pair_count;

  // Fill and ring
  logic [10:0]                 ring_write;
  logic [10:0]                 ring_release;
  logic [1:0]                  atom_write;
  logic [1:0][1:0]             atom_write_bank;
  logic [1:0][7:0]             atom_write_row;
  logic [1:0]                  fill_grid_write;
  logic [1:0][2:0]             fill_grid_bank;
  logic [1:0][7:0]             fill_grid_row;
  logic [63:0]                 fill_write_even;
  logic [63:0]                 fill_write_odd;
  logic                        head_valid;
  logic [175:0]                head;
  logic                        head_pop;

  // Sequencer
  logic                        atom_read;
  logic [1:0]                  atom_read_bank;
  logic [7:0]                  atom_read_row;
  logic                        grid_start;
  logic                        readout_start;
  logic                        engine_busy;
  logic                        grid_reading;
  logic                        setup_valid;
  logic [3:0]                  setup_tile;
  logic [63:0]                 setup_data;
  logic                        setup_ready;
  logic [4:0]                  enabled_count;
  logic [15:0][3:0]            rank_tile;
  logic                        bc_valid;
  logic [2:0]                  bc_cmd;
  logic [5:0]                  bc_tag;
  logic [63:0]                 bc_data;
  logic                        stall;
  logic [NUM_TILES-1:0]        tile_en;

  // Grid engine and crossbar
  logic [7:0]                  grid_read;
  logic [7:0][7:0]             grid_read_row;
  logic [7:0]                  slot_valid;
  logic [7:0]                  slot_upper;
  logic [7:0][3:0]             slot_tile;
  logic [7:0]                  bus_valid;
  logic [7:0][3:0]             bus_tile;
  logic [7:0][63:0]            bus_data;
  logic                        readout_valid;
  logic [1:0][2:0]             readout_bank;
  logic                        readout_two;
  logic                        init_valid;
  logic [3:0]                  init_tile;
  logic [10:0]                 init_address;
  logic [6:0]                  init_a;
  logic [10:0]                 init_b;
  logic [8:0]                  words_out;
  logic [10:0]                 stride_out;
  logic [6:0]                  wrap_width;
  logic [6:0]                  step_a;
  logic [10:0]                 step_b;
  logic [10:0]                 step_b_wrap;

  // Collector
  logic [COLUMNS-1:0]          link_valid;
  logic [COLUMNS-1:0]          link_grid;
  logic [COLUMNS-1:0]          link_south;
  logic [COLUMNS-1:0][63:0]    link_data;
  logic [COLUMNS-1:0]          pop_valid;
  logic [COLUMNS-1:0]          pop_south;
  logic [NUM_TILES-1:0]        arrive;
  logic [NUM_TILES-1:0]        arrive_grid;
  logic [NUM_TILES-1:0]        drain_last;
  logic [COLUMNS-1:0]          writeback;
  logic [COLUMNS-1:0][2:0]     writeback_bank;
  logic [COLUMNS-1:0][7:0]     writeback_row;
  logic [COLUMNS-1:0][63:0]    writeback_data;
  logic [7:0]                  writeback_banks;
  logic [7:0]                  writeback_banks_next;
  logic                        result_space;
  logic                        stall_request;
  logic                        collect_drained;
  logic                        collect_idle;

  // Banks
  logic [3:0]                  atom_enable;
  logic [3:0]                  atom_write_enable;
  logic [3:0][7:0]             atom_address;
  logic [3:0][63:0]            atom_data;
  logic [3:0][63:0]            atom_read_data;
  logic [7:0]                  grid_enable;
  logic [7:0]                  grid_write_enable;
  logic [7:0][7:0]             grid_address;
  logic [7:0][63:0]            grid_data;
  logic [7:0][63:0]            grid_read_data;

  // Columns
  logic [COLUMNS-1:0]          column_rst_n;
  logic [COLUMNS-1:0]          column_bc_valid;
  logic [COLUMNS-1:0][2:0]     column_bc_cmd;
  logic [COLUMNS-1:0][5:0]     column_bc_tag;
  logic [COLUMNS-1:0][63:0]    column_bc_data;
  logic [COLUMNS-1:0]          column_stall;
  logic [COLUMNS-1:0][1:0]     column_tile_en;

  // Pass-through bus
  logic [287:0]                pass_west;
  logic [287:0]                pass_hub;

  // The west stage passes the bus inverted and the east stage turns it back,
  // so only the hub stage needs output inverters.
  top_pass #(
    .INVERT (1'b1)
  ) u_pass_west (
    .clk     (clk),
    .bus_in  (east_in),
    .bus_out (pass_west)
  );

  top_pass u_pass_hub (
    .clk     (clk),
    .bus_in  (pass_west),
    .bus_out (pass_hub)
  );

  top_pass #(
    .INVERT (1'b1)
  ) u_pass_east (
    .clk     (clk),
    .bus_in  (pass_hub),
    .bus_out (east_out)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // Core reset at its pin
  // rst_n is registered beside its pin, so that its input budget covers only the wire to this
  // flop. The hub register, the ready flags and the collector's output stage take it from here
  // with a full cycle to cross the block.
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  top_bcast #(
    .NUM_TILES (NUM_TILES)
  ) u_bcast (
    .clk             (clk),
    .rst_n           (pin_rst_n),
    .hub_rst_n       (hub_rst_n),
    .bc_valid        (bc_valid),
    .bc_cmd          (bc_cmd),
    .bc_tag          (bc_tag),
    .bc_data         (bc_data),
    .stall           (stall),
    .tile_en         (tile_en),
    .column_rst_n    (column_rst_n),
    .column_bc_valid (column_bc_valid),
    .column_bc_cmd   (column_bc_cmd),
    .column_bc_tag   (column_bc_tag),
    .column_bc_data  (column_bc_data),
    .column_stall    (column_stall),
    .column_tile_en  (column_tile_en)
  );

  top_csr #(
    .NUM_TILES (NUM_TILES)
  ) u_csr (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst_n             (hub_rst_n),
    .port_rst_n        (pin_rst_n),
    .s_axi_aresetn     (s_axi_aresetn),
    .scan_en           (scan_en),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .run               (run),
    .tile_enable       (tile_enable),
    .cutoff            (cutoff),
    .seg_shift         (seg_shift),
    .table_pending     (table_pending),
    .table_segment     (table_segment),
    .table_entry       (table_entry),
    .table_sent        (table_sent),
    .cutoff_pending    (cutoff_pending),
    .cutoff_sent       (cutoff_sent),
    .shift_pending     (shift_pending),
    .shift_sent        (shift_sent),
    .busy              (busy),
    .error_event       (fill_error | sequence_error),
    .pair_count_enable (pair_count_enable),
    .pair_count        (pair_count)
  );

  top_fill u_fill (
    .clk             (clk),
    .rst_n           (hub_rst_n),
    .ready_ok        (pin_rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .ring_write      (ring_write),
    .ring_release    (ring_release),
    .atom_read       (atom_read),
    .atom_read_bank  (atom_read_bank),
    .grid_reading    (grid_reading),
    .writeback_banks (writeback_banks),
    .atom_write      (atom_write),
    .atom_write_bank (atom_write_bank),
    .atom_write_row  (atom_write_row),
    .grid_write      (fill_grid_write),
    .grid_write_bank (fill_grid_bank),
    .grid_write_row  (fill_grid_row),
    .write_even      (fill_write_even),
    .write_odd       (fill_write_odd),
    .head_valid      (head_valid),
    .head            (head),
    .head_pop        (head_pop),
    .error_event     (fill_error)
  );

  top_seq #(
    .NUM_TILES (NUM_TILES)
  ) u_seq (
    .clk               (clk),
    .rst_n             (hub_rst_n),
    .scan_en           (scan_en),
    .run               (run),
    .tile_enable       (tile_enable),
    .table_pending     (table_pending),
    .table_segment     (table_segment),
    .table_entry       (table_entry),
    .table_sent        (table_sent),
    .cutoff_pending    (cutoff_pending),
    .cutoff            (cutoff),
    .cutoff_sent       (cutoff_sent),
    .shift_pending     (shift_pending),
    .seg_shift         (seg_shift),
    .shift_sent        (shift_sent),
    .head_valid        (head_valid),
    .head              (head),
    .head_pop          (head_pop),
    .ring_write        (ring_write),
    .ring_release      (ring_release),
    .atom_read         (atom_read),
    .atom_read_bank    (atom_read_bank),
    .atom_read_row     (atom_read_row),
    .atom_read_data    (atom_read_data),
    .grid_start        (grid_start),
    .readout_start     (readout_start),
    .engine_busy       (engine_busy),
    .setup_valid       (setup_valid),
    .setup_tile        (setup_tile),
    .setup_data        (setup_data),
    .setup_ready       (setup_ready),
    .enabled_count     (enabled_count),
    .rank_tile         (rank_tile),
    .collect_drained   (collect_drained),
    .collect_idle      (collect_idle),
    .stall_request     (stall_request),
    .drain_last        (drain_last),
    .bc_valid          (bc_valid),
    .bc_cmd            (bc_cmd),
    .bc_tag            (bc_tag),
    .bc_data           (bc_data),
    .stall             (stall),
    .tile_en           (tile_en),
    .pair_count_enable (pair_count_enable),
    .pair_count        (pair_count),
    .busy              (busy),
    .error_event       (sequence_error)
  );

  top_grid #(
    .NUM_TILES (NUM_TILES)
  ) u_grid (
    .clk                  (clk),
    .rst_n                (hub_rst_n),
    .scan_en              (scan_en),
    .grid_start           (grid_start),
    .readout_start        (readout_start),
    .head                 (head),
    .enabled_count        (enabled_count),
    .rank_tile            (rank_tile),
    .stall                (stall),
    .writeback_banks_next (writeback_banks_next),
    .result_space         (result_space),
    .setup_ready          (setup_ready),
    .engine_busy          (engine_busy),
    .grid_reading         (grid_reading),
    .setup_valid          (setup_valid),
    .setup_tile           (setup_tile),
    .setup_data           (setup_data),
    .grid_read            (grid_read),
    .grid_read_row        (grid_read_row),
    .slot_valid           (slot_valid),
    .slot_upper           (slot_upper),
    .slot_tile            (slot_tile),
    .readout_valid        (readout_valid),
    .readout_bank         (readout_bank),
    .readout_two          (readout_two),
    .init_valid           (init_valid),
    .init_tile            (init_tile),
    .init_address         (init_address),
    .init_a               (init_a),
    .init_b               (init_b),
    .words_out            (words_out),
    .stride_out           (stride_out),
    .wrap_width           (wrap_width),
    .step_a               (step_a),
    .step_b               (step_b),
    .step_b_wrap          (step_b_wrap)
  );

  top_bank #(
    .NUM_TILES (NUM_TILES)
  ) u_bank (
    .clk               (clk),
    .rst_n             (hub_rst_n),
    .scan_en           (scan_en),
    .atom_read         (atom_read),
    .atom_read_bank    (atom_read_bank),
    .atom_read_row     (atom_read_row),
    .atom_write        (atom_write),
    .atom_write_bank   (atom_write_bank),
    .atom_write_row    (atom_write_row),
    .grid_write        (fill_grid_write),
    .grid_write_bank   (fill_grid_bank),
    .grid_write_row    (fill_grid_row),
    .fill_even         (fill_write_even),
    .fill_odd          (fill_write_odd),
    .grid_reading      (grid_reading),
    .grid_read         (grid_read),
    .grid_read_row     (grid_read_row),
    .writeback         (writeback),
    .writeback_bank    (writeback_bank),
    .writeback_row     (writeback_row),
    .writeback_data    (writeback_data),
    .atom_enable       (atom_enable),
    .atom_write_enable (atom_write_enable),
    .atom_address      (atom_address),
    .atom_data         (atom_data),
    .grid_enable       (grid_enable),
    .grid_write_enable (grid_write_enable),
    .grid_address      (grid_address),
    .grid_data         (grid_data)
  );

  top_xbar u_xbar (
    .clk            (clk),
    .rst_n          (hub_rst_n),
    .scan_en        (scan_en),
    .reading        (grid_reading),
    .slot_valid     (slot_valid),
    .slot_upper     (slot_upper),
    .slot_tile      (slot_tile),
    .grid_read_data (grid_read_data),
    .bus_valid      (bus_valid),
    .bus_tile       (bus_tile),
    .bus_data       (bus_data)
  );

  top_collect #(
    .NUM_TILES (NUM_TILES)
  ) u_collect (
    .clk                  (clk),
    .rst_n                (hub_rst_n),
    .port_rst_n           (pin_rst_n),
    .scan_en              (scan_en),
    .link_valid           (link_valid),
    .link_grid            (link_grid),
    .link_south           (link_south),
    .link_data            (link_data),
    .arrive               (arrive),
    .arrive_grid          (arrive_grid),
    .pop_valid            (pop_valid),
    .pop_south            (pop_south),
    .init_valid           (init_valid),
    .init_tile            (init_tile),
    .init_address         (init_address),
    .init_a               (init_a),
    .init_b               (init_b),
    .words_out            (words_out),
    .stride_out           (stride_out),
    .wrap_width           (wrap_width),
    .step_a               (step_a),
    .step_b               (step_b),
    .step_b_wrap          (step_b_wrap),
    .readout_valid        (readout_valid),
    .readout_bank         (readout_bank),
    .readout_two          (readout_two),
    .west_bus             (bus_data[3:0]),
    .writeback            (writeback),
    .writeback_bank       (writeback_bank),
    .writeback_row        (writeback_row),
    .writeback_data       (writeback_data),
    .writeback_banks      (writeback_banks),
    .writeback_banks_next (writeback_banks_next),
    .result_space         (result_space),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_data             (res_data),
    .stall_request        (stall_request),
    .collect_drained      (collect_drained),
    .collect_idle         (collect_idle)
  );

  // Atom banks: ring word i lives in bank i mod 4
  for (genvar i = 0; i < 4; i++) begin : g_atom
    msm_sram u_sram (
      .clk        (clk),
      .enable     (atom_enable[i]),
      .write      (atom_write_enable[i]),
      .address    (atom_address[i]),
      .write_data (atom_data[i]),
      .read_data  (atom_read_data[i])
    );
  end

  // Grid banks: grid word w lives in bank w mod 8
  for (genvar i = 0; i < 8; i++) begin : g_grid
    msm_sram u_sram (
      .clk        (clk),
      .enable     (grid_enable[i]),
      .write      (grid_write_enable[i]),
      .address    (grid_address[i]),
      .write_data (grid_data[i]),
      .read_data  (grid_read_data[i])
    );
  end

  // Column stages, columns below NUM_TILES / 4 on the west half-bus
  logic [NUM_TILES-1:0]        tile_rs_valid;
  logic [NUM_TILES-1:0]        tile_rs_last;
  logic [NUM_TILES-1:0][1:0]   tile_rs_kind;
  logic [NUM_TILES-1:0][63:0]  tile_rs_data;
  logic [NUM_TILES-1:0]        tile_rs_credit;
  logic [NUM_TILES-1:0]        tile_xb_valid;
  logic [NUM_TILES-1:0][63:0]  tile_xb_data;
  logic [COLUMNS-1:0]          col_tile_rst_n;
  logic [COLUMNS-1:0][1:0]     col_tile_en;
  logic [COLUMNS-1:0]          col_bc_valid;
  logic [COLUMNS-1:0][2:0]     col_bc_cmd;
  logic [COLUMNS-1:0][5:0]     col_bc_tag;
  logic [COLUMNS-1:0][63:0]    col_bc_data;
  logic [COLUMNS-1:0]          col_stall;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_col
    localparam int HALF = (c < WEST_COLUMNS) ? 0 : 4;

    top_col #(
      .NUM_TILES (NUM_TILES),
      .COLUMN    (c)
    ) u_col (
      .clk         (clk),
      .scan_en     (scan_en),
      .rst_in      (column_rst_n[c]),
      .bc_valid_in (column_bc_valid[c]),
      .bc_cmd_in   (column_bc_cmd[c]),
      .bc_tag_in   (column_bc_tag[c]),
      .bc_data_in  (column_bc_data[c]),
      .stall_in    (column_stall[c]),
      .tile_en_in  (column_tile_en[c]),
      .bus_valid   (bus_valid[HALF +: 4]),
      .bus_tile    (bus_tile[HALF +: 4]),
      .bus_data    (bus_data[HALF +: 4]),
      .pop_valid   (pop_valid[c]),
      .pop_south   (pop_south[c]),
      .link_valid  (link_valid[c]),
      .link_grid   (link_grid[c]),
      .link_south  (link_south[c]),
      .link_data   (link_data[c]),
      .arrive      ({arrive[c + COLUMNS], arrive[c]}),
      .arrive_grid ({arrive_grid[c + COLUMNS], arrive_grid[c]}),
      .drain_last  ({drain_last[c + COLUMNS], drain_last[c]}),
      .tile_rst_n  (col_tile_rst_n[c]),
      .tile_en     (col_tile_en[c]),
      .bc_valid    (col_bc_valid[c]),
      .bc_cmd      (col_bc_cmd[c]),
      .bc_tag      (col_bc_tag[c]),
      .bc_data     (col_bc_data[c]),
      .stall       (col_stall[c]),
      .xb_valid    ({tile_xb_valid[c + COLUMNS], tile_xb_valid[c]}),
      .xb_data     ({tile_xb_data[c + COLUMNS], tile_xb_data[c]}),
      .rs_valid    ({tile_rs_valid[c + COLUMNS], tile_rs_valid[c]}),
      .rs_last     ({tile_rs_last[c + COLUMNS], tile_rs_last[c]}),
      .rs_kind     ({tile_rs_kind[c + COLUMNS], tile_rs_kind[c]}),
      .rs_data     ({tile_rs_data[c + COLUMNS], tile_rs_data[c]}),
      .rs_credit   ({tile_rs_credit[c + COLUMNS], tile_rs_credit[c]})
    );
  end

  // Tiles: k below NUM_TILES / 2 in the north row, column k mod NUM_TILES / 2
  for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
    localparam int C = k % COLUMNS;
    localparam int SOUTH = k / COLUMNS;
    logic [3:0] tile_scan_out;

    msm_tile u_tile (
      .clk       (clk),
      .rst_n     (col_tile_rst_n[C]),
      .tile_id   (4'(k)),
      .tile_en   (col_tile_en[C][SOUTH]),
      .bc_valid  (col_bc_valid[C]),
      .bc_cmd    (col_bc_cmd[C]),
      .bc_tag    (col_bc_tag[C]),
      .bc_data   (col_bc_data[C]),
      .stall     (col_stall[C]),
      .xb_valid  (tile_xb_valid[k]),
      .xb_data   (tile_xb_data[k]),
      .rs_valid  (tile_rs_valid[k]),
      .rs_last   (tile_rs_last[k]),
      .rs_kind   (tile_rs_kind[k]),
      .rs_data   (tile_rs_data[k]),
      .rs_credit (tile_rs_credit[k]),
      .scan_en   (scan_en),
      .scan_in   (4'd0),
      .scan_out  (tile_scan_out)
    );
  end

endmodule
