// Fill stream parser. Beats enter a two-beat input queue, so fill_ready comes
// straight from a flop. The parser takes headers, appends atom words to the
// ring behind the release pointer, writes grid words and assembles
// descriptors, four words each, into the descriptor queue. A bank that the
// sequencer reads in a bank cycle is not written by fill in that cycle, and
// grid words wait while the grid engine reads. Write data is held by address
// parity, so each bank takes fill data from one register.
module top_fill (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ready_ok,
  input  logic              scan_en,

  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [127:0]      fill_data,

  output logic [10:0]       ring_write,
  input  logic [10:0]       ring_release,

  input  logic              atom_read,
  input  logic [1:0]        atom_read_bank,
  input  logic              grid_reading,
  input  logic [7:0]        writeback_banks,

  output logic [1:0]        atom_write,
  output logic [1:0][1:0]   atom_write_bank,
  output logic [1:0][7:0]   atom_write_row,
  output logic [1:0]        grid_write,
  output logic [1:0][2:0]   grid_write_bank,
  output logic [1:0][7:0]   grid_write_row,
  output logic [63:0]       write_even,
  output logic [63:0]       write_odd,

  output logic              head_valid,
  output logic [175:0]      head,
  input  logic              head_pop,

  output logic              error_event
);

  localparam int QUEUE_DEPTH = 8;

  localparam logic [1:0] TARGET_RING = 2'd0;
  localparam logic [1:0] TARGET_GRID = 2'd1;
  localparam logic [1:0] TARGET_QUEUE = 2'd2;

  // Input queue
  logic [127:0] beat [2];
  logic         beat_write_ptr;
  logic         beat_read_ptr;
  logic [1:0]   beat_count;
  logic [1:0]   beat_count_next;
  logic         beat_push;
  logic         beat_pop;
  logic [1:0]   beat_clk;
  logic [127:0] current;
  logic [63:0]  word [2];

  // Parser state
  logic         in_data;
  logic [1:0]   target;
  logic [11:0]  words_left;
  logic [10:0]  grid_address;
  logic [1:0]   queue_position;
  logic [1:0]   word_done;
  logic         parser_clk;

  logic         header_error;
  logic         second_valid;
  logic [1:0]   beat_words;
  logic [1:0]   write_now;
  logic         beat_finished;

  // Ring space
  logic [10:0]  ring_used;
  logic [1:0]   ring_last_writes;
  logic [11:0]  ring_bound;
  logic [10:0]  ring_index [2];
  logic [1:0]   ring_space;
  logic [10:0]  grid_index [2];

  // Descriptor assembly, straight into the queue's tail entry
  logic [1:0]   position [2];
  logic         queue_push;
  logic         queue_ok;
  logic         next_entry;
  logic [2:0]   word_entry [2];
  logic [1:0]   word_kind [2];

  // Descriptor queue
  logic [175:0] entry [QUEUE_DEPTH];
  logic [2:0]   part_write [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_head;
  logic [2:0]   queue_tail;
  logic [3:0]   queue_count;
  logic [1:0]   write_parity;
  logic         even_write;
  logic         odd_write;
  logic         even_clk;
  logic         odd_clk;

  // Input queue
  assign beat_push = fill_valid & fill_ready;
  assign beat_count_next = beat_count + {1'b0, beat_push} - {1'b0, beat_pop};

  always_ff @(posedge clk) begin
    fill_ready <= ready_ok & (beat_count_next != 2'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_ptr <= 1'b0;
      beat_read_ptr <= 1'b0;
      beat_count <= 2'd0;
    end else begin
      beat_count <= beat_count_next;
      if (beat_push) begin
        beat_write_ptr <= ~beat_write_ptr;
      end
      if (beat_pop) begin
        beat_read_ptr <= ~beat_read_ptr;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_beat
    msm_icg u_gate_beat (
      .clk         (clk),
      .enable      (beat_push & (beat_write_ptr == i[0]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[i])
    );

    logic [127:0] value;

    always_ff @(posedge beat_clk[i]) begin
      value <= fill_data;
    end

    assign beat[i] = value;
  end

  assign current = beat[beat_read_ptr];
  assign word[0] = current[63:0];
  assign word[1] = current[127:64];

  // Header
  assign header_error = (current[1:0] == 2'd3) | (current[27:16] == 12'd0);
  assign error_event = (beat_count != 2'd0) & ~in_data & header_error;

  // Data beat words
  assign second_valid = words_left != 12'd1;
  assign beat_words = second_valid ? 2'd2 : 2'd1;

  // Ring words, in order, behind the release pointer. The words in use are
  // taken from registers of the last cycle plus that cycle's writes, which
  // can only overstate them, since the release pointer never moves back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_used <= 11'd0;
      ring_last_writes <= 2'd0;
    end else begin
      ring_used <= ring_write - ring_release;
      ring_last_writes <= {1'b0, atom_write[0]} + {1'b0, atom_write[1]};
    end
  end

  assign ring_bound = {1'b0, ring_used} + {10'd0, ring_last_writes};
  assign ring_index[0] = ring_write;
  assign ring_index[1] = word_done[0] ? ring_write : ring_write + 11'd1;
  assign ring_space[0] = ring_bound < 12'd1024;
  assign ring_space[1] = word_done[0] ? (ring_bound < 12'd1024) : (ring_bound < 12'd1023);

  assign grid_index[0] = grid_address;
  assign grid_index[1] = grid_address + 11'd1;

  always_comb begin
    write_now = 2'b00;
    atom_write = 2'b00;
    grid_write = 2'b00;
    for (int j = 0; j < 2; j++) begin
      atom_write_bank[j] = ring_index[j][1:0];
      atom_write_row[j] = ring_index[j][9:2];
      grid_write_bank[j] = grid_index[j][2:0];
      grid_write_row[j] = grid_index[j][10:3];
    end
    if (beat_count != 2'd0 && in_data) begin
      if (target == TARGET_RING) begin
        if (!word_done[0] && ring_space[0] && !(atom_read && atom_read_bank == ring_index[0][1:0])) begin
          write_now[0] = 1'b1;
        end
        if (second_valid && !word_done[1] && (word_done[0] || write_now[0]) && ring_space[1]
            && !(atom_read && atom_read_bank == ring_index[1][1:0])) begin
          write_now[1] = 1'b1;
        end
        atom_write = write_now;
      end else if (target == TARGET_GRID && !grid_reading) begin
        for (int j = 0; j < 2; j++) begin
          if ((j == 0 || second_valid) && !word_done[j] && !writeback_banks[grid_index[j][2:0]]) begin
            write_now[j] = 1'b1;
          end
        end
        grid_write = write_now;
      end
    end
  end

  // Descriptor words form one stream, four words to a descriptor. A word
  // after the last word of a descriptor goes into the entry after the tail.
  assign position[0] = queue_position;
  assign position[1] = queue_position + 2'd1;
  assign next_entry = second_valid & (position[0] == 2'd3);
  assign queue_ok = (queue_count != QUEUE_DEPTH[3:0]) & ~(next_entry & (queue_count == 4'(QUEUE_DEPTH - 1)));
  assign queue_push = (beat_count != 2'd0) & in_data & (target == TARGET_QUEUE) & queue_ok
                    & ((position[0] == 2'd3) | (second_valid & (position[1] == 2'd3)));
  assign word_entry[0] = queue_tail;
  assign word_entry[1] = next_entry ? queue_tail + 3'd1 : queue_tail;
  assign word_kind[0] = (word[0][3:2] == 2'b00) ? word[0][1:0] : 2'd0;
  assign word_kind[1] = (word[1][3:2] == 2'b00) ? word[1][1:0] : 2'd0;

  always_comb begin
    beat_finished = 1'b0;
    if (beat_count != 2'd0) begin
      if (!in_data) begin
        beat_finished = 1'b1;
      end else if (target == TARGET_QUEUE) begin
        beat_finished = queue_ok;
      end else if (target == TARGET_RING || target == TARGET_GRID) begin
        beat_finished = (word_done[0] | write_now[0]) & (~second_valid | word_done[1] | write_now[1]);
      end else begin
        beat_finished = 1'b1;
      end
    end
  end

  assign beat_pop = beat_finished;

  // Parser registers
  msm_icg u_gate_parser (
    .clk         (clk),
    .enable      ((beat_count != 2'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (parser_clk)
  );

  always_ff @(posedge parser_clk) begin
    if (!rst_n) begin
      in_data <= 1'b0;
      target <= TARGET_RING;
      words_left <= 12'd0;
      grid_address <= 11'd0;
      queue_position <= 2'd0;
      word_done <= 2'b00;
      ring_write <= 11'd0;
    end else begin
      ring_write <= ring_write + {10'd0, atom_write[0]} + {10'd0, atom_write[1]};
      if (!in_data) begin
        if (!header_error) begin
          in_data <= 1'b1;
          target <= current[1:0];
          words_left <= current[27:16];
          grid_address <= current[12:2];
        end
      end else if (beat_finished) begin
        word_done <= 2'b00;
        words_left <= words_left - {10'd0, beat_words};
        if (words_left == {10'd0, beat_words}) begin
          in_data <= 1'b0;
        end
        if (target == TARGET_GRID) begin
          grid_address <= grid_address + {9'd0, beat_words};
        end
        if (target == TARGET_QUEUE) begin
          queue_position <= queue_position + beat_words;
        end
      end else begin
        word_done <= word_done | write_now;
      end
    end
  end

  // Fill write data by address parity, held for the bank cycle after the
  // decision. The two words of a beat differ in parity.
  assign write_parity[0] = (target == TARGET_RING) ? ring_index[0][0] : grid_index[0][0];
  assign write_parity[1] = (target == TARGET_RING) ? ring_index[1][0] : grid_index[1][0];
  assign even_write = write_now[0] & ~write_parity[0] | write_now[1] & ~write_parity[1];
  assign odd_write = write_now[0] & write_parity[0] | write_now[1] & write_parity[1];

  msm_icg u_gate_even (
    .clk         (clk),
    .enable      (even_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    write_even <= (write_now[0] & ~write_parity[0]) ? word[0] : word[1];
  end

  msm_icg u_gate_odd (
    .clk         (clk),
    .enable      (odd_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    write_odd <= (write_now[0] & write_parity[0]) ? word[0] : word[1];
  end

  // Descriptor queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= QUEUE_DEPTH'(1);
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (head_pop) begin
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      end
      // The pop comes late in the cycle, so it only picks among counts formed
      // ahead of it
      if (queue_push && !head_pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (head_pop && !queue_push) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      part_write[i] = 3'b000;
      for (int j = 0; j < 2; j++) begin
        for (int k = 0; k < 3; k++) begin
          if ((beat_count != 2'd0) && in_data && (target == TARGET_QUEUE) && queue_ok && (j == 0 || second_valid)
              && position[j] == k[1:0] && word_entry[j] == i[2:0]) begin
            part_write[i][k] = 1'b1;
          end
        end
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic [61:0] part0;
    logic [59:0] part1;
    logic [53:0] part2;
    logic [2:0]  part_clk;

    for (genvar k = 0; k < 3; k++) begin : g_part
      msm_icg u_gate_part (
        .clk         (clk),
        .enable      (part_write[i][k] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (part_clk[k])
      );
    end

    always_ff @(posedge part_clk[0]) begin
      part0 <= (position[0] == 2'd0) ? {word_kind[0], word[0][63:4]} : {word_kind[1], word[1][63:4]};
    end

    always_ff @(posedge part_clk[1]) begin
      part1 <= (position[0] == 2'd1) ? word[0][59:0] : word[1][59:0];
    end

    always_ff @(posedge part_clk[2]) begin
      part2 <= (position[0] == 2'd2) ? word[0][53:0] : word[1][53:0];
    end

    assign entry[i] = {part0[61:60], part2, part1, part0[59:0]};
  end

  assign head_valid = queue_count != 4'd0;
  // The head pointer is one-hot, so the head is an AND-OR of the entries
  always_comb begin
    head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head = head | ({176{queue_head[i]}} & entry[i]);
    end
  end

endmodule
