// Result collector. Each tile's result words wait in its column queue, and
// the collector keeps a count of them from the columns' arrival reports. It
// pulls words over one link register in each column: force records as word
// pairs into the result stream, grid words straight from the link register
// into a grid bank cycle that it reserved when it sent the pull, so no
// write-back queue is needed in the hub.
// Write addresses come from an iterator for each tile that walks the tile's
// lines in the destination region. Readout words join the result stream
// through the same two-beat output queue.
module top_collect #(
  parameter int NUM_TILES = 12
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       scan_en,

  input  logic [NUM_TILES/2-1:0]        link_valid,
  input  logic [NUM_TILES/2-1:0]        link_grid,
  input  logic [NUM_TILES/2-1:0]        link_south,
  input  logic [NUM_TILES/2-1:0][63:0]  link_data,
  input  logic [NUM_TILES-1:0]          arrive,
  input  logic [NUM_TILES-1:0]          arrive_grid,
  output logic [NUM_TILES/2-1:0]        pop_valid,
  output logic [NUM_TILES/2-1:0]        pop_south,

  input  logic                       init_valid,
  input  logic [3:0]                 init_tile,
  input  logic [10:0]                init_address,
  input  logic [6:0]                 init_a,
  input  logic [10:0]                init_b,
  input  logic [8:0]                 words_out,
  input  logic [10:0]                stride_out,
  input  logic [6:0]                 wrap_width,
  input  logic [6:0]                 step_a,
  input  logic [10:0]                step_b,
  input  logic [10:0]                step_b_wrap,

  input  logic                       readout_valid,
  input  logic [1:0][2:0]            readout_bank,
  input  logic                       readout_two,
  input  logic [3:0][63:0]           west_bus,

  output logic [NUM_TILES/2-1:0]        writeback,
  output logic [NUM_TILES/2-1:0][2:0]   writeback_bank,
  output logic [NUM_TILES/2-1:0][7:0]   writeback_row,
  output logic [NUM_TILES/2-1:0][63:0]  writeback_data,
  output logic [7:0]                 writeback_banks,
  output logic [7:0]                 writeback_banks_next,

  output logic                       result_space,
  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [127:0]               res_data,

  output logic                       stall_request,
  output logic                       collect_drained,
  output logic                       collect_idle
);

  localparam int COLUMNS = NUM_TILES / 2;

  // Words waiting in each tile's column queue
  logic [3:0]  waiting [NUM_TILES];
  logic [3:0]  waiting_next [NUM_TILES];
  logic [NUM_TILES-1:0] pullable;
  logic        grid_words [NUM_TILES];
  logic [NUM_TILES-1:0] popped;
  logic [NUM_TILES-1:0] popped_last;
  logic        count_clk;

  // Write iterators
  logic [10:0] address [NUM_TILES];
  logic [8:0]  left [NUM_TILES];
  logic [6:0]  next_a [NUM_TILES];
  logic [10:0] next_b [NUM_TILES];
  logic [NUM_TILES-1:0] iterator_clk;
  logic [10:0] stride;
  logic        stride_clk;
  logic [COLUMNS-1:0]   update_valid;
  logic [COLUMNS-1:0]   update_south;
  logic [COLUMNS-1:0]   line_end;
  logic [COLUMNS-1:0]   step_valid;
  logic [COLUMNS-1:0]   step_south;
  logic [10:0] update_address [COLUMNS];
  logic [8:0]  update_left [COLUMNS];
  logic [6:0]  update_a [COLUMNS];
  logic [10:0] update_b [COLUMNS];

  // Pull decisions and the pipeline to the bank cycle
  logic [COLUMNS-1:0] request;
  logic [COLUMNS-1:0] request_south;
  logic [2:0]  request_bank [COLUMNS];
  logic [COLUMNS-1:0] take_grid;
  logic [COLUMNS-1:0] take_south;
  logic [COLUMNS-1:0] stage_valid [2];
  logic [2:0]  stage_bank [2][COLUMNS];
  logic [7:0]  stage_row [2][COLUMNS];
  logic        pull_column;
  logic        drained_now;
  logic [7:0]  pull_banks;
  logic        stage_clk;

  // Force records
  logic        record_second;
  logic [4:0]  record_tile;
  logic        record_start;
  logic [4:0]  record_pick;
  logic        candidate;
  logic [4:0]  candidate_tile;
  logic        candidate_next;
  logic [4:0]  candidate_tile_next;
  logic        asm_valid;
  logic [63:0] asm_word;
  logic [3:0]  asm_tile;
  logic        asm_clk;
  logic        force_push;
  logic [127:0] force_beat;
  logic [63:0] force_second;
  logic [3:0]  force_tile;

  // Readout beats
  logic        readout1_valid;
  logic        readout2_valid;
  logic [1:0][1:0] readout1_slot;
  logic [1:0][1:0] readout2_slot;
  logic        readout1_two;
  logic        readout2_two;

  // Output queue
  logic        push;
  logic [127:0] push_beat;
  logic        skid_valid;
  logic [127:0] skid_data;
  logic        pop;
  logic [1:0]  reserved;
  logic [1:0]  stored;
  logic        out_clk;
  logic        skid_clk;

  // Force record pulls, one record at a time, both words over one link. The
  // tile is picked a cycle ahead and checked again when its record starts.
  always_comb begin
    candidate_next = 1'b0;
    candidate_tile_next = 5'd0;
    for (int t = NUM_TILES - 1; t >= 0; t--) begin
      if (!grid_words[t] && waiting[t] >= 4'd2) begin
        candidate_next = 1'b1;
        candidate_tile_next = 5'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= 1'b0;
    end else begin
      candidate <= candidate_next;
    end
    candidate_tile <= candidate_tile_next;
  end

  assign record_pick = candidate_tile;
  assign record_start = ~record_second & result_space & candidate & (waiting[candidate_tile[3:0]] >= 4'd2);

  // Grid pulls: one word a column. Each column asks for the bank of its
  // chosen tile's next word, and of two columns asking for one bank the lower
  // wins; reads of the same bank cycle are decided later and yield.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic north_ok;
      logic south_ok;
      north_ok = pullable[c];
      south_ok = pullable[c + COLUMNS];
      request[c] = north_ok | south_ok;
      request_south[c] = ~north_ok;
      request_bank[c] = north_ok ? address[c][2:0] : address[c + COLUMNS][2:0];
    end
    for (int c = 0; c < COLUMNS; c++) begin
      take_grid[c] = request[c];
      take_south[c] = request_south[c];
      for (int lower = 0; lower < c; lower++) begin
        if (request[lower] && request_bank[lower] == request_bank[c]) begin
          take_grid[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    popped = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (take_grid[c]) begin
        popped[take_south[c] ? c + COLUMNS : c] = 1'b1;
      end
    end
    if (record_second) begin
      popped[record_tile[3:0]] = 1'b1;
    end else if (record_start) begin
      popped[record_pick[3:0]] = 1'b1;
    end
  end

  // Stall while a grid tile could run out of credits. From a count seen in
  // this cycle, up to five more words can leave the tile before the stall
  // freezes it, and a word pulled last cycle has not returned its credit in
  // time, so the count plus last cycle's pull must stay at two or below.
  always_comb begin
    stall_request = 1'b0;
    for (int t = 0; t < NUM_TILES; t++) begin
      if (grid_words[t] && (waiting[t] + {3'd0, popped_last[t]}) >= 4'd3) begin
        stall_request = 1'b1;
      end
    end
  end

  // Word counts
  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      waiting_next[t] = waiting[t] + {3'd0, arrive[t]} - {3'd0, popped[t]};
    end
  end

  msm_icg u_gate_count (
    .clk         (clk),
    .enable      ((arrive != '0) | (popped != '0) | (popped_last != '0) | record_second | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < NUM_TILES; t++) begin
        waiting[t] <= 4'd0;
        pullable[t] <= 1'b0;
        grid_words[t] <= 1'b0;
      end
      popped_last <= '0;
      record_second <= 1'b0;
      record_tile <= 5'd0;
    end else begin
      for (int t = 0; t < NUM_TILES; t++) begin
        waiting[t] <= waiting_next[t];
        // A grid word can be pulled next cycle if one waits and the tile
        // was not pulled in this one
        pullable[t] <= (arrive[t] ? arrive_grid[t] : grid_words[t]) & (waiting_next[t] != 4'd0) & ~popped[t];
        if (arrive[t]) begin
          grid_words[t] <= arrive_grid[t];
        end
      end
      popped_last <= popped;
      if (record_second) begin
        record_second <= 1'b0;
      end else if (record_start) begin
        record_second <= 1'b1;
        record_tile <= record_pick;
      end
    end
  end

  // Pulls to the columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= '0;
      pull_column <= 1'b0;
    end else begin
      pull_column <= pop_valid != '0;
      for (int c = 0; c < COLUMNS; c++) begin
        pop_valid[c] <= popped[c] | popped[c + COLUMNS];
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      pop_south[c] <= popped[c + COLUMNS];
    end
  end

  // Write-back pipeline: decision, pull register, column pull register, and
  // the bank cycle with the word in the column's link register
  msm_icg u_gate_stage (
    .clk         (clk),
    .enable      ((take_grid != '0) | (stage_valid[0] != '0) | (stage_valid[1] != '0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // The banks of the pulls are also kept as a mask, for the grid engine's
  // reads one cycle ahead of the bank registers
  always_comb begin
    pull_banks = 8'd0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (take_grid[c]) begin
        pull_banks[request_bank[c]] = 1'b1;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      stage_valid[0] <= '0;
      stage_valid[1] <= '0;
      writeback_banks_next <= 8'd0;
      writeback_banks <= 8'd0;
    end else begin
      stage_valid[0] <= take_grid;
      stage_valid[1] <= stage_valid[0];
      writeback_banks_next <= pull_banks;
      writeback_banks <= writeback_banks_next;
    end
    for (int c = 0; c < COLUMNS; c++) begin
      stage_bank[0][c] <= take_south[c] ? address[c + COLUMNS][2:0] : address[c][2:0];
      stage_row[0][c] <= take_south[c] ? address[c + COLUMNS][10:3] : address[c][10:3];
      stage_bank[1][c] <= stage_bank[0][c];
      stage_row[1][c] <= stage_row[0][c];
    end
  end

  // The bank ports of the write-backs
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      writeback[c] = stage_valid[1][c];
      writeback_bank[c] = stage_bank[1][c];
      writeback_row[c] = stage_row[1][c];
      writeback_data[c] = link_data[c];
    end
  end

  // Write iterators, advanced one cycle after their pull. At the end of a
  // line the iterator takes the next line's first word, and the cycle after
  // that it steps its next line on by E lines, in two stages for the clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= '0;
      step_valid <= '0;
    end else begin
      update_valid <= take_grid;
      step_valid <= line_end;
    end
    update_south <= take_south;
    step_south <= update_south;
  end

  // The pass's stride, copied here from the grid engine's register, which
  // also steps every rank address
  msm_icg u_gate_stride (
    .clk         (clk),
    .enable      (init_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stride_clk)
  );

  always_ff @(posedge stride_clk) begin
    stride <= stride_out;
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_update
    logic [10:0] cur_address;
    logic [8:0]  cur_left;
    logic [6:0]  cur_a;
    logic [10:0] cur_b;
    logic [7:0]  ahead_a;
    logic        ahead_wrap;
    logic [7:0]  step_sum;
    logic        step_wrap;
    logic [10:0] step_plain;
    logic [10:0] step_wrapped;

    assign cur_address = update_south[c] ? address[c + COLUMNS] : address[c];
    assign cur_left = update_south[c] ? left[c + COLUMNS] : left[c];
    assign cur_a = update_south[c] ? next_a[c + COLUMNS] : next_a[c];
    assign cur_b = update_south[c] ? next_b[c + COLUMNS] : next_b[c];
    assign ahead_a = {1'b0, cur_a} + {1'b0, step_a};
    assign ahead_wrap = ahead_a >= {1'b0, wrap_width};
    assign line_end[c] = update_valid[c] & (cur_left <= 9'd1);

    always_comb begin
      if (cur_left > 9'd1) begin
        update_address[c] = cur_address + stride;
        update_left[c] = cur_left - 9'd1;
      end else begin
        update_address[c] = {4'd0, cur_a} + cur_b;
        update_left[c] = words_out;
      end
    end

    logic step_clk;

    msm_icg u_gate_step (
      .clk         (clk),
      .enable      (line_end[c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step_sum <= ahead_a;
      step_wrap <= ahead_wrap;
      step_plain <= cur_b + step_b;
      step_wrapped <= cur_b + step_b_wrap;
    end

    assign update_a[c] = 7'(step_wrap ? step_sum - {1'b0, wrap_width} : step_sum);
    assign update_b[c] = step_wrap ? step_wrapped : step_plain;
  end

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_iterator
    localparam int C = t % COLUMNS;
    localparam bit SOUTH = t >= COLUMNS;
    logic update_here;
    logic step_here;
    logic init_here;
    logic line_clk;

    assign update_here = update_valid[C] & (update_south[C] == SOUTH);
    assign step_here = step_valid[C] & (step_south[C] == SOUTH);
    assign init_here = init_valid & (init_tile == 4'(t));

    msm_icg u_gate_iterator (
      .clk         (clk),
      .enable      (update_here | init_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (iterator_clk[t])
    );

    msm_icg u_gate_line (
      .clk         (clk),
      .enable      (step_here | init_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    logic [10:0] word_address;
    logic [8:0]  words_left;
    logic [6:0]  line_a;
    logic [10:0] line_b;

    always_ff @(posedge iterator_clk[t]) begin
      if (!rst_n) begin
        word_address <= 11'd0;
        words_left <= 9'd0;
      end else if (init_here) begin
        word_address <= init_address;
        words_left <= words_out;
      end else begin
        word_address <= update_address[C];
        words_left <= update_left[C];
      end
    end

    always_ff @(posedge line_clk) begin
      if (!rst_n) begin
        line_a <= 7'd0;
        line_b <= 11'd0;
      end else if (init_here) begin
        line_a <= init_a;
        line_b <= init_b;
      end else begin
        line_a <= update_a[C];
        line_b <= update_b[C];
      end
    end

    assign address[t] = word_address;
    assign left[t] = words_left;
    assign next_a[t] = line_a;
    assign next_b[t] = line_b;
  end

  // Force record assembly, by the kind that came with the word
  always_comb begin
    force_push = 1'b0;
    force_second = 64'd0;
    force_tile = 4'd0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (link_valid[c] && !link_grid[c]) begin
        force_second = link_data[c];
        force_tile = link_south[c] ? 4'(c + COLUMNS) : 4'(c);
        force_push = asm_valid;
      end
    end
  end

  assign force_beat = {2'b01, force_second[63:62], asm_tile, force_second[55:16], force_second[15:0],
                       asm_word[63:40], asm_word[39:0]};

  msm_icg u_gate_asm (
    .clk         (clk),
    .enable      ((link_valid & ~link_grid) != '0 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (asm_clk)
  );

  always_ff @(posedge asm_clk) begin
    if (!rst_n) begin
      asm_valid <= 1'b0;
    end else begin
      asm_valid <= ~asm_valid;
    end
    asm_word <= force_second;
    asm_tile <= force_tile;
  end

  // Readout beats, two cycles after their reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout1_valid <= 1'b0;
      readout2_valid <= 1'b0;
    end else begin
      readout1_valid <= readout_valid;
      readout2_valid <= readout1_valid;
    end
    readout1_slot <= {readout_bank[1][1:0], readout_bank[0][1:0]};
    readout1_two <= readout_two;
    readout2_slot <= readout1_slot;
    readout2_two <= readout1_two;
  end

  // Output queue: the port register and one more beat
  assign push = force_push | readout2_valid;
  assign push_beat = force_push ? force_beat
                   : {readout2_two ? west_bus[readout2_slot[1]] : 64'd0, west_bus[readout2_slot[0]]};
  assign pop = res_valid & res_ready;
  assign result_space = ({1'b0, stored} + {1'b0, reserved}) < 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 2'd0;
      stored <= 2'd0;
    end else begin
      reserved <= reserved + {1'b0, record_start | readout_valid} - {1'b0, push};
      stored <= stored + {1'b0, push} - {1'b0, pop};
    end
  end

  // Neither gate nor the skid register's enable reads res_ready, whose 400 ps input budget leaves
  // too little for a clock gate's enable. Each gate is open in every cycle where its registers
  // can change, and the skid register loads whenever the output register is full. Its data
  // count only while skid_valid is set.
  msm_icg u_gate_out (
    .clk         (clk),
    .enable      (push | res_valid | ~rst_n | ~port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n || !port_rst_n) begin
      res_valid <= 1'b0;
    end else if (!res_valid || pop) begin
      res_valid <= skid_valid | push;
    end
    if (!res_valid || pop) begin
      res_data <= skid_valid ? skid_data : push_beat;
    end
  end

  msm_icg u_gate_skid (
    .clk         (clk),
    .enable      (push | (skid_valid & res_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (!res_valid || pop) begin
      skid_valid <= skid_valid & push;
    end else begin
      skid_valid <= skid_valid | push;
    end
    if (push && (res_valid || skid_valid)) begin
      skid_data <= push_beat;
    end
  end

  // Barriers, registered for the clock. A word reported in the cycle keeps
  // them low as well, so they are never early.
  always_comb begin
    drained_now = ~record_second & ~asm_valid & (pop_valid == '0) & ~pull_column & (arrive == '0)
                & (stage_valid[0] == '0) & (stage_valid[1] == '0) & (link_valid == '0);
    for (int t = 0; t < NUM_TILES; t++) begin
      if (waiting[t] != 4'd0) begin
        drained_now = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_drained <= 1'b1;
      collect_idle <= 1'b1;
    end else begin
      collect_drained <= drained_now;
      collect_idle <= drained_now & (reserved == 2'd0) & (stored == 2'd0) & ~readout_valid & ~readout1_valid;
    end
  end

endmodule
