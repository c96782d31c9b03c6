// Cell-list sequencer. It runs the descriptors in order: short-range passes
// here, grid passes and readouts through top_grid. A pass loads its home atoms
// from the ring as HOME commands, then streams every neighbor atom once as a
// NEIGHBOR command every p cycles and closes with a PASS_END. The home atoms
// of the next pass are read ahead of the neighbor pointer and travel in the
// free broadcast slots. Every broadcast command goes through a four-entry
// queue whose head is paced, held while a drain is open, and issued into the
// broadcast register next to the stall register.
module top_seq #(
  parameter int NUM_TILES = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      run,
  input  logic [NUM_TILES-1:0]      tile_enable,
  input  logic                      table_pending,
  input  logic [3:0]                table_segment,
  input  logic [63:0]               table_entry,
  output logic                      table_sent,
  input  logic                      cutoff_pending,
  input  logic [31:0]               cutoff,
  output logic                      cutoff_sent,
  input  logic                      shift_pending,
  input  logic [4:0]                seg_shift,
  output logic                      shift_sent,

  input  logic                      head_valid,
  input  logic [175:0]              head,
  output logic                      head_pop,

  input  logic [10:0]               ring_write,
  output logic [10:0]               ring_release,
  output logic                      atom_read,
  output logic [1:0]                atom_read_bank,
  output logic [7:0]                atom_read_row,
  input  logic [3:0][63:0]          atom_read_data,

  output logic                      grid_start,
  output logic                      readout_start,
  input  logic                      engine_busy,
  input  logic                      setup_valid,
  input  logic [3:0]                setup_tile,
  input  logic [63:0]               setup_data,
  output logic                      setup_ready,
  output logic [4:0]                enabled_count,
  output logic [15:0][3:0]          rank_tile,

  input  logic                      collect_drained,
  input  logic                      collect_idle,
  input  logic                      stall_request,
  input  logic [NUM_TILES-1:0]      drain_last,

  output logic                      bc_valid,
  output logic [2:0]                bc_cmd,
  output logic [5:0]                bc_tag,
  output logic [63:0]               bc_data,
  output logic                      stall,
  output logic [NUM_TILES-1:0]      tile_en,

  output logic                      pair_count_enable,
  output logic [6:0]                pair_count,
  output logic                      busy,
  output logic                      error_event
);

  localparam logic [2:0] CMD_HOME = 3'd0;
  localparam logic [2:0] CMD_NEIGHBOR = 3'd2;
  localparam logic [2:0] CMD_PASS_END = 3'd3;
  localparam logic [2:0] CMD_TABLE = 3'd4;
  localparam logic [2:0] CMD_CONFIG = 3'd5;
  localparam logic [2:0] CMD_GRID_SETUP = 3'd6;

  localparam logic [1:0] KIND_PASS = 2'd1;
  localparam logic [1:0] KIND_GRID = 2'd2;
  localparam logic [1:0] KIND_READOUT = 2'd3;

  localparam logic [1:0] LOADER_READY = 2'd0;
  localparam logic [1:0] LOADER_LOAD = 2'd1;
  localparam logic [1:0] LOADER_SKIP = 2'd2;

  localparam logic [1:0] MODE_RUN = 2'd0;
  localparam logic [1:0] MODE_MASK = 2'd1;
  localparam logic [1:0] MODE_REBUILD = 2'd2;

  // Descriptor fields of the queue head
  logic [1:0]   head_kind;
  logic [6:0]   head_n;
  logic [161:0] head_counts;
  logic         head_op;
  logic [1:0]   head_axis;
  logic [7:0]   head_nx;
  logic [7:0]   head_ny;
  logic [7:0]   head_nz;
  logic [11:0]  head_words;
  logic [10:0]  head_neighbors;
  logic [7:0]   partial_next [9];
  logic [7:0]   partial [9];
  logic [9:0]   group_sum [3];
  logic [6:0]   limit1;
  logic [6:0]   limit2;
  logic [6:0]   limit3;
  logic [6:0]   limit4;
  logic         head_pass_error;
  logic         head_grid_error;
  logic         head_readout_error;
  logic [1:0]   head_period;
  logic         head_fresh;
  logic         mask_same;
  logic         head_ready;
  logic [1:0]   info_kind;
  logic         info_pass_error;
  logic         info_grid_error;
  logic         info_readout_error;
  logic [1:0]   info_period;
  logic [6:0]   info_n;

  // Mode and tile ranks
  logic [1:0]   mode;
  logic [4:0]   rebuild_index;
  logic [4:0]   rebuild_count;
  logic [3:0]   rank_table [NUM_TILES];
  logic         last_pass;
  logic         control_clk;

  // Current pass
  logic         cur_active;
  logic         cur_buffer;
  logic [1:0]   cur_period;
  logic [6:0]   cur_n;
  logic [161:0] cur_counts;
  logic [4:0]   cur_cell;
  logic [5:0]   cell_left;
  logic [10:0]  nb_ptr;
  logic         cur_homes_done;
  logic [10:0]  cur_neighbors;
  logic         neighbors_known;
  logic [1:0]   neighbors_pending;
  logic         counts_clk;
  logic         pass_clk;

  // Home loader
  logic [1:0]   loader;
  logic [10:0]  ld_ptr;
  logic [6:0]   ld_n;
  logic [6:0]   ld_index;
  logic [4:0]   ld_rank;
  logic [1:0]   ld_slot;
  logic         ld_buffer;
  logic         ld_for_cur;
  logic         next_claimed;
  logic         next_homes_done;

  // Command queue
  logic [2:0]   queue_cmd [4];
  logic [5:0]   queue_tag [4];
  logic [63:0]  queue_data [4];
  logic [1:0]   queue_period [4];
  logic [3:0]   queue_ready;
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic [2:0]   neighbors_queued;
  logic [2:0]   configs_queued;
  logic [3:0]   queue_clk;
  logic [3:0]   queue_data_clk;
  logic         push;
  logic [2:0]   push_cmd;
  logic [5:0]   push_tag;
  logic [63:0]  push_data;
  logic         push_waits_data;
  logic         issue;
  logic [1:0]   pace;
  logic [NUM_TILES-1:0] drain_open;
  logic         drains_closed;
  logic         bc_clk;

  // Atom read pipeline
  logic         read_now;
  logic [1:0]   read_now_bank;
  logic [7:0]   read_now_row;
  logic [1:0]   read1_slot;
  logic         read2_valid;
  logic [1:0]   read2_slot;
  logic [1:0]   read2_bank;
  logic         read3_valid;
  logic [1:0]   read3_slot;
  logic [1:0]   read3_bank;

  // Decisions
  logic         queue_room;
  logic         tiles_idle;
  logic         tiles_idle_now;
  logic         block_idle;
  logic         config_push;
  logic         start_pass;
  logic         start_claimed;
  logic         start_engine;
  logic         skip_error;
  logic         read_neighbor;
  logic         want_neighbor;
  logic         want_pass_end;
  logic         want_home;
  logic         read_home;
  logic         push_pass_end;
  logic         cell_advance;
  logic         cell_stream;
  logic [4:0]   neighbor_cell;
  logic         claim_next;
  logic         start_cur_load;
  logic         loader_done;
  logic         nb_available;
  logic         home_available;
  logic [10:0]  used_words;
  logic [10:0]  home_room;
  logic         home_read_last;
  logic         mask_change;
  logic [2:0]   neighbor_limit;

  // Queue head decode
  assign head_kind = head[175:174];
  assign head_n = head[6:0];
  assign head_counts = head[173:12];
  assign head_op = head[0];
  assign head_axis = head[2:1];
  assign head_nx = head[67:60];
  assign head_ny = head[75:68];
  assign head_nz = head[83:76];
  assign head_words = head[27:16];

  // The neighbor count of the current pass, from its counts register in three
  // steps of three-way sums: nine sums of three cells, three of three, then
  // the total
  always_comb begin
    for (int g = 0; g < 9; g++) begin
      partial_next[g] = {2'd0, cur_counts[18*g +: 6]} + {2'd0, cur_counts[18*g + 6 +: 6]}
                      + {2'd0, cur_counts[18*g + 12 +: 6]};
    end
  end

  assign head_neighbors = {1'b0, group_sum[0]} + {1'b0, group_sum[1]} + {1'b0, group_sum[2]};

  assign limit1 = {2'd0, enabled_count};
  assign limit2 = {1'b0, enabled_count, 1'b0};
  assign limit3 = limit1 + limit2;
  assign limit4 = {enabled_count, 2'b00};
  assign head_pass_error = (head_n == 7'd0) | (head_n > limit4);
  assign head_period = (head_n <= limit1) ? 2'd0 : (head_n <= limit2) ? 2'd1 : (head_n <= limit3) ? 2'd2 : 2'd3;
  assign head_grid_error = (enabled_count == 5'd0) | (head_axis == 2'd3) | (head_nx[0] | head_nx == 8'd0)
                         | (head_ny == 8'd0) | (head_nz == 8'd0)
                         | (~head_op & (head_axis == 2'd0) & head_nx[1])
                         | (~head_op & (head_axis == 2'd1) & head_ny[0])
                         | (~head_op & (head_axis == 2'd2) & head_nz[0]);
  assign head_readout_error = (head_words == 12'd0) | (head_words > 12'd2048);

  // TILE_EN against the mask in use, registered like the head's decode, so
  // a write takes effect one cycle later
  always_ff @(posedge clk) begin
    mask_same <= tile_enable == tile_en;
  end

  // The head's decode is registered, so a descriptor starts one cycle after
  // it reaches the head of the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_fresh <= 1'b0;
    end else begin
      head_fresh <= head_valid & ~head_pop & (mode == MODE_RUN);
    end
    info_kind <= head_kind;
    info_pass_error <= head_pass_error;
    info_grid_error <= head_grid_error;
    info_readout_error <= head_readout_error;
    info_period <= head_period;
    info_n <= head_n;
  end

  assign head_ready = head_valid & head_fresh;

  // Barriers
  assign drains_closed = drain_open == '0;
  // The idle conditions are registered for the clock. Only the sequencer's
  // own starts, claims and pushes make the block busy, and one of those in a
  // cycle holds them low in the next, so they are never early.
  assign tiles_idle_now = (queue_count == 3'd0) & drains_closed & ~cur_active & (loader != LOADER_LOAD)
                        & ~engine_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_idle <= 1'b0;
      block_idle <= 1'b0;
    end else begin
      tiles_idle <= tiles_idle_now & ~head_pop & ~claim_next & ~start_cur_load & ~push;
      block_idle <= tiles_idle_now & collect_drained & ~next_claimed & (loader == LOADER_READY)
                  & ~head_pop & ~claim_next & ~start_cur_load & ~push;
    end
  end

  assign queue_room = (queue_count != 3'd4) | issue;

  // Descriptor starts
  always_comb begin
    config_push = 1'b0;
    start_pass = 1'b0;
    start_claimed = 1'b0;
    start_engine = 1'b0;
    skip_error = 1'b0;
    if (mode == MODE_RUN && !cur_active) begin
      if (table_pending || cutoff_pending || shift_pending) begin
        config_push = tiles_idle;
      end else if (head_ready && run) begin
        if (next_claimed) begin
          start_claimed = 1'b1;
        end else if (mask_same) begin
          case (info_kind)
            KIND_PASS: begin
              if (info_pass_error) begin
                skip_error = 1'b1;
              end else begin
                start_pass = last_pass | (collect_drained & tiles_idle);
              end
            end
            KIND_GRID: begin
              if (info_grid_error) begin
                skip_error = 1'b1;
              end else begin
                start_engine = block_idle;
              end
            end
            KIND_READOUT: begin
              if (info_readout_error) begin
                skip_error = 1'b1;
              end else begin
                start_engine = block_idle;
              end
            end
            default: skip_error = 1'b1;
          endcase
        end
      end
    end
  end

  assign head_pop = start_pass | start_claimed | start_engine | skip_error;
  assign grid_start = start_engine & (info_kind == KIND_GRID);
  assign readout_start = start_engine & (info_kind == KIND_READOUT);
  assign error_event = skip_error;

  // Configuration commands, one a cycle while the tiles are idle
  assign table_sent = config_push & table_pending;
  assign cutoff_sent = config_push & ~table_pending & cutoff_pending;
  assign shift_sent = config_push & ~table_pending & ~cutoff_pending & shift_pending;

  // Ring reads. A word can be read once fill has written it.
  // Home words ahead of the loader, counted from last cycle's pointers less
  // last cycle's home read; the write pointer only grows, so this never
  // overstates them.
  assign used_words = ring_write - ring_release;

  // Neighbor words ahead of the neighbor pointer, registered from this
  // cycle's pointers and read. The last home load of the current pass
  // loads the pointer with the next word, so it is compared here as well.
  // Any other cycle that may load the pointer anew leaves none for the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nb_available <= 1'b0;
    end else if (read_neighbor) begin
      nb_available <= ring_write != nb_ptr + 11'd1;
    end else if (loader_done && (ld_for_cur || start_claimed)) begin
      nb_available <= ring_write != ld_ptr + 11'd1;
    end else begin
      nb_available <= (ring_write != nb_ptr) & ~start_claimed & ~loader_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_room <= 11'd0;
      home_read_last <= 1'b0;
    end else begin
      home_room <= ((ld_ptr - ring_release) < used_words) ? ring_write - ld_ptr : 11'd0;
      home_read_last <= read_home;
    end
  end

  assign home_available = home_room > {10'd0, home_read_last};

  assign cell_advance = cur_active & cur_homes_done & (cell_left == 6'd0) & (cur_cell != 5'd26);
  // The cycle that moves to the next cell also reads its first atom, so the
  // neighbor stream has no gap between cells.
  assign cell_stream = (cell_left != 6'd0) | ((cur_cell != 5'd26) & (cur_counts[11:6] != 6'd0));
  assign neighbor_cell = (cell_left == 6'd0) ? cur_cell + 5'd1 : cur_cell;
  // Each kind of command asks for a queue slot, and the queue takes the
  // first that asks while it has room. The room depends on this cycle's
  // issue, so only the final decisions see it.
  assign want_pass_end = cur_active & cur_homes_done & (cell_left == 6'd0) & (cur_cell == 5'd26);
  // neighbors_queued comes from registers and misses this cycle's issue, so
  // a slot held by a neighbor turns over in five cycles, one more than the
  // read latency. The limit covers that at each period: three at p = 2 and
  // two at p = 3 and 4. At p = 1 it is five, so only the queue's room, which
  // sees the issue, holds neighbors back, and home loads take slots only
  // where the ring runs dry or after the last neighbor.
  assign neighbor_limit = (cur_period == 2'd0) ? 3'd5 : (cur_period == 2'd1) ? 3'd3 : 3'd2;
  assign want_neighbor = cur_active & cur_homes_done & cell_stream & nb_available
                       & (neighbors_queued < neighbor_limit);
  assign want_home = (loader == LOADER_LOAD) & home_available & ~want_neighbor & ~want_pass_end & ~config_push;
  assign push_pass_end = want_pass_end & queue_room;
  assign read_neighbor = want_neighbor & queue_room;
  assign read_home = want_home & queue_room;

  assign read_now = read_neighbor | read_home;
  assign read_now_bank = read_neighbor ? nb_ptr[1:0] : ld_ptr[1:0];
  assign read_now_row = read_neighbor ? nb_ptr[9:2] : ld_ptr[9:2];

  assign pair_count_enable = read_neighbor;
  assign pair_count = cur_n;

  // Home loader transitions
  assign start_cur_load = (loader == LOADER_READY) & cur_active & ~cur_homes_done;
  assign claim_next = (loader == LOADER_READY) & cur_active & cur_homes_done & ~next_claimed & head_ready & run
                    & (info_kind == KIND_PASS) & ~info_pass_error & mask_same & ~start_cur_load;
  assign loader_done = read_home & (ld_index == ld_n - 7'd1);

  // Queue push. GRID_SETUP commands have the queue to themselves, so they
  // need no room from this cycle's issue.
  assign setup_ready = engine_busy & (queue_count != 3'd4) & ~config_push;

  always_comb begin
    push = 1'b0;
    push_cmd = CMD_HOME;
    push_tag = 6'd0;
    push_data = 64'd0;
    push_waits_data = 1'b0;
    if (config_push) begin
      push = 1'b1;
      if (table_pending) begin
        push_cmd = CMD_TABLE;
        push_tag = {2'd0, table_segment};
        push_data = table_entry;
      end else if (cutoff_pending) begin
        push_cmd = CMD_CONFIG;
        push_tag = 6'd0;
        push_data = {32'd0, cutoff};
      end else begin
        push_cmd = CMD_CONFIG;
        push_tag = 6'd1;
        push_data = {59'd0, seg_shift};
      end
    end else if (want_neighbor) begin
      push = queue_room;
      push_cmd = CMD_NEIGHBOR;
      push_tag = {cur_buffer, neighbor_cell};
      push_waits_data = 1'b1;
    end else if (want_pass_end) begin
      push = queue_room;
      push_cmd = CMD_PASS_END;
      push_tag = {cur_buffer, 5'd0};
    end else if (want_home) begin
      push = queue_room;
      push_cmd = {2'b00, ld_buffer};
      push_tag = {rank_tile[ld_rank[3:0]], ld_slot};
      push_waits_data = 1'b1;
    end else if (setup_valid && engine_busy) begin
      push = setup_ready;
      push_cmd = CMD_GRID_SETUP;
      push_tag = {setup_tile, 2'd0};
      push_data = setup_data;
    end
  end

  // Queue head issue. A NEIGHBOR or PASS_END waits p cycles after the last
  // NEIGHBOR, and a PASS_END also waits until every drain has closed.
  always_comb begin
    issue = 1'b0;
    if (queue_count != 3'd0 && queue_ready[queue_head] && !stall) begin
      case (queue_cmd[queue_head])
        CMD_NEIGHBOR: issue = pace >= queue_period[queue_head];
        CMD_PASS_END: issue = (pace >= queue_period[queue_head]) & drains_closed;
        default: issue = 1'b1;
      endcase
    end
  end

  // Mode and tile ranks
  for (genvar r = 0; r < 16; r++) begin : g_rank
    assign rank_tile[r] = (r < NUM_TILES) ? rank_table[r % NUM_TILES] : 4'd0;
  end

  assign mask_change = (mode == MODE_RUN) & ~cur_active & ~table_pending & ~cutoff_pending & ~shift_pending
                     & head_ready & run & ~next_claimed & ~mask_same;

  msm_icg u_gate_control (
    .clk         (clk),
    .enable      ((mode != MODE_RUN) | head_pop | mask_change | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      mode <= MODE_RUN;
      rebuild_index <= 5'd0;
      rebuild_count <= 5'd0;
      tile_en <= '1;
      enabled_count <= 5'(NUM_TILES);
      for (int r = 0; r < NUM_TILES; r++) begin
        rank_table[r] <= 4'(r);
      end
      last_pass <= 1'b1;
    end else begin
      case (mode)
        MODE_MASK: begin
          if (block_idle) begin
            tile_en <= tile_enable;
            rebuild_index <= 5'd0;
            rebuild_count <= 5'd0;
            mode <= MODE_REBUILD;
          end
        end
        MODE_REBUILD: begin
          if (tile_en[rebuild_index[3:0]]) begin
            rank_table[rebuild_count[3:0]] <= rebuild_index[3:0];
            rebuild_count <= rebuild_count + 5'd1;
          end
          rebuild_index <= rebuild_index + 5'd1;
          if (rebuild_index == 5'(NUM_TILES - 1)) begin
            enabled_count <= rebuild_count + {4'd0, tile_en[rebuild_index[3:0]]};
            mode <= MODE_RUN;
          end
        end
        default: begin
          if (start_pass || start_claimed) begin
            last_pass <= 1'b1;
          end
          if (start_engine) begin
            last_pass <= 1'b0;
          end
        end
      endcase
      if (mask_change) begin
        mode <= MODE_MASK;
      end
    end
  end

  // Current pass
  msm_icg u_gate_pass (
    .clk         (clk),
    .enable      (cur_active | start_pass | start_claimed | (loader != LOADER_READY) | claim_next | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  msm_icg u_gate_counts (
    .clk         (clk),
    .enable      (start_pass | start_claimed | cell_advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    if (start_pass || start_claimed) begin
      cur_counts <= head_counts;
    end else begin
      cur_counts <= {6'd0, cur_counts[161:6]};
    end
  end

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
      cur_buffer <= 1'b1;
      cur_period <= 2'd0;
      cur_n <= 7'd0;
      cur_cell <= 5'd0;
      cell_left <= 6'd0;
      nb_ptr <= 11'd0;
      cur_homes_done <= 1'b0;
      cur_neighbors <= 11'd0;
      neighbors_known <= 1'b0;
      neighbors_pending <= 2'd0;
      for (int g = 0; g < 9; g++) begin
        partial[g] <= 8'd0;
      end
      for (int g = 0; g < 3; g++) begin
        group_sum[g] <= 10'd0;
      end
      loader <= LOADER_READY;
      ld_ptr <= 11'd0;
      ld_n <= 7'd0;
      ld_index <= 7'd0;
      ld_rank <= 5'd0;
      ld_slot <= 2'd0;
      ld_buffer <= 1'b0;
      ld_for_cur <= 1'b0;
      next_claimed <= 1'b0;
      next_homes_done <= 1'b0;
    end else begin
      // Pass start
      if (start_pass || start_claimed) begin
        cur_active <= 1'b1;
        cur_buffer <= ~cur_buffer;
        cur_period <= info_period;
        cur_n <= info_n;
        cur_cell <= 5'd0;
        cell_left <= head_counts[5:0];
        neighbors_known <= 1'b0;
        neighbors_pending <= 2'd1;
        next_claimed <= 1'b0;
        next_homes_done <= 1'b0;
        cur_homes_done <= start_claimed & next_homes_done;
        if (start_claimed) begin
          ld_for_cur <= 1'b1;
          if (next_homes_done) begin
            nb_ptr <= ld_ptr;
          end
        end
      end else begin
        if (neighbors_pending == 2'd1) begin
          for (int g = 0; g < 9; g++) begin
            partial[g] <= partial_next[g];
          end
          neighbors_pending <= 2'd2;
        end
        if (neighbors_pending == 2'd2) begin
          for (int g = 0; g < 3; g++) begin
            group_sum[g] <= {2'd0, partial[3*g]} + {2'd0, partial[3*g + 1]} + {2'd0, partial[3*g + 2]};
          end
          neighbors_pending <= 2'd3;
        end
        if (neighbors_pending == 2'd3) begin
          cur_neighbors <= head_neighbors;
          neighbors_known <= 1'b1;
          neighbors_pending <= 2'd0;
        end

        // Streaming
        if (read_neighbor) begin
          nb_ptr <= nb_ptr + 11'd1;
          cell_left <= cell_left - 6'd1;
        end
        if (cell_advance) begin
          cur_cell <= cur_cell + 5'd1;
          cell_left <= cur_counts[11:6] - {5'd0, read_neighbor};
        end
        if (push_pass_end) begin
          cur_active <= 1'b0;
          cur_homes_done <= 1'b0;
          neighbors_known <= 1'b0;
        end
      end

      // Home loader
      case (loader)
        LOADER_READY: begin
          if (start_cur_load) begin
            loader <= LOADER_LOAD;
            ld_n <= cur_n;
            ld_buffer <= cur_buffer;
            ld_for_cur <= 1'b1;
            ld_index <= 7'd0;
            ld_rank <= 5'd0;
            ld_slot <= 2'd0;
          end else if (claim_next) begin
            loader <= LOADER_LOAD;
            ld_n <= info_n;
            ld_buffer <= ~cur_buffer;
            ld_for_cur <= 1'b0;
            ld_index <= 7'd0;
            ld_rank <= 5'd0;
            ld_slot <= 2'd0;
            next_claimed <= 1'b1;
          end
        end
        LOADER_LOAD: begin
          if (read_home) begin
            ld_ptr <= ld_ptr + 11'd1;
            ld_index <= ld_index + 7'd1;
            if (ld_rank == enabled_count - 5'd1) begin
              ld_rank <= 5'd0;
              ld_slot <= ld_slot + 2'd1;
            end else begin
              ld_rank <= ld_rank + 5'd1;
            end
            if (loader_done) begin
              loader <= LOADER_SKIP;
              if (ld_for_cur || start_claimed) begin
                cur_homes_done <= 1'b1;
                nb_ptr <= ld_ptr + 11'd1;
              end else begin
                next_homes_done <= 1'b1;
              end
            end
          end
        end
        LOADER_SKIP: begin
          if (ld_for_cur && cur_active && neighbors_known && !start_pass && !start_claimed) begin
            ld_ptr <= ld_ptr + cur_neighbors;
            ld_for_cur <= 1'b0;
            loader <= LOADER_READY;
          end
        end
        default: loader <= LOADER_READY;
      endcase
    end
  end

  // Release pointer: the oldest word not yet read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_release <= 11'd0;
    end else begin
      ring_release <= (cur_active & cur_homes_done) ? nb_ptr : ld_ptr;
    end
  end

  // Atom read pipeline: the read is registered here before it goes to the
  // bank register, so fill sees it one cycle ahead of the bank cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atom_read <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
    end else begin
      atom_read <= read_now;
      read2_valid <= atom_read;
      read3_valid <= read2_valid;
    end
    atom_read_bank <= read_now_bank;
    atom_read_row <= read_now_row;
    read1_slot <= queue_tail;
    read2_slot <= read1_slot;
    read2_bank <= atom_read_bank;
    read3_slot <= read2_slot;
    read3_bank <= read2_bank;
  end

  // Command queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      neighbors_queued <= 3'd0;
      configs_queued <= 3'd0;
      queue_ready <= 4'd0;
      pace <= 2'd3;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (issue) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, issue};
      neighbors_queued <= neighbors_queued + {2'd0, read_neighbor}
                        - {2'd0, issue && queue_cmd[queue_head] == CMD_NEIGHBOR};
      configs_queued <= configs_queued + {2'd0, config_push}
                      - {2'd0, issue && queue_cmd[queue_head][2:1] == 2'b10};
      for (int i = 0; i < 4; i++) begin
        if (push && queue_tail == i[1:0]) begin
          queue_ready[i] <= ~push_waits_data;
        end else if (read3_valid && read3_slot == i[1:0]) begin
          queue_ready[i] <= 1'b1;
        end
      end
      if (issue && queue_cmd[queue_head] == CMD_NEIGHBOR) begin
        pace <= 2'd0;
      end else if (issue && queue_cmd[queue_head] == CMD_PASS_END) begin
        pace <= 2'd3;
      end else if (!stall && pace != 2'd3) begin
        pace <= pace + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_queue
    msm_icg u_gate_entry (
      .clk         (clk),
      .enable      (push & (queue_tail == i[1:0]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    logic [2:0]  cmd;
    logic [5:0]  tag;
    logic [1:0]  period;
    logic [63:0] data;

    always_ff @(posedge queue_clk[i]) begin
      cmd <= push_cmd;
      tag <= push_tag;
      period <= cur_period;
    end

    msm_icg u_gate_data (
      .clk         (clk),
      .enable      (push & (queue_tail == i[1:0]) | read3_valid & (read3_slot == i[1:0]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_data_clk[i])
    );

    always_ff @(posedge queue_data_clk[i]) begin
      if (read3_valid && read3_slot == i[1:0]) begin
        data <= atom_read_data[read3_bank];
      end else begin
        data <= push_data;
      end
    end

    assign queue_cmd[i] = cmd;
    assign queue_tag[i] = tag;
    assign queue_period[i] = period;
    assign queue_data[i] = data;
  end

  // Broadcast and stall registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      stall <= 1'b0;
      drain_open <= '0;
    end else begin
      bc_valid <= issue;
      stall <= stall_request;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (issue && queue_cmd[queue_head] == CMD_PASS_END && tile_en[t]) begin
          drain_open[t] <= 1'b1;
        end else if (issue && queue_cmd[queue_head] == CMD_GRID_SETUP && queue_tag[queue_head][5:2] == t[3:0]) begin
          drain_open[t] <= 1'b1;
        end else if (drain_last[t]) begin
          drain_open[t] <= 1'b0;
        end
      end
    end
  end

  msm_icg u_gate_bc (
    .clk         (clk),
    .enable      (issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_cmd <= queue_cmd[queue_head];
    bc_tag <= queue_tag[queue_head];
    bc_data <= queue_data[queue_head];
  end

  // Table and configuration commands alone do not make the block busy. BUSY
  // is registered, so it follows the block's state one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= head_valid | cur_active | (loader == LOADER_LOAD) | next_claimed | (queue_count != configs_queued)
            | ~drains_closed | ~collect_idle | engine_busy | (mode != MODE_RUN);
    end
  end

endmodule
