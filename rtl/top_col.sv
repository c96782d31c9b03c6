// Column stage for the two tiles of one column, next to their spine-facing
// pins. It repeats the broadcast, the stall and the reset one register later,
// picks each tile's crossbar words off its half-bus into a register that
// holds a word through a stall, and queues each tile's result words until the collector pulls them
// over the column's link, returning one credit for every word that leaves.
module top_col #(
  parameter int NUM_TILES = 12,
  parameter int COLUMN = 0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_in,

  input  logic             bc_valid_in,
  input  logic [2:0]       bc_cmd_in,
  input  logic [5:0]       bc_tag_in,
  input  logic [63:0]      bc_data_in,
  input  logic             stall_in,
  input  logic [1:0]       tile_en_in,

  input  logic [3:0]       bus_valid,
  input  logic [3:0][3:0]  bus_tile,
  input  logic [3:0][63:0] bus_data,

  input  logic             pop_valid,
  input  logic             pop_south,
  output logic             link_valid,
  output logic             link_grid,
  output logic             link_south,
  output logic [63:0]      link_data,
  output logic [1:0]       arrive,
  output logic [1:0]       arrive_grid,
  output logic [1:0]       drain_last,

  output logic             tile_rst_n,
  output logic [1:0]       tile_en,
  output logic             bc_valid,
  output logic [2:0]       bc_cmd,
  output logic [5:0]       bc_tag,
  output logic [63:0]      bc_data,
  output logic             stall,
  output logic [1:0]       xb_valid,
  output logic [1:0][63:0] xb_data,
  input  logic [1:0]       rs_valid,
  input  logic [1:0]       rs_last,
  input  logic [1:0][1:0]  rs_kind,
  input  logic [1:0][63:0] rs_data,
  output logic [1:0]       rs_credit
);

  localparam int COLUMNS = NUM_TILES / 2;
  localparam logic [1:0] KIND_GRID = 2'd1;
  localparam logic [1:0] KIND_EMPTY = 2'd2;

  logic        rst_n;
  logic        tile_stall;
  logic        bc_take;
  logic        bc_clk;
  logic        report_clk;
  logic        pop_q;
  logic        pop_south_q;
  logic        link_clk;
  logic [1:0]  queue_pop;
  logic [64:0] queue_word [2][8];
  logic [7:0]  queue_read [2];
  logic [64:0] link_word;

  // Reset, stall and enables, never gated
  always_ff @(posedge clk) begin
    rst_n <= rst_in;
    stall <= stall_in;
    tile_stall <= stall;
    tile_en <= tile_en_in;
  end

  assign tile_rst_n = rst_n;

  // Broadcast repeater; TABLE and CONFIG pass even when neither tile is enabled
  assign bc_take = bc_valid_in & ((tile_en_in != 2'b00) | (bc_cmd_in[2:1] == 2'b10));

  msm_icg u_gate_bc (
    .clk         (clk),
    .enable      (bc_take | bc_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= bc_take;
    end
    bc_cmd <= bc_cmd_in;
    bc_tag <= bc_tag_in;
    bc_data <= bc_data_in;
  end

  // Arrival, kind and last reports toward the collector
  msm_icg u_gate_report (
    .clk         (clk),
    .enable      ((rs_valid != 2'b00) | (arrive != 2'b00) | (drain_last != 2'b00) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (!rst_n) begin
      arrive <= 2'b00;
      drain_last <= 2'b00;
    end else begin
      for (int t = 0; t < 2; t++) begin
        arrive[t] <= rs_valid[t] & (rs_kind[t] != KIND_EMPTY);
        drain_last[t] <= rs_valid[t] & rs_last[t];
      end
    end
    for (int t = 0; t < 2; t++) begin
      arrive_grid[t] <= rs_kind[t] == KIND_GRID;
    end
  end

  // Pulls and the link register
  msm_icg u_gate_link (
    .clk         (clk),
    .enable      (pop_valid | pop_q | link_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      pop_q <= pop_valid;
      link_valid <= pop_q;
    end
    pop_south_q <= pop_south;
    link_south <= pop_south_q;
    link_grid <= link_word[64];
    link_data <= link_word[63:0];
  end

  // The pulled word, picked by one-hot read pointers from both queues
  always_comb begin
    link_word = '0;
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 8; i++) begin
        link_word = link_word | ({65{queue_read[t][i] & (pop_south_q == t[0])}} & queue_word[t][i]);
      end
    end
  end

  assign queue_pop[0] = pop_q & ~pop_south_q;
  assign queue_pop[1] = pop_q & pop_south_q;

  // Per tile: crossbar skid buffer and result queue
  for (genvar t = 0; t < 2; t++) begin : g_tile
    localparam logic [3:0] TILE = 4'(COLUMN + t * COLUMNS);

    // Crossbar pick register, which is also the skid buffer: a word
    // decided one cycle before the stall rises waits here until the tile's
    // stall falls, and the next word for the tile arrives a cycle after that.
    logic [63:0] pick_word;
    logic        pick_valid;
    logic        pick;
    logic [63:0] pick_data;
    logic        present;
    logic        pick_clk;
    logic        pick_control_clk;

    always_comb begin
      pick = 1'b0;
      pick_data = 64'd0;
      for (int s = 0; s < 4; s++) begin
        if (bus_valid[s] && bus_tile[s] == TILE) begin
          pick = 1'b1;
          pick_data = pick_data | bus_data[s];
        end
      end
    end

    // A word is shown only in a cycle whose stall reaches the tile low
    assign present = pick_valid & ~tile_stall;
    assign xb_valid[t] = present;
    assign xb_data[t] = pick_word;

    msm_icg u_gate_pick (
      .clk         (clk),
      .enable      (pick | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (pick_clk)
    );

    always_ff @(posedge pick_clk) begin
      pick_word <= pick_data;
    end

    msm_icg u_gate_pick_control (
      .clk         (clk),
      .enable      (pick | present | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (pick_control_clk)
    );

    always_ff @(posedge pick_control_clk) begin
      if (!rst_n) begin
        pick_valid <= 1'b0;
      end else begin
        pick_valid <= pick | (pick_valid & ~present);
      end
    end

    // Result queue, eight words, EMPTY words return their credit at once
    logic [7:0]  queue_write_ptr;
    logic [7:0]  queue_read_ptr;
    logic        queue_write;
    logic        empty_word;
    logic [1:0]  credits_owed;
    logic [2:0]  credits_total;
    logic [7:0]  queue_clk;
    logic        queue_control_clk;
    logic        credit;

    assign queue_write = rs_valid[t] & (rs_kind[t] != KIND_EMPTY);
    assign empty_word = rs_valid[t] & (rs_kind[t] == KIND_EMPTY);
    assign credits_total = {1'b0, credits_owed} + {2'd0, queue_pop[t]} + {2'd0, empty_word};
    assign queue_read[t] = queue_read_ptr;
    assign rs_credit[t] = credit;

    for (genvar i = 0; i < 8; i++) begin : g_entry
      msm_icg u_gate_entry (
        .clk         (clk),
        .enable      (queue_write & queue_write_ptr[i] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (queue_clk[i])
      );

      logic [64:0] word;

      always_ff @(posedge queue_clk[i]) begin
        word <= {rs_kind[t] == KIND_GRID, rs_data[t]};
      end

      assign queue_word[t][i] = word;
    end

    msm_icg u_gate_queue_control (
      .clk         (clk),
      .enable      (rs_valid[t] | queue_pop[t] | (credits_owed != 2'd0) | credit | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_control_clk)
    );

    always_ff @(posedge queue_control_clk) begin
      if (!rst_n) begin
        queue_write_ptr <= 8'd1;
        queue_read_ptr <= 8'd1;
        credits_owed <= 2'd0;
        credit <= 1'b0;
      end else begin
        if (queue_write) begin
          queue_write_ptr <= {queue_write_ptr[6:0], queue_write_ptr[7]};
        end
        if (queue_pop[t]) begin
          queue_read_ptr <= {queue_read_ptr[6:0], queue_read_ptr[7]};
        end
        credit <= credits_total != 3'd0;
        credits_owed <= (credits_total != 3'd0) ? 2'(credits_total - 3'd1) : 2'd0;
      end
    end
  end

endmodule
