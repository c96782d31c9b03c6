// Grid engine: the bank reads of grid passes and readouts. A grid pass first
// works out its sizes with a serial multiplier and divider, walks the first
// lines to load each rank's first address and the collector's write
// iterators, and sends one GRID_SETUP to each enabled tile. It then reads the
// lines in rounds of one line for each rank, word k of every rank before
// word k + 1. The ranks of a round form groups of four, and each cycle the
// engine takes reads from one group, whose addresses, bank clashes and
// readiness it prepared in registers the cycle before. Reads are paced to at
// most 5.33 words a cycle for restriction and 2.67 for prolongation, on banks
// that no write-back holds. Slot j of a half-bus carries bank j or j + 4, so a
// read also needs its slot free. A readout reads two words a cycle into the
// result stream over the west bus.
module top_grid #(
  parameter int NUM_TILES = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                grid_start,
  input  logic                readout_start,
  input  logic [175:0]        head,
  input  logic [4:0]          enabled_count,
  input  logic [15:0][3:0]    rank_tile,
  input  logic                stall,
  input  logic [7:0]          writeback_banks_next,
  input  logic                result_space,
  input  logic                setup_ready,

  output logic                engine_busy,
  output logic                grid_reading,
  output logic                setup_valid,
  output logic [3:0]          setup_tile,
  output logic [63:0]         setup_data,

  output logic [7:0]          grid_read,
  output logic [7:0][7:0]     grid_read_row,
  output logic [7:0]          slot_valid,
  output logic [7:0]          slot_upper,
  output logic [7:0][3:0]     slot_tile,
  output logic                readout_valid,
  output logic [1:0][2:0]     readout_bank,
  output logic                readout_two,

  output logic                init_valid,
  output logic [3:0]          init_tile,
  output logic [10:0]         init_address,
  output logic [6:0]          init_a,
  output logic [10:0]         init_b,
  output logic [8:0]          words_out,
  output logic [10:0]         stride_out,
  output logic [6:0]          wrap_width,
  output logic [6:0]          step_a,
  output logic [10:0]         step_b,
  output logic [10:0]         step_b_wrap
);

  localparam int COLUMNS = NUM_TILES / 2;
  localparam int WEST_COLUMNS = NUM_TILES / 4;
  localparam int GROUPS = (NUM_TILES + 3) / 4;
  localparam int RANKS = 4 * GROUPS;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_MULTIPLY = 3'd1;
  localparam logic [2:0] STATE_DIVIDE = 3'd2;
  localparam logic [2:0] STATE_STEP = 3'd3;
  localparam logic [2:0] STATE_SETUP = 3'd4;
  localparam logic [2:0] STATE_READ = 3'd5;
  localparam logic [2:0] STATE_READOUT = 3'd6;

  // Pass fields
  logic        op_prolong;
  logic [1:0]  axis;
  logic [10:0] source_base;
  logic [10:0] dest_base;
  logic [6:0]  half_x;
  logic [7:0]  size_y;
  logic [7:0]  size_z;
  logic [7:0]  line_words;
  logic [7:0]  dest_line_words_x;
  logic [8:0]  dest_size_y;

  // Sizes
  logic [2:0]  state;
  logic [2:0]  state_next;
  logic [1:0]  product_index;
  logic [3:0]  iteration;
  logic [7:0]  multiplicand;
  logic [8:0]  product_high;
  logic [8:0]  product_low;
  logic [9:0]  product_sum;
  logic [15:0] product;
  logic [15:0] dividend;
  logic [15:0] lines_total;
  logic [10:0] plane_source;
  logic [10:0] plane_dest;
  logic [10:0] wrap_delta;
  logic [15:0] quotient;
  logic [4:0]  remainder;
  logic [5:0]  remainder_shifted;
  logic [10:0] source_stride;
  logic [10:0] stride_next;
  logic        sizes_clk;

  // Line walks. The source walk keeps the first word of its line and the
  // step to the next line; along y, a is x div 2 and the step wraps to the
  // next plane after the last a. The destination walk keeps a and the rest b.
  logic [10:0] source_start;
  logic [10:0] source_delta;
  logic [6:0]  source_a;
  logic        source_a_last;
  logic        source_a_last_next;
  logic [6:0]  dest_a;
  logic [10:0] dest_b;
  logic        dest_a_last;
  logic [6:0]  dest_a_next;
  logic [10:0] dest_b_next;
  logic [4:0]  walk_rank;
  logic [15:0] walk_left;
  logic        walk_more;
  logic        walk_advance;
  logic [7:0]  ahead_a;
  logic        ahead_wrap;
  logic        init_stage;
  logic [3:0]  stage_tile;
  logic [10:0] stage_address;
  logic [7:0]  stage_a;
  logic        stage_wrap;
  logic [10:0] stage_b;
  logic        walk_clk;
  logic        dest_clk;

  // Rank state
  logic [10:0] rank_address [RANKS];
  logic [RANKS-1:0] base_ready;
  logic [RANKS-1:0] rank_west;
  logic [RANKS-1:0] last_read;
  logic [3:0]  rank_number [RANKS];
  logic [RANKS-1:0] read_ranks;
  logic [RANKS-1:0] finished_ranks;
  logic        walk_write;
  logic [NUM_TILES-1:0] rank_clk;
  logic        init_clk;
  logic        read_clk;

  // Rounds
  logic [4:0]  round_size;
  logic [15:0] full_left;
  logic        full_more;
  logic        partial_left;
  logic        has_next;
  logic [4:0]  next_round_size;
  logic [7:0]  cursor_k;
  logic        row_last;
  logic        row_last_step;

  // Prepared group of four reads
  logic [1:0]  group;
  logic [1:0]  follow;
  logic        group_last;
  logic        single_group;
  logic [1:0]  group_next;
  logic [4:0]  size_next;
  logic        live;
  logic [3:0]  done;
  logic [10:0] entry_address [4];
  logic [3:0]  entry_west;
  logic [3:0]  entry_tile [4];
  logic [3:0]  entry_take;
  logic [2:0]  entry_count;
  logic        entry_complete;

  // Both groups that can come next: the same one, or the one that follows
  logic [10:0] next_address [2][4];
  logic [3:0]  next_west [2];
  logic [3:0]  next_tile [2][4];
  logic [3:0]  next_exists [2];
  logic [3:0]  next_ready [2];
  logic [3:0]  next_clash [2][4];
  logic [3:0]  next_done [2];
  logic [3:0]  next_take [2];
  logic [2:0]  next_count [2];
  logic        next_complete [2];

  // Decision
  logic        going;
  logic [3:0]  take;
  logic [2:0]  group_count;
  logic        complete;
  logic        row_end;
  logic        round_done;
  logic        bubble;
  logic        use_follow;
  logic [6:0]  bucket_sum;
  logic [5:0]  bucket_rate;
  logic [6:0]  bucket_option [5];
  logic [4:1]  bucket_ge_next;
  logic [7:0]  read_banks;
  logic [7:0]  read_rows [8];

  // Readout
  logic [10:0] readout_word;
  logic [10:0] readout_second;
  logic [11:0] readout_left;
  logic        readout_pair;

  // Setup command for the walked rank
  logic        setup_push;
  logic [9:0]  setup_lines;

  // Serial multiplier and divider. The multiplier shifts its product right,
  // so each step adds the eight-bit multiplicand into the upper nine bits.
  assign product_sum = {1'b0, product_high} + (product_low[0] ? {2'd0, multiplicand} : 10'd0);
  assign product = {product_high[6:0], product_low};
  assign remainder_shifted = {remainder, dividend[15]};

  msm_icg u_gate_sizes (
    .clk         (clk),
    .enable      ((state != STATE_IDLE) | grid_start | readout_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sizes_clk)
  );

  // Per-pass constants
  assign line_words = (axis == 2'd0) ? {1'b0, half_x} : (axis == 2'd1) ? size_y : size_z;
  assign dest_line_words_x = op_prolong ? {half_x, 1'b0} : {2'd0, half_x[6:1]};
  assign dest_size_y = op_prolong ? {size_y, 1'b0} : {2'd0, size_y[7:1]};
  assign stride_next = (axis == 2'd0) ? 11'd1 : (axis == 2'd1) ? {4'd0, half_x} : plane_source;

  // The destination walk one line further
  always_comb begin
    dest_a_next = dest_a;
    dest_b_next = dest_b;
    case (axis)
      2'd0: begin
        dest_b_next = dest_b + {3'd0, dest_line_words_x};
      end
      2'd1: begin
        if (dest_a_last) begin
          dest_a_next = 7'd0;
          dest_b_next = dest_b + plane_dest;
        end else begin
          dest_a_next = dest_a + 7'd1;
        end
      end
      default: begin
        dest_b_next = dest_b + 11'd1;
      end
    endcase
  end

  // The destination line E further on, for the collector
  assign ahead_a = {1'b0, dest_a} + {1'b0, step_a};
  assign ahead_wrap = ahead_a >= {1'b0, half_x};

  assign setup_lines = 10'(quotient + {11'd0, walk_rank < remainder});
  assign setup_valid = (state == STATE_SETUP);
  assign setup_tile = rank_tile[walk_rank[3:0]];
  assign setup_data = {42'd0, setup_lines, 2'd0, line_words, axis != 2'd0, op_prolong};
  assign setup_push = setup_valid & setup_ready;

  assign stride_out = source_stride;
  assign wrap_width = half_x;

  // Rounds: quotient rounds of E lines, then one of the remainder
  assign has_next = full_more | partial_left;
  assign next_round_size = full_more ? enabled_count : remainder;

  // Engine state. Its busy and reading flags are registered from the next
  // state, since the other units decide on them early in the cycle.
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (grid_start) begin
          state_next = STATE_MULTIPLY;
        end else if (readout_start) begin
          state_next = STATE_READOUT;
        end
      end
      STATE_MULTIPLY: begin
        if (iteration == 4'd9 && product_index == 2'd2) begin
          state_next = STATE_DIVIDE;
        end
      end
      STATE_DIVIDE: begin
        if (iteration == 4'd15) begin
          state_next = STATE_STEP;
        end
      end
      STATE_STEP: begin
        if (walk_rank == enabled_count) begin
          state_next = STATE_SETUP;
        end
      end
      STATE_SETUP: begin
        if (setup_push && walk_rank == enabled_count - 5'd1) begin
          state_next = STATE_READ;
        end
      end
      STATE_READ: begin
        if (round_done && !has_next) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_READOUT: begin
        if (result_space && (readout_left[11:1] == 11'd0 || readout_left == 12'd2)) begin
          state_next = STATE_IDLE;
        end
      end
      default: state_next = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      grid_reading <= 1'b0;
    end else begin
      engine_busy <= state_next != STATE_IDLE;
      grid_reading <= (state_next == STATE_READ) | (state_next == STATE_READOUT);
    end
  end

  always_ff @(posedge sizes_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge sizes_clk) begin
    if (!rst_n) begin
      op_prolong <= 1'b0;
      axis <= 2'd0;
      source_base <= 11'd0;
      dest_base <= 11'd0;
      half_x <= 7'd1;
      size_y <= 8'd1;
      size_z <= 8'd1;
      product_index <= 2'd0;
      iteration <= 4'd0;
      multiplicand <= 8'd0;
      product_high <= 9'd0;
      product_low <= 9'd0;
      dividend <= 16'd0;
      lines_total <= 16'd0;
      plane_source <= 11'd0;
      plane_dest <= 11'd0;
      wrap_delta <= 11'd0;
      quotient <= 16'd0;
      remainder <= 5'd0;
      step_a <= 7'd0;
      step_b <= 11'd0;
      step_b_wrap <= 11'd0;
      source_stride <= 11'd1;
      words_out <= 9'd0;
      round_size <= 5'd0;
      full_left <= 16'd0;
      full_more <= 1'b0;
      partial_left <= 1'b0;
      readout_word <= 11'd0;
      readout_second <= 11'd1;
      readout_left <= 12'd0;
      readout_pair <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (grid_start) begin
            op_prolong <= head[0];
            axis <= head[2:1];
            source_base <= head[14:4];
            dest_base <= head[26:16];
            half_x <= head[67:61];
            size_y <= head[75:68];
            size_z <= head[83:76];
            product_index <= 2'd0;
            iteration <= 4'd0;
            product_high <= 9'd0;
            // Lines along x are (z, y), along y (z, x div 2), along z (y, x div 2)
            multiplicand <= (head[2:1] == 2'd0) ? head[75:68] : {1'b0, head[67:61]};
            product_low <= (head[2:1] == 2'd2) ? {1'b0, head[75:68]} : {1'b0, head[83:76]};
          end else if (readout_start) begin
            readout_word <= head[14:4];
            readout_second <= head[14:4] + 11'd1;
            readout_left <= head[27:16];
            readout_pair <= head[27:16] != 12'd1;
          end
        end
        STATE_MULTIPLY: begin
          // Nine steps a product, and a tenth cycle that takes it
          iteration <= iteration + 4'd1;
          if (iteration != 4'd9) begin
            product_high <= product_sum[9:1];
            product_low <= {product_sum[0], product_low[8:1]};
          end else begin
            iteration <= 4'd0;
            product_index <= product_index + 2'd1;
            multiplicand <= {1'b0, half_x};
            product_high <= 9'd0;
            case (product_index)
              2'd0: begin
                lines_total <= product;
                product_low <= {1'b0, size_y};
              end
              2'd1: begin
                plane_source <= product[10:0];
                product_low <= dest_size_y;
              end
              default: begin
                plane_dest <= product[10:0];
                dividend <= lines_total;
                quotient <= 16'd0;
                remainder <= 5'd0;
                wrap_delta <= plane_source - {4'd0, half_x};
              end
            endcase
          end
        end
        STATE_DIVIDE: begin
          dividend <= {dividend[14:0], 1'b0};
          if (remainder_shifted >= {1'b0, enabled_count}) begin
            remainder <= 5'(remainder_shifted - {1'b0, enabled_count});
            quotient <= {quotient[14:0], 1'b1};
          end else begin
            remainder <= remainder_shifted[4:0];
            quotient <= {quotient[14:0], 1'b0};
          end
          iteration <= iteration + 4'd1;
          if (iteration == 4'd0) begin
            wrap_delta <= wrap_delta + 11'd1;
          end
          if (iteration == 4'd15) begin
            iteration <= 4'd0;
          end
        end
        STATE_STEP: begin
          source_stride <= stride_next;
          words_out <= op_prolong ? {line_words, 1'b0} : {2'd0, line_words[7:1]};
          // The walk from line 0 at (0, 0) to line E gives the step of E lines
          if (walk_rank == enabled_count) begin
            step_a <= dest_a;
            step_b <= dest_b;
            step_b_wrap <= dest_b + plane_dest;
          end
        end
        STATE_SETUP: begin
          if (quotient != 16'd0) begin
            round_size <= enabled_count;
            full_left <= quotient - 16'd1;
            full_more <= quotient != 16'd1;
            partial_left <= remainder != 5'd0;
          end else begin
            round_size <= remainder;
            full_left <= 16'd0;
            full_more <= 1'b0;
            partial_left <= 1'b0;
          end
          if (setup_push && walk_rank == enabled_count - 5'd1) begin
          end
        end
        STATE_READ: begin
          if (round_done) begin
            round_size <= next_round_size;
            if (full_more) begin
              full_left <= full_left - 16'd1;
              full_more <= full_left != 16'd1;
            end else begin
              partial_left <= 1'b0;
            end
            if (!has_next) begin
            end
          end
        end
        STATE_READOUT: begin
          if (result_space) begin
            readout_word <= readout_word + 11'd2;
            readout_second <= readout_second + 11'd2;
            if (readout_left[11:1] == 11'd0 || readout_left == 12'd2) begin
              readout_left <= 12'd0;
            end else begin
              readout_left <= {readout_left[11:1] - 11'd1, readout_left[0]};
              readout_pair <= readout_left != 12'd3;
            end
          end
        end
        default: ;
      endcase
    end
  end


  // Line walks
  assign walk_write = (state == STATE_READ) & ~base_ready[walk_rank[3:0]] & walk_more;
  assign walk_advance = setup_push | walk_write;
  assign source_a_last_next = source_a_last ? (half_x == 7'd1) : ({1'b0, source_a} + 8'd2 == {1'b0, half_x});

  msm_icg u_gate_walk (
    .clk         (clk),
    .enable      ((state == STATE_DIVIDE) | (state == STATE_STEP) | walk_advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      source_start <= 11'd0;
      source_delta <= 11'd0;
      source_a <= 7'd0;
      source_a_last <= 1'b0;
      walk_rank <= 5'd0;
      walk_left <= 16'd0;
      walk_more <= 1'b0;
    end else if (state == STATE_DIVIDE) begin
      walk_rank <= 5'd0;
    end else if (state == STATE_STEP) begin
      walk_rank <= (walk_rank == enabled_count) ? 5'd0 : walk_rank + 5'd1;
      source_start <= source_base;
      source_a <= 7'd0;
      source_a_last <= half_x == 7'd1;
      source_delta <= (axis == 2'd0) ? {4'd0, half_x} : (axis == 2'd1 && half_x == 7'd1) ? wrap_delta : 11'd1;
      walk_left <= lines_total;
      walk_more <= 1'b1;
    end else begin
      source_start <= source_start + source_delta;
      if (axis == 2'd1) begin
        source_a <= source_a_last ? 7'd0 : source_a + 7'd1;
        source_a_last <= source_a_last_next;
        source_delta <= source_a_last_next ? wrap_delta : 11'd1;
      end
      walk_rank <= (walk_rank == enabled_count - 5'd1) ? 5'd0 : walk_rank + 5'd1;
      if (walk_more) begin
        walk_left <= walk_left - 16'd1;
        walk_more <= walk_left != 16'd1;
      end
    end
  end

  // The destination walk runs only for the step and the setup, where the
  // collector takes each tile's first line from it.
  msm_icg u_gate_dest (
    .clk         (clk),
    .enable      ((state == STATE_DIVIDE) | (state == STATE_STEP) | setup_push | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (dest_clk)
  );

  always_ff @(posedge dest_clk) begin
    if (!rst_n) begin
      dest_a <= 7'd0;
      dest_b <= 11'd0;
      dest_a_last <= 1'b0;
    end else if (state == STATE_DIVIDE) begin
      dest_a <= 7'd0;
      dest_b <= 11'd0;
      dest_a_last <= half_x == 7'd1;
    end else if (state == STATE_STEP && walk_rank == enabled_count) begin
      dest_a <= 7'd0;
      dest_b <= dest_base;
      dest_a_last <= half_x == 7'd1;
    end else begin
      dest_a <= dest_a_next;
      dest_b <= dest_b_next;
      dest_a_last <= dest_a_last ? (half_x == 7'd1) : ({1'b0, dest_a} + 8'd2 == {1'b0, half_x});
    end
  end

  // Rank addresses: the address of each rank's next word, stepped by the
  // stride on every read and loaded by the line walk at the end of a line
  for (genvar r = 0; r < RANKS; r++) begin : g_rank
    if (r < NUM_TILES) begin : g_real
      logic load;
      logic step;
      logic [10:0] word;

      assign load = walk_advance & (walk_rank[3:0] == r[3:0]);
      assign step = read_ranks[r] & ~finished_ranks[r];

      msm_icg u_gate_rank (
        .clk         (clk),
        .enable      (load | step | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rank_clk[r])
      );

      always_ff @(posedge rank_clk[r]) begin
        if (load) begin
          word <= source_start;
        end else begin
          word <= word + source_stride;
        end
      end

      assign rank_address[r] = word;
      assign rank_number[r] = rank_tile[r];
    end else begin : g_none
      assign rank_address[r] = 11'd0;
      assign rank_number[r] = 4'd0;
    end
  end

  // Decision on the prepared group. The reads of the group were chosen when
  // it was prepared, so the decision only checks the stall.
  assign going = (state == STATE_READ) & live & ~stall;
  assign take = going ? entry_take : 4'd0;
  assign group_count = going ? entry_count : 3'd0;
  assign complete = going & entry_complete;
  assign row_end = complete & group_last;
  assign round_done = row_end & row_last;
  assign bubble = complete & single_group;
  assign use_follow = complete & ~single_group;

  always_comb begin
    read_ranks = '0;
    for (int j = 0; j < 4; j++) begin
      read_ranks[4 * group + j] = take[j];
    end
  end

  assign finished_ranks = row_last ? read_ranks : '0;

  always_comb begin
    slot_valid = 8'd0;
    slot_upper = 8'd0;
    for (int s = 0; s < 8; s++) begin
      slot_tile[s] = 4'd0;
    end
    for (int j = 0; j < 4; j++) begin
      if (take[j]) begin
        slot_valid[{~entry_west[j], entry_address[j][1:0]}] = 1'b1;
        slot_upper[{~entry_west[j], entry_address[j][1:0]}] = entry_address[j][2];
        slot_tile[{~entry_west[j], entry_address[j][1:0]}] = entry_tile[j];
      end
    end

    // Readout, two words a cycle
    readout_valid = (state == STATE_READOUT) & result_space;
    readout_two = readout_pair;
    readout_bank[0] = readout_word[2:0];
    readout_bank[1] = readout_second[2:0];
    if (readout_valid) begin
      slot_upper[{1'b0, readout_word[1:0]}] = readout_word[2];
      if (readout_two) begin
        slot_upper[{1'b0, readout_bank[1][1:0]}] = readout_bank[1][2];
      end
    end

    // Bank reads: the prepared reads of a grid pass, or the readout's words
    for (int b = 0; b < 8; b++) begin
      if (state == STATE_READOUT) begin
        grid_read[b] = readout_valid & ((readout_word[2:0] == b[2:0]) | (readout_two & (readout_second[2:0] == b[2:0])));
        grid_read_row[b] = (readout_word[2:0] == b[2:0]) ? readout_word[10:3] : readout_second[10:3];
      end else begin
        grid_read[b] = going & read_banks[b];
        grid_read_row[b] = read_rows[b];
      end
    end
  end

  // Preparation of the next group, from registers alone. A group that is
  // not complete stays; its entries that were not read are unchanged. The
  // group that follows holds none of the ranks read now, except in a round
  // of one group, which waits a cycle for the rank addresses to step.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [1:0] index;
      logic [4:0] size;
      index = (w == 0) ? group : follow;
      size = (w == 1 && group_last && row_last) ? next_round_size : round_size;
      for (int j = 0; j < 4; j++) begin
        logic [3:0] r;
        r = {index, 2'(j)};
        next_address[w][j] = rank_address[r];
        next_west[w][j] = rank_west[r];
        next_tile[w][j] = rank_number[r];
        next_exists[w][j] = {1'b0, r} < size;
        next_ready[w][j] = base_ready[r] & ~(op_prolong & stall & last_read[r])
                         & ~writeback_banks_next[next_address[w][j][2:0]];
      end
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          next_clash[w][j][i] = (i < j)
                              & ((next_address[w][j][2:0] == next_address[w][i][2:0])
                                 | ((next_west[w][j] == next_west[w][i])
                                    & (next_address[w][j][1:0] == next_address[w][i][1:0])));
        end
      end
    end

    // The entries already read: those of the group that stays, none of the
    // one that follows
    next_done[0] = complete ? 4'd0 : (done | take);
    next_done[1] = 4'd0;

    // An entry is read next cycle when it exists, is ready, is not read yet,
    // clashes with no entry before it that is not read yet, fits in the
    // bucket, and every entry before it is read or read with it. Entry j is
    // then the (j - d + 1)th read of the cycle, d being the entries already
    // read, which are a prefix of the group.
    for (int w = 0; w < 2; w++) begin
      logic [3:0] can;
      logic [3:0] fits;
      logic       clear;
      for (int j = 0; j < 4; j++) begin
        can[j] = next_exists[w][j] & next_ready[w][j] & ~next_done[w][j] & ~|(next_clash[w][j] & ~next_done[w]);
        fits[j] = 1'b0;
        for (int d = 0; d <= j; d++) begin
          fits[j] = fits[j] | (((d == 0) ? 1'b1 : next_done[w][d-1]) & ~next_done[w][d] & bucket_ge_next[j - d + 1]);
        end
      end
      clear = 1'b1;
      next_count[w] = 3'd0;
      next_complete[w] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        next_take[w][j] = can[j] & fits[j] & clear;
        clear = clear & (next_done[w][j] | (can[j] & fits[j]));
        next_count[w] = next_count[w] + {2'd0, next_take[w][j]};
        // The group is complete once its last entry is read
        next_complete[w] = next_complete[w] | (next_take[w][j] & next_exists[w][j]
                                               & ((j == 3) ? 1'b1 : ~next_exists[w][(j + 1) % 4]));
      end
    end
  end

  // Pacing: the bucket counts sixths of a read, and the register holds it
  // with this cycle's rate already added. The bucket after c reads is then
  // at least 6m exactly when that sum is at least 6(c + m), since the cap of
  // 36 only cuts values above any 6m. The next sum for each read count is
  // formed ahead of the count.
  assign bucket_rate = op_prolong ? 6'd16 : 6'd32;

  always_comb begin
    for (int m = 1; m <= 4; m++) begin
      bucket_ge_next[m] = 1'b0;
      for (int c = 0; c <= 4; c++) begin
        bucket_ge_next[m] = bucket_ge_next[m] | ((group_count == 3'(c)) & (bucket_sum >= 7'(6 * (c + m))));
      end
    end
    for (int c = 0; c <= 4; c++) begin
      logic [6:0] value;
      value = bucket_sum - 7'(6 * c);
      bucket_option[c] = ((value > 7'd36) ? 7'd36 : value) + {1'b0, bucket_rate};
    end
  end

  // Rows and rounds. The group's place in its row is registered: the next
  // group and round size are formed as the registers that hold them take
  // them.
  assign row_last_step = {1'b0, cursor_k} + 9'd2 == {1'b0, line_words};
  assign group_next = (state == STATE_SETUP) ? 2'd0 : complete ? follow : group;
  assign size_next = (state == STATE_SETUP) ? ((quotient != 16'd0) ? enabled_count : remainder)
                   : round_done ? next_round_size : round_size;

  msm_icg u_gate_read (
    .clk         (clk),
    .enable      ((state == STATE_SETUP) | (state == STATE_READ) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      group_last <= 1'b0;
      single_group <= 1'b0;
      follow <= 2'd0;
    end else begin
      group_last <= ({1'b0, group_next, 2'b11} + 5'd1) >= size_next;
      single_group <= (group_next == 2'd0) & (size_next <= 5'd4);
      follow <= (({1'b0, group_next, 2'b11} + 5'd1) >= size_next) ? 2'd0 : group_next + 2'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      base_ready <= '0;
      rank_west <= '0;
      last_read <= '0;
      cursor_k <= 8'd0;
      row_last <= 1'b0;
      group <= 2'd0;
      done <= 4'd0;
      live <= 1'b0;
      bucket_sum <= 7'd0;
    end else if (state == STATE_SETUP) begin
      cursor_k <= 8'd0;
      row_last <= line_words == 8'd1;
      group <= 2'd0;
      done <= 4'd0;
      live <= 1'b0;
      bucket_sum <= {1'b0, bucket_rate};
      last_read <= '0;
      if (setup_push) begin
        base_ready[walk_rank[3:0]] <= walk_more;
        rank_west[walk_rank[3:0]] <= int'(rank_tile[walk_rank[3:0]]) % COLUMNS < WEST_COLUMNS;
      end
    end else begin
      base_ready <= (base_ready & ~finished_ranks) | (walk_write ? RANKS'(1) << walk_rank[3:0] : '0);
      last_read <= stall ? last_read : read_ranks;
      bucket_sum <= bucket_option[group_count];
      if (round_done) begin
        cursor_k <= 8'd0;
        row_last <= line_words == 8'd1;
      end else if (row_end) begin
        cursor_k <= cursor_k + 8'd1;
        row_last <= row_last_step;
      end
      group <= group_next;
      done <= next_done[0];
      live <= ~bubble & ~(round_done & ~has_next);
    end
  end

  // The prepared group, and the reads it takes when no stall holds it
  always_ff @(posedge read_clk) begin
    if (use_follow) begin
      entry_take <= (state == STATE_READ) ? next_take[1] : 4'd0;
      entry_count <= (state == STATE_READ) ? next_count[1] : 3'd0;
      entry_complete <= (state == STATE_READ) & next_complete[1];
    end else begin
      entry_take <= (state == STATE_READ) ? next_take[0] : 4'd0;
      entry_count <= (state == STATE_READ) ? next_count[0] : 3'd0;
      entry_complete <= (state == STATE_READ) & next_complete[0];
    end
    // The banks and rows that the prepared reads take, so the bank
    // registers need only the stall from this cycle
    read_banks <= 8'd0;
    for (int b = 0; b < 8; b++) begin
      read_rows[b] <= 8'd0;
    end
    for (int j = 0; j < 4; j++) begin
      logic [10:0] address;
      logic        taken;
      address = use_follow ? next_address[1][j] : next_address[0][j];
      taken = (state == STATE_READ) & (use_follow ? next_take[1][j] : next_take[0][j]);
      if (taken) begin
        read_banks[address[2:0]] <= 1'b1;
        read_rows[address[2:0]] <= address[10:3];
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (use_follow) begin
        entry_address[j] <= next_address[1][j];
        entry_west[j] <= next_west[1][j];
        entry_tile[j] <= next_tile[1][j];
      end else begin
        entry_address[j] <= next_address[0][j];
        entry_west[j] <= next_west[0][j];
        entry_tile[j] <= next_tile[0][j];
      end
    end
  end

  // Collector start values, two cycles after their walk: the first stage
  // adds the step of E lines to a, the second finishes the line E further on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_stage <= 1'b0;
      init_valid <= 1'b0;
    end else begin
      init_stage <= setup_push & walk_more;
      init_valid <= init_stage;
    end
  end

  msm_icg u_gate_init (
    .clk         (clk),
    .enable      (setup_push | init_stage | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    stage_tile <= setup_tile;
    stage_address <= {4'd0, dest_a} + dest_b;
    stage_a <= ahead_a;
    stage_wrap <= ahead_wrap;
    stage_b <= dest_b;
    init_tile <= stage_tile;
    init_address <= stage_address;
    init_a <= 7'(stage_wrap ? stage_a - {1'b0, half_x} : stage_a);
    init_b <= stage_b + (stage_wrap ? step_b_wrap : step_b);
  end

endmodule
