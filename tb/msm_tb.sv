// Block testbench of msm_top, checked against the reference model's cases

module msm_tb;

  localparam int FILL_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int AXI_DEPTH = 4096;
  localparam int READOUT_DEPTH = 4096;
  localparam int PHASE_NOW = 2;
  localparam int AXI_TIMEOUT = 4000;
  localparam int STALL_LIMIT = 20000;
  localparam longint RUN_LIMIT = 200000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 2;
  localparam int EMPTY_HOLD_CYCLES = 600;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TILE_EN = 12'h008;
  localparam logic [11:0] ADDR_CUTOFF = 12'h00C;
  localparam logic [11:0] ADDR_SEG_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h014;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_PAIRS_LO = 12'h020;
  localparam logic [11:0] ADDR_PAIRS_HI = 12'h024;
  localparam logic [11:0] ADDR_BUSY_CYCLES = 12'h028;
  localparam logic [11:0] ADDR_COUNT_CLEAR = 12'h02C;
  localparam logic [11:0] ADDR_UNLISTED = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4D53_4D01;

  localparam logic [7:0] LINE_FORCE = 8'h01;
  localparam logic [7:0] LINE_READOUT = 8'h02;
  localparam logic [7:0] LINE_BARRIER = 8'h03;
  localparam logic [7:0] LINE_END = 8'hFF;

  // Ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [127:0] fill_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [127:0] res_data;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic [287:0] east_in = '0;
  logic [287:0] east_out;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  msm_top dut (.*);

  // Clocks
  real period_ns = 0.889;
  realtime high_time;
  realtime low_time;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time);
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Inputs change a little after the rising edge of clk, so no flop can see them at that edge
  localparam realtime DRIVE_DELAY = 0.010;

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Failure report
  event never;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    $finish;
    @(never);
  endtask

  // Random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Pass-through bus
  bit east_random = 1'b1;
  longint unsigned east_state = 64'h0123_4567_89AB_CDEF;
  logic [319:0] east_word;
  logic [287:0] east_history [1:3];
  int east_samples = 0;

  initial begin
    forever begin
      step();
      if (east_random) begin
        for (int i = 0; i < 5; i++) begin
          east_state = east_state ^ (east_state << 13);
          east_state = east_state ^ (east_state >> 7);
          east_state = east_state ^ (east_state << 17);
          east_word[i*64 +: 64] = east_state;
        end
        east_in <= east_word[287:0];
      end
    end
  end

  // east_out in a cycle must equal east_in of three cycles before, whatever the resets do
  always @(negedge clk) begin
    if (east_samples >= 3 && east_out != east_history[3]) begin
      fail($sformatf("east_out %h differs from east_in of three cycles before %h", east_out, east_history[3]));
    end
    east_history[3] <= east_history[2];
    east_history[2] <= east_history[1];
    east_history[1] <= east_in;
    if (east_samples < 3) east_samples <= east_samples + 1;
  end

  // Reset state as the block samples it
  // rst_sampled is what the pin register holds, and pin_sampled and pin_axi_sampled are the pin register
  // as the clk and axi_clk edges see it, one clk cycle behind the port.
  bit checks_on = 1'b0;
  logic rst_sampled = 1'b0;
  logic pin_sampled = 1'b0;
  logic pin_axi_sampled = 1'b0;
  logic aresetn_sampled = 1'b0;

  always @(posedge clk) begin
    rst_sampled <= rst_n;
    pin_sampled <= rst_sampled;
    if (axi_clk) pin_axi_sampled <= rst_sampled;
    if (axi_clk) aresetn_sampled <= s_axi_aresetn;
  end

  // No transfer while the logic behind a port is in reset
  always @(negedge clk) begin
    if (checks_on && !pin_sampled) begin
      if (fill_ready) fail("fill_ready high after an edge at which the pin register held rst_n low");
      if (res_valid) fail("res_valid high after an edge at which the pin register held rst_n low");
    end
    if (checks_on && !pin_axi_sampled && !axi_clk && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("AXI ready high at the end of an axi_clk cycle that started with the pin register low");
    end
    if (checks_on && !aresetn_sampled) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("AXI ready or valid high while s_axi_aresetn holds the slave in reset");
      end
    end
  end

  // AXI4-Lite rules, checked before each axi_clk rising edge
  int writes_open = 0;
  int reads_open = 0;
  logic response_waiting = 1'b0;
  logic [1:0] response_held;
  logic read_waiting = 1'b0;
  logic [33:0] read_held;

  always @(negedge clk) begin
    if (checks_on && !axi_clk) begin
      if (!s_axi_aresetn || !aresetn_sampled) begin
        writes_open <= 0;
        reads_open <= 0;
        response_waiting <= 1'b0;
        read_waiting <= 1'b0;
      end else begin
        if (response_waiting && (!s_axi_bvalid || s_axi_bresp != response_held)) begin
          fail("s_axi_bvalid or s_axi_bresp changed before s_axi_bready");
        end
        if (read_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != read_held)) begin
          fail("s_axi_rvalid, s_axi_rdata or s_axi_rresp changed before s_axi_rready");
        end
        if (s_axi_bvalid && s_axi_bresp != 2'b00) fail("write response is not OKAY");
        if (s_axi_rvalid && s_axi_rresp != 2'b00) fail("read response is not OKAY");
        if (s_axi_bvalid && writes_open == 0) fail("s_axi_bvalid with no write open");
        if (s_axi_rvalid && reads_open == 0) fail("s_axi_rvalid with no read open");
        if (s_axi_awvalid && s_axi_wvalid && s_axi_awready != s_axi_wready) begin
          fail("s_axi_awready and s_axi_wready not raised together");
        end
        writes_open <= writes_open + int'(s_axi_awvalid && s_axi_awready) - int'(s_axi_bvalid && s_axi_bready);
        reads_open <= reads_open + int'(s_axi_arvalid && s_axi_arready) - int'(s_axi_rvalid && s_axi_rready);
        response_waiting <= s_axi_bvalid && !s_axi_bready;
        response_held <= s_axi_bresp;
        read_waiting <= s_axi_rvalid && !s_axi_rready;
        read_held <= {s_axi_rresp, s_axi_rdata};
      end
    end
  end

  // Progress and phase bookkeeping
  longint last_progress = 0;
  bit abort_traffic = 1'b0;
  int fill_accepted = 0;
  int results_seen = 0;
  longint phase_first_fill = -1;
  longint phase_last_result = -1;
  realtime phase_first_fill_ns;
  realtime phase_last_result_ns;
  bit ready_low_seen = 1'b0;
  bit valid_while_not_ready = 1'b0;

  // Expected results
  logic [135:0] expect_mem [EXPECT_DEPTH];
  int expect_count = 0;
  bit expect_armed = 1'b0;
  bit phase_done = 1'b0;
  int segment_end = 0;
  int segment_left = 0;
  int tile_pointer [16];
  int readout_pointer = 0;

  function automatic logic [7:0] line_kind(input int index);
    return expect_mem[index][135:128];
  endfunction

  task automatic open_segment(input int start);
    int index;
    index = start;
    while (1) begin
      segment_left = 0;
      while (index < expect_count && line_kind(index) != LINE_BARRIER && line_kind(index) != LINE_END) begin
        if (line_kind(index) != LINE_FORCE && line_kind(index) != LINE_READOUT) begin
          fail($sformatf("expected line %0d has unknown type %h", index, line_kind(index)));
        end
        segment_left++;
        index++;
      end
      segment_end = index;
      for (int t = 0; t < 16; t++) tile_pointer[t] = start;
      readout_pointer = start;
      if (segment_left > 0) break;
      if (index >= expect_count || line_kind(index) == LINE_END) begin
        phase_done = 1'b1;
        break;
      end
      index++;
      start = index;
    end
  endtask

  task automatic arm_expect(input int lines);
    expect_count = lines;
    phase_done = 1'b0;
    expect_armed = 1'b1;
    open_segment(0);
  endtask

  // Grid transfer timing, from the descriptors seen on the fill stream
  int readouts_parsed = 0;
  int readout_beats [READOUT_DEPTH];
  longint readout_grid_words [READOUT_DEPTH];
  longint readout_grid_start [READOUT_DEPTH];
  longint grid_words_pending = 0;
  longint grid_start_pending = 0;
  int readouts_started = 0;
  int readout_beats_left = 0;
  longint previous_result_cycle = -1;

  task automatic start_readout_timing(input longint now);
    int r;
    longint start;
    real rate;
    r = readouts_started;
    readouts_started++;
    if (r >= readouts_parsed) return;
    readout_beats_left = readout_beats[r] - 1;
    if (readout_grid_words[r] == 0) return;
    start = readout_grid_start[r];
    if (previous_result_cycle > start) start = previous_result_cycle;
    rate = real'(readout_grid_words[r]) / real'(now - start);
    $display("grid transfer before readout %0d: %0d input words in %0d cycles, %0.2f words a cycle",
             r, readout_grid_words[r], now - start, rate);
  endtask

  // A result beat taken at the next rising edge
  task automatic take_result(input logic [127:0] beat, input longint now);
    int t;
    int p;
    bit matched;
    string force_head;
    string readout_head;

    if (!expect_armed || phase_done) fail($sformatf("result beat %h when none is expected", beat));

    matched = 1'b0;
    if (beat[127:126] == 2'b01) begin
      t = int'(beat[123:120]);
      p = tile_pointer[t];
      while (p < segment_end && !(line_kind(p) == LINE_FORCE && expect_mem[p][123:120] == beat[123:120])) p++;
      tile_pointer[t] = p;
      if (p < segment_end && expect_mem[p][127:0] == beat) begin
        matched = 1'b1;
        tile_pointer[t] = p + 1;
      end
    end
    if (!matched) begin
      p = readout_pointer;
      while (p < segment_end && line_kind(p) != LINE_READOUT) p++;
      readout_pointer = p;
      if (p < segment_end && expect_mem[p][127:0] == beat) begin
        matched = 1'b1;
        readout_pointer = p + 1;
        if (readout_beats_left == 0) start_readout_timing(now);
        else readout_beats_left--;
      end
    end

    if (!matched) begin
      t = int'(beat[123:120]);
      force_head = "none";
      readout_head = "none";
      if (tile_pointer[t] < segment_end) force_head = $sformatf("%h (line %0d)", expect_mem[tile_pointer[t]][127:0], tile_pointer[t]);
      if (readout_pointer < segment_end) readout_head = $sformatf("%h (line %0d)", expect_mem[readout_pointer][127:0], readout_pointer);
      fail($sformatf("result beat %h matches nothing in this segment; next record of tile %0d %s, next readout beat %s",
                     beat, t, force_head, readout_head));
    end

    results_seen++;
    previous_result_cycle = now;
    phase_last_result = now;
    phase_last_result_ns = $realtime;
    last_progress = now;
    segment_left--;
    if (segment_left == 0) begin
      if (segment_end >= expect_count || line_kind(segment_end) == LINE_END) phase_done = 1'b1;
      else open_segment(segment_end + 1);
    end
  endtask

  // Result stream
  logic result_waiting = 1'b0;
  logic [127:0] result_held;

  // With capture_on, beats are kept with their edges instead of matched against expected lines
  localparam int CAPTURE_DEPTH = 4096;
  bit capture_on = 1'b0;
  int captured = 0;
  logic [127:0] capture_beats [CAPTURE_DEPTH];
  longint capture_edges [CAPTURE_DEPTH];

  // Edges of each tile's force records, while record_timing is set
  localparam int TIMED_RECORDS = 64;
  bit record_timing = 1'b0;
  int records_timed [16];
  longint record_edges [16][TIMED_RECORDS];

  task automatic note_result(input logic [127:0] beat, input longint now);
    int t;
    if (record_timing && beat[127:126] == 2'b01) begin
      t = int'(beat[123:120]);
      if (records_timed[t] < TIMED_RECORDS) record_edges[t][records_timed[t]] = now;
      records_timed[t]++;
    end
    if (capture_on) begin
      if (captured >= CAPTURE_DEPTH) fail("more result beats than the capture holds");
      capture_beats[captured] = beat;
      capture_edges[captured] = now;
      captured++;
      last_progress = now;
    end else begin
      take_result(beat, now);
    end
  endtask

  always @(negedge clk) begin
    if (checks_on) begin
      if (result_waiting && pin_sampled && (!res_valid || res_data != result_held)) begin
        fail("res_valid fell or res_data changed while a beat waited for res_ready");
      end
      result_waiting <= res_valid && !res_ready && rst_sampled;
      result_held <= res_data;
      if (res_valid && !res_ready) valid_while_not_ready <= 1'b1;
      if (!res_ready) ready_low_seen <= 1'b1;
      if (res_valid && res_ready && rst_sampled && pin_sampled) note_result(res_data, cycle + 1);
    end
  end

  // Fill stream parser, to find the descriptors
  int parse_words_left = 0;
  logic [1:0] parse_target;
  logic [63:0] descriptor [4];
  int descriptor_words = 0;

  task automatic note_descriptor(input longint now);
    longint words;
    case (descriptor[0][3:0])
      4'd1: grid_words_pending = 0;
      4'd2: begin
        words = longint'(descriptor[1][7:1]) * longint'(descriptor[1][15:8]) * longint'(descriptor[1][23:16]);
        if (grid_words_pending == 0) grid_start_pending = now;
        grid_words_pending += words;
      end
      4'd3: begin
        if (readouts_parsed < READOUT_DEPTH && descriptor[0][31:20] != 0 && descriptor[0][31:20] <= 2048) begin
          readout_beats[readouts_parsed] = (int'(descriptor[0][31:20]) + 1) / 2;
          readout_grid_words[readouts_parsed] = grid_words_pending;
          readout_grid_start[readouts_parsed] = grid_start_pending;
          readouts_parsed++;
        end
        grid_words_pending = 0;
      end
      default: ;
    endcase
  endtask

  task automatic parse_fill_beat(input logic [127:0] beat, input longint now);
    if (parse_words_left == 0) begin
      if (beat[1:0] != 2'd3 && beat[27:16] != 0) begin
        parse_target = beat[1:0];
        parse_words_left = int'(beat[27:16]);
      end
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (parse_words_left > 0) begin
          parse_words_left--;
          if (parse_target == 2'd2) begin
            descriptor[descriptor_words] = (half == 1) ? beat[127:64] : beat[63:0];
            descriptor_words++;
            if (descriptor_words == 4) begin
              note_descriptor(now);
              descriptor_words = 0;
            end
          end
        end
      end
    end
  endtask

  task automatic clear_stream_state();
    parse_words_left = 0;
    descriptor_words = 0;
    readouts_parsed = 0;
    readouts_started = 0;
    readout_beats_left = 0;
    grid_words_pending = 0;
    previous_result_cycle = -1;
  endtask

  // Clock phase alignment; phase 0 is a clk edge where axi_clk rises, phase 1 one where it falls
  task automatic wait_phase(input int phase);
    do @(negedge clk); while ((axi_clk == 1'b0) != (phase == 0));
    step();
  endtask

  int axi_operations = 0;

  function automatic int next_phase();
    axi_operations++;
    return axi_operations % 2;
  endfunction

  // Fill driver
  logic [127:0] fill_mem [FILL_DEPTH];
  bit fill_gaps = 1'b0;
  bit fill_busy = 1'b0;
  bit first_fill_report = 1'b0;
  longint release_cycle = -1;

  task automatic drive_fill(input int beats);
    bit accepted;
    longint taken_at;
    fill_busy = 1'b1;
    for (int i = 0; i < beats && !abort_traffic; i++) begin
      if (fill_gaps && random_range(0, 3) == 0) begin
        fill_valid <= 1'b0;
        repeat (random_range(1, 8)) step();
      end
      fill_data <= fill_mem[i];
      fill_valid <= 1'b1;
      accepted = 1'b0;
      while (!accepted && !abort_traffic) begin
        @(negedge clk);
        accepted = fill_ready && rst_sampled && !abort_traffic;
        taken_at = cycle + 1;
        step();
      end
      if (accepted) begin
        if (first_fill_report) begin
          $display("first fill beat after rst_n taken %0d edges after the first edge that sampled rst_n high",
                   taken_at - release_cycle);
          first_fill_report = 1'b0;
        end
        if (phase_first_fill < 0) begin
          phase_first_fill = taken_at;
          phase_first_fill_ns = $realtime;
        end
        fill_accepted++;
        last_progress = taken_at;
        parse_fill_beat(fill_mem[i], taken_at);
      end
    end
    fill_valid <= 1'b0;
    fill_busy = 1'b0;
  endtask

  // AXI4-Lite master
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit axi_random_ready = 1'b0;

  task automatic wait_axi_out_of_reset();
    while (!s_axi_aresetn || !aresetn_sampled) step();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int phase, output bit done);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int waited;

    while (write_busy) step();
    write_busy = 1'b1;
    done = 1'b0;
    if (phase != PHASE_NOW) begin
      wait_axi_out_of_reset();
      wait_phase(phase);
    end
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1'b1;

    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken) && s_axi_aresetn) begin
      @(negedge clk);
      if (s_axi_aresetn && !axi_clk) begin
        if (s_axi_awready) address_taken = 1'b1;
        if (s_axi_wready) data_taken = 1'b1;
      end
      step();
      if (address_taken) s_axi_awvalid <= 1'b0;
      if (data_taken) s_axi_wvalid <= 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("AXI write to %h not accepted", address));
    end

    if (s_axi_aresetn && axi_random_ready) repeat (random_range(0, 5)) step();
    if (s_axi_aresetn) s_axi_bready <= 1'b1;
    response_taken = 1'b0;
    waited = 0;
    while (!response_taken && s_axi_aresetn) begin
      @(negedge clk);
      if (s_axi_aresetn && !axi_clk && s_axi_bvalid) response_taken = 1'b1;
      step();
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("no write response for %h", address));
    end

    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    done = response_taken;
    if (address_taken && data_taken) shadow_write(address, data, strobe);
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int phase, output bit done);
    bit address_taken;
    bit data_taken;
    int waited;

    while (read_busy) step();
    read_busy = 1'b1;
    done = 1'b0;
    data = '0;
    if (phase != PHASE_NOW) begin
      wait_axi_out_of_reset();
      wait_phase(phase);
    end
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;

    address_taken = 1'b0;
    waited = 0;
    while (!address_taken && s_axi_aresetn) begin
      @(negedge clk);
      if (s_axi_aresetn && !axi_clk && s_axi_arready) address_taken = 1'b1;
      step();
      if (address_taken) s_axi_arvalid <= 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("AXI read of %h not accepted", address));
    end

    if (s_axi_aresetn && axi_random_ready) repeat (random_range(0, 5)) step();
    if (s_axi_aresetn) s_axi_rready <= 1'b1;
    data_taken = 1'b0;
    waited = 0;
    while (!data_taken && s_axi_aresetn) begin
      @(negedge clk);
      if (s_axi_aresetn && !axi_clk && s_axi_rvalid) begin
        data_taken = 1'b1;
        data = s_axi_rdata;
      end
      step();
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("no read data for %h", address));
    end

    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
    done = data_taken;
    read_busy = 1'b0;
  endtask

  // Register shadow, kept from the writes the bench makes
  logic [63:0] shadow_table [16];
  logic [31:0] shadow_lower [16];
  logic [15:0] table_known = '0;
  logic [31:0] shadow_cutoff = '0;
  logic [4:0] shadow_shift = '0;
  logic [31:0] shadow_tile_en = '1;
  logic [4:0] shadow_index = '0;

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] old;
    logic [31:0] merged;
    logic [3:0] segment;
    case (address[11:2])
      ADDR_CUTOFF[11:2]: old = shadow_cutoff;
      ADDR_SEG_SHIFT[11:2]: old = 32'(shadow_shift);
      ADDR_TILE_EN[11:2]: old = shadow_tile_en;
      ADDR_TABLE_INDEX[11:2]: old = 32'(shadow_index);
      default: old = '0;
    endcase
    for (int k = 0; k < 4; k++) merged[8*k +: 8] = strobe[k] ? data[8*k +: 8] : old[8*k +: 8];
    case (address[11:2])
      ADDR_CUTOFF[11:2]: shadow_cutoff = merged;
      ADDR_SEG_SHIFT[11:2]: shadow_shift = merged[4:0];
      ADDR_TILE_EN[11:2]: shadow_tile_en = merged;
      ADDR_TABLE_INDEX[11:2]: shadow_index = merged[4:0];
      ADDR_TABLE_DATA[11:2]: begin
        segment = shadow_index[4:1];
        if (!shadow_index[0]) begin
          shadow_lower[segment] = data;
        end else begin
          shadow_table[segment] = {data, shadow_lower[segment]};
          table_known[segment] = 1'b1;
        end
        shadow_index = shadow_index + 1;
      end
      default: ;
    endcase
  endtask

  task automatic clear_ring_copy();
    ring_written = 0;
    ring_read = 0;
    passes_pending = 0;
    predict_words_left = 0;
    predict_descriptor_words = 0;
  endtask

  // The table is unknown after rst_n, every register at its reset value
  task automatic shadow_reset();
    table_known = '0;
    shadow_cutoff = '0;
    shadow_shift = '0;
    shadow_tile_en = (32'h1 << tile_count) - 1;
    shadow_index = '0;
    clear_ring_copy();
  endtask

  // Pair arithmetic, step by step as the interface defines it
  function automatic longint sign_extend(input logic [63:0] value, input int bits);
    longint shifted;
    shifted = longint'(value << (64 - bits));
    return shifted >>> (64 - bits);
  endfunction

  function automatic longint round_half_even(input longint value);
    longint quotient;
    longint remainder;
    quotient = value >>> 8;
    remainder = value & 255;
    if (remainder > 128 || (remainder == 128 && quotient[0])) quotient++;
    return quotient;
  endfunction

  function automatic longint saturate40(input longint value);
    if (value > (64'sd1 <<< 39) - 1) return (64'sd1 <<< 39) - 1;
    if (value < -(64'sd1 <<< 39)) return -(64'sd1 <<< 39);
    return value;
  endfunction

  // Offset of neighbor cell k along an axis: k = 9 (oz + 1) + 3 (oy + 1) + (ox + 1)
  function automatic longint cell_offset(input int k, input int axis);
    int digit;
    digit = (axis == 0) ? k % 3 : (axis == 1) ? (k / 3) % 3 : k / 9;
    return longint'(digit - 1);
  endfunction

  function automatic longint delta(input logic [63:0] home, input logic [63:0] neighbor, input int k, input int axis);
    return longint'(neighbor[16*axis +: 16]) + 65536 * cell_offset(k, axis) - longint'(home[16*axis +: 16]);
  endfunction

  function automatic longint distance(input logic [63:0] home, input logic [63:0] neighbor, input int k);
    longint sum;
    sum = 0;
    for (int a = 0; a < 3; a++) sum += delta(home, neighbor, k, a) * delta(home, neighbor, k, a);
    return sum;
  endfunction

  task automatic pair_force(input logic [63:0] home, input logic [63:0] neighbor, input int k, inout longint force_sum [3]);
    longint d [3];
    longint r2;
    longint w;
    longint t;
    longint c0;
    longint c1;
    longint c2;
    longint g;
    longint charge;
    longint f;
    logic [63:0] entry;

    for (int a = 0; a < 3; a++) d[a] = delta(home, neighbor, k, a);
    r2 = d[0] * d[0] + d[1] * d[1] + d[2] * d[2];
    w = r2 >> shadow_shift;
    if (r2 == 0 || (r2 >> 4) >= longint'(shadow_cutoff) || w >= (64'sd1 <<< 20)) return;

    entry = shadow_table[w[19:16]];
    t = w & 65535;
    c0 = sign_extend(64'(entry[23:0]), 24);
    c1 = sign_extend(64'(entry[43:24]), 20);
    c2 = sign_extend(64'(entry[63:44]), 20);
    g = c0 + (((c1 + ((c2 * t) >>> 16)) * t) >>> 16);
    charge = (sign_extend(64'(home[63:48]), 16) * sign_extend(64'(neighbor[63:48]), 16)) >>> 8;
    f = (g * charge) >>> 24;
    for (int a = 0; a < 3; a++) force_sum[a] = saturate40(force_sum[a] + round_half_even(f * d[a]));
  endtask

  // Short-range passes of a phase, found in its fill stream
  localparam int RING_DEPTH = 1 << 19;
  localparam int PASS_DEPTH = 256;
  localparam int RECORD_DEPTH = 1024;
  logic [63:0] ring_words [RING_DEPTH];
  int ring_written = 0;
  int ring_read = 0;
  int passes_pending = 0;
  int pass_home [PASS_DEPTH];
  int pass_cells [PASS_DEPTH][27];
  int predict_words_left = 0;
  logic [1:0] predict_target;
  logic [63:0] predict_descriptor [4];
  int predict_descriptor_words = 0;
  logic [121:0] predicted [16][RECORD_DEPTH];
  int predicted_count [16];

  task automatic predict_parse(input int beats);
    logic [63:0] word;
    for (int i = 0; i < beats; i++) begin
      if (predict_words_left == 0) begin
        if (fill_mem[i][1:0] != 2'd3 && fill_mem[i][27:16] != 0) begin
          predict_target = fill_mem[i][1:0];
          predict_words_left = int'(fill_mem[i][27:16]);
        end
      end else begin
        for (int half = 0; half < 2; half++) begin
          if (predict_words_left > 0) begin
            predict_words_left--;
            word = (half == 1) ? fill_mem[i][127:64] : fill_mem[i][63:0];
            if (predict_target == 2'd0) begin
              if (ring_written >= RING_DEPTH) fail("the bench's ring copy is full");
              ring_words[ring_written] = word;
              ring_written++;
            end
            if (predict_target == 2'd2) begin
              predict_descriptor[predict_descriptor_words] = word;
              predict_descriptor_words++;
              if (predict_descriptor_words == 4) begin
                predict_descriptor_words = 0;
                if (predict_descriptor[0][3:0] == 4'd1) begin
                  if (passes_pending >= PASS_DEPTH) fail("too many passes in one phase");
                  pass_home[passes_pending] = int'(predict_descriptor[0][10:4]);
                  for (int k = 0; k < 8; k++) pass_cells[passes_pending][k] = int'(predict_descriptor[0][16 + 6*k +: 6]);
                  for (int k = 0; k < 10; k++) pass_cells[passes_pending][8 + k] = int'(predict_descriptor[1][6*k +: 6]);
                  for (int k = 0; k < 9; k++) pass_cells[passes_pending][18 + k] = int'(predict_descriptor[2][6*k +: 6]);
                  passes_pending++;
                end
              end
            end
          end
        end
      end
    end
  endtask

  // Runs the pending passes on the shadow registers; every pass consumes its atoms whether or not it is computed
  task automatic predict_passes(input bit compute);
    int enabled [16];
    int count;
    int n;
    int total;
    int index;
    int done_passes;
    logic [63:0] home [64];
    longint force_sum [64][3];
    int t;

    count = 0;
    for (int i = 0; i < tile_count; i++) if (shadow_tile_en[i]) enabled[count++] = i;
    for (int i = 0; i < 16; i++) predicted_count[i] = 0;
    done_passes = 0;
    for (int p = 0; p < passes_pending; p++) begin
      n = pass_home[p];
      if (n == 0 || n > 4 * count) begin
        done_passes++;
        continue;
      end
      total = n;
      for (int k = 0; k < 27; k++) total += pass_cells[p][k];
      if (ring_read + total > ring_written) break;
      for (int i = 0; i < n; i++) begin
        home[i] = ring_words[ring_read + i];
        for (int a = 0; a < 3; a++) force_sum[i][a] = 0;
      end
      index = ring_read + n;

      // Kept as a loop: 27 copies of the inlined pair arithmetic make the simulator's C++ slow to compile
      /*verilator unroll_disable*/
      for (int k = 0; k < 27; k++) begin
        for (int j = 0; j < pass_cells[p][k]; j++) begin
          if (compute) for (int i = 0; i < n; i++) pair_force(home[i], ring_words[index], k, force_sum[i]);
          index++;
        end
      end
      ring_read += total;
      for (int i = 0; i < n; i++) begin
        t = enabled[i % count];
        if (predicted_count[t] < RECORD_DEPTH) begin
          predicted[t][predicted_count[t]] = {2'(i / count), force_sum[i][2][39:0], force_sum[i][1][39:0], force_sum[i][0][39:0]};
        end
        predicted_count[t]++;
      end
      done_passes++;
    end
    for (int p = done_passes; p < passes_pending; p++) begin
      pass_home[p - done_passes] = pass_home[p];
      for (int k = 0; k < 27; k++) pass_cells[p - done_passes][k] = pass_cells[p][k];
    end
    passes_pending -= done_passes;
  endtask

  // Compares the expected force records with the bench's own, or replaces them
  task automatic predict_apply(input bit replace, input string where);
    int used [16];
    int t;
    logic [121:0] mine;
    for (int i = 0; i < 16; i++) used[i] = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (line_kind(i) == LINE_FORCE) begin
        t = int'(expect_mem[i][123:120]);
        if (used[t] >= predicted_count[t] || used[t] >= RECORD_DEPTH) begin
          fail($sformatf("%s: expected line %0d is a record of tile %0d that no pass gives", where, i, t));
        end
        mine = predicted[t][used[t]];
        used[t]++;
        if (mine[121:120] != expect_mem[i][125:124]) fail($sformatf("%s: line %0d holds slot %0d, the passes give slot %0d", where, i, expect_mem[i][125:124], mine[121:120]));
        if (replace) expect_mem[i][119:0] = mine[119:0];
        else if (mine[119:0] != expect_mem[i][119:0]) begin
          fail($sformatf("%s: the bench's pair arithmetic gives %h for line %0d, the model %h", where, mine[119:0], i, expect_mem[i][119:0]));
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (used[i] != predicted_count[i]) fail($sformatf("%s: the passes give %0d records to tile %0d, the expected lines %0d", where, predicted_count[i], i, used[i]));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input int phase);
    bit done;
    axi_write(address, data, 4'hF, phase, done);
    if (!done) fail($sformatf("AXI write to %h dropped", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input int phase,
                                 input string what);
    logic [31:0] value;
    bit done;
    axi_read(address, value, phase, done);
    if (!done) fail($sformatf("AXI read of %h dropped", address));
    if (value != expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit done;
    axi_read(address, value, next_phase(), done);
    if (!done) fail($sformatf("AXI read of %h dropped", address));
  endtask

  // AXI operation files: bits [63:60] op (1 write, 2 read and compare), [43:32] address, [31:0] data
  logic [63:0] axi_mem [AXI_DEPTH];

  task automatic require_file(input string path);
    int descriptor_file;
    descriptor_file = $fopen(path, "r");
    if (descriptor_file == 0) fail($sformatf("missing case file %s", path));
    $fclose(descriptor_file);
  endtask

  // With defer_control, CTRL writes run after every other operation, so no descriptor starts early
  task automatic run_axi_file(input string path, input bit defer_control);
    logic [63:0] operation;
    logic [11:0] address;
    logic [31:0] value;
    bit is_control;
    bit done;

    require_file(path);
    for (int i = 0; i < AXI_DEPTH; i++) axi_mem[i] = '1;
    $readmemh(path, axi_mem);
    for (int round = 0; round < (defer_control ? 2 : 1); round++) begin
      for (int i = 0; i < AXI_DEPTH && axi_mem[i][63:60] != 4'hF; i++) begin
        if (abort_traffic) return;
        operation = axi_mem[i];
        address = operation[43:32];
        is_control = address[11:2] == ADDR_CTRL[11:2];
        if (defer_control && (is_control != (round == 1))) continue;
        case (operation[63:60])
          4'd1: write_register(address, operation[31:0], next_phase());
          4'd2: begin
            done = 1'b0;
            while (!done) axi_read(address, value, next_phase(), done);
            if (value != operation[31:0] && !abort_traffic) begin
              fail($sformatf("%s line %0d: register %h reads %h, expected %h", path, i, address, value, operation[31:0]));
            end
          end
          default: fail($sformatf("%s line %0d: unknown operation %h", path, i, operation));
        endcase
      end
    end
  endtask

  // Case files
  logic [63:0] info_mem [64];
  int phases = 0;
  longint case_pairs = 0;
  longint case_cycles = 0;
  longint case_home_atoms = 0;
  longint case_passes = 0;
  realtime case_first_ns;
  realtime case_last_ns;
  bit case_active = 1'b0;
  int current_phase = 0;

  task automatic load_info(input string name);
    string path;
    path = $sformatf("tests/cases/%s/info.hex", name);
    require_file(path);
    for (int i = 0; i < 64; i++) info_mem[i] = '0;
    $readmemh(path, info_mem);
    phases = int'(info_mem[0]);
    if (phases < 1 || phases > 4) fail($sformatf("%s has %0d phases", path, phases));
  endtask

  function automatic longint info_field(input int phase, input int field);
    return longint'(info_mem[1 + 5 * phase + field]);
  endfunction

  task automatic wait_not_busy(input string where);
    logic [31:0] status;
    bit done;
    for (int i = 0; i < 2000; i++) begin
      axi_read(ADDR_STATUS, status, next_phase(), done);
      if (abort_traffic) return;
      if (done && !status[0]) return;
    end
    fail($sformatf("STATUS.BUSY stays set after the last result of %s", where));
  endtask

  // With own_config set, the bench loads a configuration of its own at the partial mask own_mask after the
  // phase's AXI file, and predicts the forces itself: OWN_ZERO is a table of zeros, OWN_RANDOM a random table
  // with a cutoff on one pair of the first pass. The check file then gives way to a PAIRS count of the phase.
  localparam int OWN_NONE = 0;
  localparam int OWN_ZERO = 1;
  localparam int OWN_RANDOM = 2;
  int own_config = OWN_NONE;
  int records_checked = 0;
  logic [31:0] own_mask = '0;

  // A restriction along x of 32 x 4 x 4 points, about 300 cycles, to run while the configuration is written
  task automatic masked_grid_pass();
    send_fill_beat(fill_header(1, 1536, 256));
    for (int i = 0; i < 128; i++) send_fill_beat({random_word(), random_word(), random_word(), random_word()});
    send_fill_beat(fill_header(2, 0, 4));
    send_fill_beat(grid_descriptor(0, 0, 1536, 1792, '{32, 4, 4}));
    send_fill_beat('0);
  endtask

  task automatic load_own_config();
    logic [31:0] tile_enable;
    logic [4:0] index;
    int shift;
    int candidates;
    int pick;
    longint r2;
    longint cutoff;
    int first_segment;
    logic [63:0] home;

    tile_enable = shadow_tile_en;
    index = shadow_index;
    shift = int'(shadow_shift);
    cutoff = longint'(shadow_cutoff);
    if (own_config == OWN_RANDOM && passes_pending > 0) begin
      shift = random_range(11, 13);
      home = ring_words[ring_read];
      candidates = 0;
      for (int pass_step = 0; pass_step < 2; pass_step++) begin
        int index_in_ring;
        int seen;
        index_in_ring = ring_read + pass_home[0];
        seen = 0;
        /*verilator unroll_disable*/
        for (int k = 0; k < 27; k++) begin
          for (int j = 0; j < pass_cells[0][k]; j++) begin
            r2 = distance(home, ring_words[index_in_ring], k) >> 4;
            if (r2 >= (64'sd1 <<< (14 + shift)) && r2 < (64'sd1 <<< (16 + shift))) begin
              if (pass_step == 1 && seen == pick) cutoff = r2 + longint'(random_range(0, 1));
              seen++;
            end
            index_in_ring++;
          end
        end
        candidates = seen;
        if (candidates == 0) begin
          cutoff = (64'sd1 <<< (15 + shift)) + longint'(random_word() % 4096);
          break;
        end
        pick = random_range(0, candidates - 1);
      end
    end

    // The tiles take the partial mask when the grid pass starts. Everything written while it runs waits for
    // its end and then goes out as soon as the tiles are idle. The first entry is the segment of the cutoff,
    // which the pairs just inside it use in every tile.
    first_segment = int'((cutoff << 4) >> (shift + 16)) % 16;
    write_register(ADDR_TILE_EN, own_mask, next_phase());
    masked_grid_pass();
    repeat (40) step();
    write_register(ADDR_SEG_SHIFT, shift, next_phase());
    write_register(ADDR_CUTOFF, cutoff[31:0], next_phase());
    write_register(ADDR_TABLE_INDEX, 2 * first_segment, next_phase());
    for (int i = 0; i < 32; i++) write_register(ADDR_TABLE_DATA, own_config == OWN_RANDOM ? random_word() : 0, next_phase());
    write_register(ADDR_TABLE_INDEX, 32'(index), next_phase());
    write_register(ADDR_TILE_EN, tile_enable, next_phase());
    wait_not_busy("the bench's grid pass under a partial mask");
    write_register(ADDR_STATUS, 32'h2, next_phase());
  endtask

  // Finds the phase's passes, loads the bench's own configuration if asked, and checks or replaces the
  // expected force records whenever the whole table is known
  task automatic predict_phase(input int beats, input string where);
    bit compute;
    predict_parse(beats);
    if (own_config != OWN_NONE) load_own_config();
    compute = &table_known;
    predict_passes(compute);
    if (compute) predict_apply(own_config != OWN_NONE, where);
    if (compute && own_config == OWN_NONE) for (int t = 0; t < 16; t++) records_checked += predicted_count[t];
  endtask

  task automatic run_phase(input string name, input int phase, input bit fill_with_axi);
    string base;
    int beats;
    int lines;

    base = $sformatf("tests/cases/%s/", name);
    beats = int'(info_field(phase, 0));
    lines = int'(info_field(phase, 1));
    if (beats > FILL_DEPTH) fail($sformatf("%s phase %0d has %0d fill beats", name, phase, beats));
    if (lines >= EXPECT_DEPTH) fail($sformatf("%s phase %0d has %0d expected lines", name, phase, lines));
    require_file({base, $sformatf("fill_%0d.hex", phase)});
    require_file({base, $sformatf("expect_%0d.hex", phase)});
    $readmemh({base, $sformatf("fill_%0d.hex", phase)}, fill_mem);
    for (int i = 0; i <= lines; i++) expect_mem[i] = {LINE_END, 128'h0};
    $readmemh({base, $sformatf("expect_%0d.hex", phase)}, expect_mem);

    phase_first_fill = -1;
    phase_last_result = -1;
    fill_accepted = 0;
    last_progress = cycle;
    arm_expect(lines);

    if (fill_with_axi) begin
      fill_busy = 1'b1;
      fork
        drive_fill(beats);
      join_none
      run_axi_file({base, $sformatf("axi_%0d.hex", phase)}, 1'b1);
      predict_phase(beats, $sformatf("%s phase %0d", name, phase));
    end else begin
      run_axi_file({base, $sformatf("axi_%0d.hex", phase)}, 1'b0);
      predict_phase(beats, $sformatf("%s phase %0d", name, phase));
      last_progress = cycle;
      fill_busy = 1'b1;
      fork
        drive_fill(beats);
      join_none
    end

    while (!(phase_done && !fill_busy) && !abort_traffic) begin
      step();
      if (cycle - last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("%s phase %0d stalls: %0d of %0d fill beats taken, %0d results seen, %0d left in segment ending at line %0d",
                       name, phase, fill_accepted, beats, results_seen, segment_left, segment_end));
      end
    end
    if (abort_traffic) return;

    wait_not_busy($sformatf("%s phase %0d", name, phase));
    if (abort_traffic) return;
    if (own_config != OWN_NONE) begin
      expect_register(ADDR_PAIRS_LO, info_field(phase, 2), next_phase(), "PAIRS_LO of a phase on the bench's configuration");
      expect_register(ADDR_PAIRS_HI, 0, next_phase(), "PAIRS_HI of a phase on the bench's configuration");
    end else begin
      run_axi_file({base, $sformatf("check_%0d.hex", phase)}, 1'b0);
    end
    if (abort_traffic) return;
    expect_armed = 1'b0;

    if (info_field(phase, 2) > 0 && phase_first_fill >= 0 && phase_last_result > phase_first_fill) begin
      if (case_pairs == 0) case_first_ns = phase_first_fill_ns;
      case_last_ns = phase_last_result_ns;
      case_pairs += info_field(phase, 2);
      case_cycles += phase_last_result - phase_first_fill;
    end
    case_home_atoms += info_field(phase, 3);
    case_passes += info_field(phase, 4);
  endtask

  task automatic run_case(input string name, input bit fill_with_axi);
    case_active = 1'b1;
    load_info(name);
    case_pairs = 0;
    case_cycles = 0;
    case_home_atoms = 0;
    case_passes = 0;
    results_seen = 0;
    fill_accepted = 0;
    abort_traffic = 1'b0;
    clear_stream_state();
    clear_ring_copy();
    records_checked = 0;
    $display("case %s: %0d phases", name, phases);
    for (int p = 0; p < phases && !abort_traffic; p++) begin
      current_phase = p;
      run_phase(name, p, fill_with_axi && p == 0);
    end
    if (!abort_traffic) begin
      $display("case %s: bit-exact, %0d result beats, %0d force records also equal to the bench's pair arithmetic",
               name, results_seen, records_checked);
    end
    case_active = 1'b0;
  endtask

  function automatic real case_rate();
    if (case_cycles == 0) return 0.0;
    return real'(case_pairs) / real'(case_cycles);
  endfunction

  function automatic real mean_home_group();
    if (case_passes == 0) return 0.0;
    return real'(case_home_atoms) / real'(case_passes);
  endfunction

  task automatic report_rate(input string name);
    $display("%s: %0d candidate pairs in %0d cycles, %0.3f pairs a cycle, mean home group %0.2f",
             name, case_pairs, case_cycles, case_rate(), mean_home_group());
  endtask

  // Resets
  // The pin register still holds rst_n high at the first edge that samples it low, so the transfers of that
  // edge are judged like any other, and the case stops after it. The task returns in the second cycle after
  // the release, the first in which a fill beat can be taken.
  task automatic core_reset(input int phase, input bit with_axi_reset);
    wait_phase(phase);
    rst_n <= 1'b0;
    if (with_axi_reset) s_axi_aresetn <= 1'b0;
    step();
    abort_traffic = 1'b1;
    expect_armed = 1'b0;
    shadow_reset();
    for (int i = 1; i < CORE_RESET_CYCLES; i++) begin
      step();
      if (with_axi_reset && i == 2 * AXI_RESET_CYCLES - 1) s_axi_aresetn <= 1'b1;
    end
    fill_valid <= 1'b0;
    clear_stream_state();
    rst_n <= 1'b1;
    step();
    release_cycle = cycle;
    step();
    if (with_axi_reset) $display("rst_n and s_axi_aresetn asserted from a phase %0d edge", phase);
    else $display("rst_n asserted for %0d cycles from a phase %0d edge", CORE_RESET_CYCLES, phase);
    while (case_active) step();
    abort_traffic = 1'b0;
  endtask

  task automatic axi_reset(input int phase);
    wait_phase(phase);
    s_axi_aresetn <= 1'b0;
    repeat (2 * AXI_RESET_CYCLES) step();
    s_axi_aresetn <= 1'b1;
  endtask

  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;
  bit traffic_writes = 1'b1;

  // Reads of STATUS and writes to an unlisted address, until traffic_stop
  task automatic axi_traffic();
    logic [31:0] value;
    bit done;
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      axi_read(ADDR_STATUS, value, next_phase(), done);
      if (traffic_writes) axi_write(ADDR_UNLISTED, random_word(), 4'hF, next_phase(), done);
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running) step();
    traffic_stop = 1'b0;
  endtask

  // s_axi_aresetn alone in the middle of AXI traffic; the slave comes back with every register as it was
  task automatic axi_reset_in_traffic(input int phase);
    logic [31:0] saved [4];
    logic [11:0] kept [4];
    kept[0] = ADDR_CTRL;
    kept[1] = ADDR_TILE_EN;
    kept[2] = ADDR_CUTOFF;
    kept[3] = ADDR_SEG_SHIFT;
    for (int i = 0; i < 4; i++) read_register(kept[i], saved[i]);
    fork
      axi_traffic();
    join_none
    repeat (random_range(5, 40)) step();
    axi_reset(phase);
    stop_traffic();
    expect_register(ADDR_ID, ID_VALUE, 0, "first read after s_axi_aresetn");
    for (int i = 0; i < 4; i++) expect_register(kept[i], saved[i], next_phase(), "after s_axi_aresetn");
    $display("s_axi_aresetn asserted for %0d axi_clk cycles from a phase %0d edge", AXI_RESET_CYCLES, phase);
  endtask

  int tile_count = 0;

  task automatic power_on_reset();
    logic [31:0] tile_mask;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (4) step();
    checks_on = 1'b1;
    repeat (12) step();
    rst_n <= 1'b1;
    s_axi_aresetn <= 1'b1;
    repeat (2) step();
    expect_register(ADDR_ID, ID_VALUE, 0, "ID");
    read_register(ADDR_TILE_EN, tile_mask);
    while (tile_count < 32 && tile_mask[tile_count]) tile_count++;
    if (tile_count < 12 || tile_count > 16 || tile_mask != (32'h1 << tile_count) - 1) begin
      fail($sformatf("TILE_EN resets to %h, not a mask of all 12 to 16 tiles", tile_mask));
    end
    $display("%0d tiles", tile_count);
    shadow_reset();
  endtask

  // Runs
  task automatic run_workload();
    run_case("workload", 1'b0);
    report_rate("workload");
    $display("FIGURE pairs_per_cycle %0.3f", case_rate());
    $display("FIGURE mean_home_group %0.2f", mean_home_group());
    $display("FIGURE cycles %0d", case_cycles);
    $display("FIGURE workload_start_ns %0.3f", case_first_ns);
    $display("FIGURE workload_end_ns %0.3f", case_last_ns);
    if (case_rate() < 10.0) fail($sformatf("workload runs at %0.3f pairs a cycle, below 10", case_rate()));
  endtask

  bit backpressure_on = 1'b0;

  task automatic run_backpressure();
    fill_gaps = 1'b1;
    backpressure_on = 1'b1;
    fork
      while (backpressure_on) begin
        int length;
        int mode;
        length = random_range(50, 1500);
        mode = random_range(0, 4);
        for (int i = 0; i < length && backpressure_on; i++) begin
          step();
          case (mode)
            0, 1: res_ready <= 1'b0;
            2, 3: res_ready <= random_range(0, 1) == 1;
            default: res_ready <= 1'b1;
          endcase
        end
      end
    join_none
    run_case("backpressure", 1'b0);
    backpressure_on = 1'b0;
    repeat (2) step();
    res_ready <= 1'b1;
    fill_gaps = 1'b0;
    if (!ready_low_seen || !valid_while_not_ready) fail("back-pressure never held a waiting result beat");
  endtask

  // The flag is kept in the module, not in the task. A task variable that a forked process outlives keeps
  // the simulator from flattening the bench, and its largest file then takes over half an hour to compile.
  bit empty_hold_seen = 1'b0;

  // Phase 1 of the empty case runs tile 3 alone, which answered EMPTY in phase 0. The result stream is held
  // from the start of the phase until after its last pass end, so the tile's drains wait for credits and
  // every pass end waits for the tile's last word of the pass before.
  task automatic run_empty();
    fork
      begin
        wait (case_active && current_phase == 1);
        res_ready <= 1'b0;
        repeat (EMPTY_HOLD_CYCLES) begin
          step();
          if (res_valid) empty_hold_seen = 1'b1;
        end
        res_ready <= 1'b1;
      end
    join_none
    run_case("empty", 1'b0);
    if (!empty_hold_seen) fail("no result beat waited while tile 3 ran alone");
  endtask

  task automatic send_fill_beat(input logic [127:0] beat);
    bit taken;
    step();
    fill_data <= beat;
    fill_valid <= 1'b1;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk);
      taken = fill_ready;
      step();
    end
    fill_valid <= 1'b0;
  endtask

  // Every byte strobe alone, and none, on one register; first and second values are drawn within their masks
  task automatic strobe_checks(input logic [11:0] address, input logic [31:0] first_mask, input logic [31:0] second_mask);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] merged;
    logic [3:0] strobe;
    bit done;
    for (int b = 0; b <= 4; b++) begin
      strobe = (b == 4) ? 4'b0000 : 4'b0001 << b;
      first = random_word() & first_mask;
      second = ~first & second_mask;
      for (int k = 0; k < 4; k++) merged[8*k +: 8] = strobe[k] ? second[8*k +: 8] : first[8*k +: 8];
      write_register(address, first, b % 2);
      axi_write(address, second, strobe, (b + 1) % 2, done);
      if (!done) fail("AXI write with strobes dropped");
      expect_register(address, merged, b % 2, $sformatf("write with strobes %b", strobe));
    end
  endtask

  task automatic table_index_steps(input int start, input int writes, input int phase);
    write_register(ADDR_TABLE_INDEX, start, phase);
    for (int i = 0; i < writes; i++) write_register(ADDR_TABLE_DATA, random_word(), (phase + i) % 2);
    expect_register(ADDR_TABLE_INDEX, (start + writes) % 32, phase, "TABLE_INDEX after TABLE_DATA writes");
  endtask

  task automatic register_checks();
    logic [31:0] value;

    write_register(ADDR_STATUS, 32'h6, 0);
    expect_register(ADDR_STATUS, 32'h0, 1, "STATUS after clearing DONE and ERROR");
    write_register(ADDR_CTRL, 32'h1, 0);

    // A descriptor of kind 0 is skipped with ERROR, and BUSY rises and falls around it
    send_fill_beat(128'h2 | (128'h4 << 16));
    send_fill_beat(128'h0);
    send_fill_beat(128'h0);
    wait_not_busy("a descriptor of kind 0");
    expect_register(ADDR_STATUS, 32'h6, 0, "STATUS after a descriptor of kind 0");
    write_register(ADDR_STATUS, 32'h2, 1);
    expect_register(ADDR_STATUS, 32'h4, 0, "STATUS after clearing DONE");
    write_register(ADDR_STATUS, 32'h4, 0);
    expect_register(ADDR_STATUS, 32'h0, 1, "STATUS after clearing ERROR");

    // A reserved fill target raises ERROR alone
    send_fill_beat(128'h3 | (128'h1 << 16));
    expect_register(ADDR_STATUS, 32'h4, 1, "STATUS after a header of target 3");
    write_register(ADDR_STATUS, 32'h4, 1);
    expect_register(ADDR_STATUS, 32'h0, 0, "STATUS after clearing ERROR");

    read_register(ADDR_BUSY_CYCLES, value);
    if (value == 0) fail("BUSY_CYCLES is 0 after a descriptor ran");
    write_register(ADDR_COUNT_CLEAR, 32'h1, 1);
    expect_register(ADDR_PAIRS_LO, 0, 0, "PAIRS_LO after COUNT_CLEAR");
    expect_register(ADDR_PAIRS_HI, 0, 1, "PAIRS_HI after COUNT_CLEAR");
    expect_register(ADDR_BUSY_CYCLES, 0, 0, "BUSY_CYCLES after COUNT_CLEAR");

    table_index_steps(5, 3, 0);
    table_index_steps(9, 3, 1);
    table_index_steps(20, 29, 0);

    strobe_checks(ADDR_CUTOFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    strobe_checks(ADDR_TILE_EN, (32'h1 << tile_count) - 1, (32'h1 << tile_count) - 1);
    strobe_checks(ADDR_SEG_SHIFT, 32'h10, 32'h0F);
    strobe_checks(ADDR_TABLE_INDEX, 32'h1F, 32'h1F);
    strobe_checks(ADDR_CTRL, 32'h1, 32'h1);
    write_register(ADDR_UNLISTED, 32'hFFFF_FFFF, 1);
    expect_register(ADDR_UNLISTED, 0, 1, "unlisted address");
    expect_register(ADDR_ID, ID_VALUE, 1, "ID");
  endtask

  // rst_n alone in the middle of AXI reads; a write is either held by the slave across the release or
  // presented right after it, so that the slave meets it at the first axi_clk edge at which the pin register
  // is high, in either phase
  task automatic core_reset_in_axi_traffic(input int phase, input bit held_write);
    logic [31:0] cutoff;
    logic [31:0] shift;

    cutoff = random_word();
    shift = random_range(1, 16);
    traffic_writes = 1'b0;
    fork
      axi_traffic();
    join_none
    repeat (random_range(5, 30)) step();
    wait_phase(phase);
    rst_n <= 1'b0;
    shadow_reset();
    repeat (2) step();
    if (held_write) begin
      fork
        write_register(ADDR_CUTOFF, cutoff, next_phase());
      join_none
    end
    repeat (CORE_RESET_CYCLES - 2) step();
    rst_n <= 1'b1;
    step();

    if (held_write) write_register(ADDR_SEG_SHIFT, shift, next_phase());
    else write_register(ADDR_SEG_SHIFT, shift, PHASE_NOW);
    stop_traffic();
    traffic_writes = 1'b1;

    expect_register(ADDR_CUTOFF, held_write ? cutoff : 32'h0, 0, "CUTOFF after rst_n");
    expect_register(ADDR_SEG_SHIFT, shift, 1, "SEG_SHIFT written after rst_n");
    expect_register(ADDR_CTRL, 0, 0, "CTRL after rst_n");
    expect_register(ADDR_TILE_EN, (32'h1 << tile_count) - 1, 1, "TILE_EN after rst_n");
    expect_register(ADDR_TABLE_INDEX, 0, 0, "TABLE_INDEX after rst_n");
    expect_register(ADDR_STATUS, 0, 1, "STATUS after rst_n");
    expect_register(ADDR_PAIRS_LO, 0, 0, "PAIRS_LO after rst_n");
    $display("rst_n asserted for %0d cycles in AXI traffic from a phase %0d edge", CORE_RESET_CYCLES, phase);
  endtask

  task automatic run_axi();
    int beats;
    int longest;
    axi_random_ready = 1'b1;
    run_case("axi", 1'b0);
    register_checks();
    core_reset_in_axi_traffic(0, 1'b1);
    core_reset_in_axi_traffic(1, 1'b0);

    // The case again, with s_axi_aresetn pulsed while its longest phase fills
    load_info("axi");
    longest = 0;
    for (int p = 1; p < phases; p++) if (info_field(p, 0) > info_field(longest, 0)) longest = p;
    beats = int'(info_field(longest, 0));
    fork
      run_case("axi", 1'b0);
    join_none
    wait (case_active);
    while (case_active && !(current_phase == longest && fill_busy && fill_accepted > beats / 8)) step();
    if (!case_active) fail("the axi case ended before its s_axi_aresetn pulse");
    axi_reset_in_traffic(1);
    while (case_active) step();
    axi_random_ready = 1'b0;
  endtask

  // Starts a case in the background and resets once results and fill are both moving
  task automatic reset_in_case(input string name, input int phase, input bit with_axi_reset, input bit during_results,
                               input bit hold_result);
    int beats;
    int waited;
    load_info(name);
    beats = int'(info_field(0, 0));
    fork
      run_case(name, 1'b0);
    join_none
    wait (case_active);
    if (during_results) while (case_active && results_seen == 0) step();
    else while (case_active && fill_accepted < beats / 2) step();
    if (!case_active) fail($sformatf("case %s ended before the reset point", name));
    repeat (random_range(0, 40)) step();

    // A result beat left waiting at the first edge that samples rst_n low, which the stream must still hold
    if (hold_result) begin
      res_ready <= 1'b0;
      waited = 0;
      while (!res_valid) begin
        step();
        waited++;
        if (waited > STALL_LIMIT) fail($sformatf("no result beat of case %s waited for the reset", name));
      end
    end

    $display("reset in case %s after %0d of %0d fill beats and %0d results", name, fill_accepted, beats, results_seen);
    core_reset(phase, with_axi_reset);
    res_ready <= 1'b1;
    if (cycle != release_cycle + 1) begin
      fail($sformatf("case %s ended %0d cycles late after rst_n, so the small case misses the first fill cycle",
                     name, cycle - release_cycle - 1));
    end
    first_fill_report = 1'b1;
    run_case("small", 1'b1);
  endtask

  task automatic run_resets();
    string names [4];
    int phases_at [4];
    bit axi_resets [4];
    bit during_results [4];
    bit hold_results [4];

    // s_axi_aresetn alone while the core runs a case, once in its fill and once in its results
    fork
      run_case("backpressure", 1'b0);
    join_none
    wait (case_active);
    while (case_active && fill_accepted < 8) step();
    if (!case_active) fail("the backpressure case ended before its first s_axi_aresetn pulse");
    axi_reset_in_traffic(0);
    while (case_active && results_seen == 0) step();
    if (!case_active) fail("the backpressure case ended before its second s_axi_aresetn pulse");
    axi_reset_in_traffic(1);
    while (case_active) step();

    // rst_n in four cases, from a table, so that the simulator's C++ holds one copy of the case run
    names = '{"workload", "backpressure", "small", "small"};
    phases_at = '{0, 1, 1, 0};
    axi_resets = '{1'b0, 1'b1, 1'b0, 1'b1};
    during_results = '{1'b1, 1'b1, 1'b0, 1'b0};
    hold_results = '{1'b0, 1'b1, 1'b0, 1'b0};
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) reset_in_case(names[i], phases_at[i], axi_resets[i], during_results[i], hold_results[i]);
  endtask

  task automatic run_idle();
    longint window;
    load_info("workload");
    // A quarter of the workload's length at 10 pairs a cycle: idle power is a steady average, and every run
    // shares one time budget
    window = 0;
    for (int p = 0; p < phases; p++) window += info_field(p, 2);
    window = (window + 39) / 40;
    run_axi_file("tests/cases/workload/axi_0.hex", 1'b0);
    write_register(ADDR_CTRL, 32'h1, 0);
    step();
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    repeat (window) step();
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    $display("idle window of %0d cycles", window);
    expect_register(ADDR_STATUS, 0, 0, "STATUS after the idle window");
    expect_register(ADDR_PAIRS_LO, 0, 1, "PAIRS_LO after the idle window");
  endtask

  // A configuration loaded at a partial TILE_EN must reach every tile; a zero table also shows any table bit
  // stuck at 1 as a force, and a random one with its cutoff on a pair shows the cutoff and shift bits
  task automatic run_own_config(input string name, input int config_kind, input logic [31:0] mask);
    string kind_name;
    load_info(name);
    write_register(ADDR_COUNT_CLEAR, 1, next_phase());
    own_config = config_kind;
    own_mask = mask;
    current_phase = phases - 1;
    results_seen = 0;
    clear_stream_state();
    clear_ring_copy();
    run_phase(name, phases - 1, 1'b0);
    own_config = OWN_NONE;
    kind_name = (config_kind == OWN_ZERO) ? "zero" : "random";
    $display("case %s: phase %0d bit-exact on the bench's %s configuration loaded with TILE_EN %h, CUTOFF %h, SEG_SHIFT %0d",
             name, phases - 1, kind_name, mask, shadow_cutoff, shadow_shift);
  endtask

  // Grid passes of the bench's own, predicted on a copy of the grid banks
  logic [31:0] grid_copy [4096];
  int built_beats = 0;
  int built_lines = 0;

  task automatic push_beat(input logic [127:0] beat);
    if (built_beats >= FILL_DEPTH) fail("the bench's own fill stream is too long");
    fill_mem[built_beats] = beat;
    built_beats++;
  endtask

  task automatic push_line(input logic [7:0] kind, input logic [127:0] beat);
    if (built_lines >= EXPECT_DEPTH - 1) fail("the bench's own expected results are too long");
    expect_mem[built_lines] = {kind, beat};
    built_lines++;
  endtask

  function automatic logic [127:0] fill_header(input int target, input int address, input int length);
    logic [127:0] header;
    header = '0;
    header[1:0] = 2'(target);
    header[12:2] = 11'(address);
    header[27:16] = 12'(length);
    return header;
  endfunction

  // Words 0 and 1 of a grid pass descriptor, as one fill beat
  function automatic logic [127:0] grid_descriptor(input int op, input int axis, input int source,
                                                   input int destination, input int size [3]);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = 4'd2;
    beat[4] = 1'(op);
    beat[6:5] = 2'(axis);
    beat[18:8] = 11'(source);
    beat[30:20] = 11'(destination);
    beat[71:64] = 8'(size[0]);
    beat[79:72] = 8'(size[1]);
    beat[87:80] = 8'(size[2]);
    return beat;
  endfunction

  function automatic logic [127:0] readout_descriptor(input int first, input int count);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = 4'd3;
    beat[18:8] = 11'(first);
    beat[31:20] = 12'(count);
    return beat;
  endfunction

  function automatic int point_index(input int base, input int nx, input int ny, input int x, input int y, input int z);
    return 2 * ((base + (z * ny + y) * (nx / 2) + x / 2) % 2048) + x % 2;
  endfunction

  function automatic logic [31:0] saturate32(input longint sum);
    longint value;
    value = sum >>> 4;
    if (value > 64'sd2147483647) return 32'h7FFF_FFFF;
    if (value < -64'sd2147483648) return 32'h8000_0000;
    return value[31:0];
  endfunction

  // One pass along one axis: restriction halves the axis, prolongation doubles it
  task automatic grid_pass_copy(input int op, input int axis, input int source, input int destination,
                                input int size [3]);
    int out_size [3];
    int n;
    int m;
    int at [3];
    longint line_in [256];
    logic [31:0] line_out [512];
    logic [31:0] result [4096];
    bit written [4096];

    for (int a = 0; a < 3; a++) out_size[a] = size[a];
    out_size[axis] = (op == 0) ? size[axis] / 2 : size[axis] * 2;
    for (int i = 0; i < 4096; i++) written[i] = 1'b0;
    n = size[axis];
    m = out_size[axis];
    for (int u = 0; u < size[(axis + 1) % 3]; u++) begin
      for (int v = 0; v < size[(axis + 2) % 3]; v++) begin
        at[(axis + 1) % 3] = u;
        at[(axis + 2) % 3] = v;
        for (int i = 0; i < n; i++) begin
          at[axis] = i;
          line_in[i] = longint'(signed'(grid_copy[point_index(source, size[0], size[1], at[0], at[1], at[2])]));
        end
        for (int i = 0; i < m; i++) begin
          if (op == 0) begin
            line_out[i] = saturate32(16 * grid_point(line_in, n, 2*i) + 9 * (grid_point(line_in, n, 2*i - 1) + grid_point(line_in, n, 2*i + 1))
                                     - (grid_point(line_in, n, 2*i - 3) + grid_point(line_in, n, 2*i + 3)));
          end else if (i % 2 == 0) begin
            line_out[i] = grid_point(line_in, n, i / 2);
          end else begin
            line_out[i] = saturate32(9 * (grid_point(line_in, n, i / 2) + grid_point(line_in, n, i / 2 + 1))
                                     - (grid_point(line_in, n, i / 2 - 1) + grid_point(line_in, n, i / 2 + 2)));
          end
          at[axis] = i;
          result[point_index(destination, out_size[0], out_size[1], at[0], at[1], at[2])] = line_out[i];
          written[point_index(destination, out_size[0], out_size[1], at[0], at[1], at[2])] = 1'b1;
        end
      end
    end
    for (int i = 0; i < 4096; i++) if (written[i]) grid_copy[i] = result[i];
  endtask

  function automatic longint grid_point(input longint line_in [256], input int n, input int i);
    if (i < 0 || i >= n) return 0;
    return line_in[i];
  endfunction

  task automatic push_readout(input int first, input int count);
    logic [127:0] beat;
    for (int w = 0; w < count; w += 2) begin
      beat = '0;
      beat[63:0] = {grid_copy[2 * ((first + w) % 2048) + 1], grid_copy[2 * ((first + w) % 2048)]};
      if (w + 1 < count) beat[127:64] = {grid_copy[2 * ((first + w + 1) % 2048) + 1], grid_copy[2 * ((first + w + 1) % 2048)]};
      push_line(LINE_READOUT, beat);
    end
    push_line(LINE_BARRIER, '0);
  endtask

  // Random sizes that the interface allows, small enough for a region to fit half of the banks
  task automatic random_region(input int op, input int axis, output int size [3]);
    size[0] = 2 * random_range(1, 8);
    size[1] = random_range(1, 6);
    size[2] = random_range(1, 6);
    if (op == 0) begin
      if (axis == 0) size[0] = 4 * random_range(1, 8);
      else size[axis] = 2 * random_range(1, 6);
    end
  endtask

  bit masks_changing = 1'b0;

  task automatic run_grid_sequence(input int passes);
    int size [3];
    int out_size [3];
    int op;
    int axis;
    int source;
    int destination;
    int words;
    int out_words;
    int lanes;
    bit chain;
    int tail;
    int first;
    int count;
    logic [127:0] descriptors [128];
    int descriptor_beats;
    logic [31:0] mask;

    // A random set of tiles, at least one
    mask = random_word() & ((32'h1 << tile_count) - 1);
    if (mask == 0) mask = 32'h1;
    write_register(ADDR_TILE_EN, mask, next_phase());
    write_register(ADDR_CTRL, 1, next_phase());

    built_beats = 0;
    built_lines = 0;
    for (int i = 0; i < 4096; i++) begin
      grid_copy[i] = random_word();
      if (random_range(0, 3) != 0) grid_copy[i] = 32'(signed'(grid_copy[i]) >>> random_range(8, 24));
    end
    push_beat(fill_header(1, 0, 2048));
    for (int w = 0; w < 2048; w += 2) push_beat({grid_copy[2*w + 3], grid_copy[2*w + 2], grid_copy[2*w + 1], grid_copy[2*w]});

    descriptor_beats = 0;
    chain = 1'b0;
    source = 0;
    for (int p = 0; p < passes; p++) begin
      if (chain && random_range(0, 1) == 1) begin
        size = out_size;
        source = destination;
        op = random_range(0, 1);
        axis = random_range(0, 2);
        if (op == 0 && (axis == 0 ? size[0] % 4 != 0 : size[axis] % 2 != 0)) op = 1;
        if (op == 1 && (axis == 0 ? size[0] > 32 : size[axis] > 12)) op = 0;
        if (op == 0 && (axis == 0 ? size[0] % 4 != 0 : size[axis] % 2 != 0)) begin
          chain = 1'b0;
          p--;
          continue;
        end
      end else begin
        op = random_range(0, 1);
        axis = random_range(0, 2);
        random_region(op, axis, size);
        words = size[0] / 2 * size[1] * size[2];
        source = (p % 2 == 0) ? random_range(0, 1024 - words) : 1024 + random_range(0, 1024 - words);
      end
      words = size[0] / 2 * size[1] * size[2];
      out_size = size;
      out_size[axis] = (op == 0) ? size[axis] / 2 : size[axis] * 2;
      out_words = out_size[0] / 2 * out_size[1] * out_size[2];
      if (out_words > 1024 || out_size[0] > 254 || out_size[1] > 255 || out_size[2] > 255) begin
        chain = 1'b0;
        p--;
        continue;
      end
      if (source < 1024) destination = 1024 + random_range(0, 1024 - out_words);
      else destination = random_range(0, 1024 - out_words);

      grid_pass_copy(op, axis, source, destination, size);
      descriptors[descriptor_beats] = grid_descriptor(op, axis, source, destination, size);
      descriptors[descriptor_beats + 1] = '0;
      descriptor_beats += 2;
      $display("grid pass %0d: op %0d axis %0d, %0d x %0d x %0d from word %0d to word %0d", p, op, axis,
               size[0], size[1], size[2], source, destination);

      // A readout of the destination after every pass but a chained one, its last words first: they are the
      // last to be written back
      chain = 1'b1;
      if (random_range(0, 2) != 0 || p == passes - 1) begin
        tail = (out_words < 2) ? out_words : 2;
        for (int r = 0; r < 2; r++) begin
          first = (r == 0) ? (destination + out_words - tail) % 2048 : destination;
          count = (r == 0) ? tail : out_words;
          descriptors[descriptor_beats] = readout_descriptor(first, count);
          descriptors[descriptor_beats + 1] = '0;
          descriptor_beats += 2;
          push_readout(first, count);
        end
      end
    end

    // A readout with an odd count that wraps past the last word
    descriptors[descriptor_beats] = readout_descriptor(2041, 15);
    descriptors[descriptor_beats + 1] = '0;
    descriptor_beats += 2;
    push_readout(2041, 15);

    push_beat(fill_header(2, 0, 2 * descriptor_beats));
    for (int i = 0; i < descriptor_beats; i++) push_beat(descriptors[i]);
    push_line(LINE_END, '0);

    // Grid results do not depend on which tiles work the lines, so TILE_EN changes at random while the
    // descriptors run, and each change waits for the grid pass before it
    masks_changing = 1'b1;
    fork
      begin
        logic [31:0] next_mask;
        while (fill_accepted < built_beats - descriptor_beats && !phase_done) step();
        for (int i = 0; i < 4 && !phase_done; i++) begin
          repeat (random_range(50, 400)) step();
          next_mask = random_word() & ((32'h1 << tile_count) - 1);
          if (next_mask == 0) next_mask = 32'h1 << random_range(0, tile_count - 1);
          write_register(ADDR_TILE_EN, next_mask, next_phase());
        end
        masks_changing = 1'b0;
      end
    join_none
    run_built_phase("the bench's grid passes", built_beats, built_lines - 1);
    while (masks_changing) step();
    write_register(ADDR_TILE_EN, (32'h1 << tile_count) - 1, next_phase());
    $display("bench grid passes: bit-exact over tiles %h and then four random masks, %0d result beats", mask,
             results_seen);
  endtask

  // A grid pass on each tile alone, each followed at once by a readout of the last two words it writes.
  // With one tile enabled, only that tile's rs_last holds the readout back. A restriction along z of four
  // short lines leaves the collector empty for a cycle or two before the tile's last word arrives.
  task automatic run_single_tile_passes();
    int size [3];
    int source;
    int destination;

    size = '{4, 2, 4};
    for (int t = 0; t < tile_count; t++) begin
      write_register(ADDR_TILE_EN, 32'h1 << t, next_phase());
      source = 64 * t;
      destination = 1024 + 64 * t;
      built_beats = 0;
      built_lines = 0;
      grid_pass_copy(0, 2, source, destination, size);
      push_beat(fill_header(2, 0, 12));
      push_beat(grid_descriptor(0, 2, source, destination, size));
      push_beat('0);
      push_beat(readout_descriptor(destination + 6, 2));
      push_beat('0);
      push_beat(readout_descriptor(destination, 8));
      push_beat('0);
      push_readout(destination + 6, 2);
      push_readout(destination, 8);
      push_line(LINE_END, '0);
      run_built_phase($sformatf("the grid pass on tile %0d alone", t), built_beats, built_lines - 1);
    end
    write_register(ADDR_TILE_EN, (32'h1 << tile_count) - 1, next_phase());
    $display("grid passes on each tile alone: bit-exact");
  endtask

  // A phase whose fill and expected results the bench has built in fill_mem and expect_mem
  task automatic run_built_phase(input string where, input int beats, input int lines);
    phase_first_fill = -1;
    phase_last_result = -1;
    fill_accepted = 0;
    results_seen = 0;
    clear_stream_state();
    last_progress = cycle;
    arm_expect(lines);
    fill_busy = 1'b1;
    fork
      drive_fill(beats);
    join_none
    while (!(phase_done && !fill_busy)) begin
      step();
      if (cycle - last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("%s stall: %0d of %0d fill beats taken, %0d results seen", where, fill_accepted, beats, results_seen));
      end
    end
    wait_not_busy(where);
    expect_register(ADDR_STATUS, 32'h2, next_phase(), $sformatf("STATUS after %s", where));
    expect_armed = 1'b0;
  endtask

  task automatic run_quarterload();
    run_case("quarterload", 1'b0);
    report_rate("quarterload");
    $display("FIGURE pairs_per_cycle %0.3f", case_rate());
    $display("FIGURE quarterload_start_ns %0.3f", case_first_ns);
    $display("FIGURE quarterload_end_ns %0.3f", case_last_ns);
  endtask

  // Steady grid rate. Two passes of one kind along one axis differ only in their number of lines, and the
  // difference of their times leaves out the setup, the drain and the readout. Each time runs from the
  // descriptor's header to the first beat of a readout of the pass's last two words, which starts only once
  // every word is written back.
  task automatic timed_grid_pass(input int op, input int axis, input int size [3], output longint cycles);
    int out_size [3];
    int out_words;
    string where;

    for (int a = 0; a < 3; a++) out_size[a] = size[a];
    out_size[axis] = (op == 0) ? size[axis] / 2 : size[axis] * 2;
    out_words = out_size[0] / 2 * out_size[1] * out_size[2];
    where = $sformatf("the rate pass op %0d axis %0d of %0d x %0d x %0d", op, axis, size[0], size[1], size[2]);
    grid_pass_copy(op, axis, 0, 1024, size);

    built_beats = 0;
    built_lines = 0;
    push_beat(fill_header(2, 0, 8));
    push_beat(grid_descriptor(op, axis, 0, 1024, size));
    push_beat('0);
    push_beat(readout_descriptor(1024 + out_words - 2, 2));
    push_beat('0);
    push_readout(1024 + out_words - 2, 2);
    push_line(LINE_END, '0);
    run_built_phase(where, built_beats, built_lines - 1);
    cycles = phase_last_result - phase_first_fill;

    // The whole result, untimed
    built_beats = 0;
    built_lines = 0;
    push_beat(fill_header(2, 0, 4));
    push_beat(readout_descriptor(1024, out_words));
    push_beat('0);
    push_readout(1024, out_words);
    push_line(LINE_END, '0);
    run_built_phase({where, ", readout"}, built_beats, built_lines - 1);
  endtask

  task automatic run_grid_rate();
    string kind_name [2];
    string axis_name [3];
    int line_words;
    int short_size [3];
    int long_size [3];
    int short_words;
    int long_words;
    longint short_cycles;
    longint long_cycles;
    real rate;

    kind_name = '{"restriction", "prolongation"};
    axis_name = '{"x", "y", "z"};
    write_register(ADDR_CTRL, 1, next_phase());

    // Random points in all 2,048 words, checked by a short readout
    for (int i = 0; i < 4096; i++) begin
      grid_copy[i] = random_word();
      if (random_range(0, 3) != 0) grid_copy[i] = 32'(signed'(grid_copy[i]) >>> random_range(8, 24));
    end
    built_beats = 0;
    built_lines = 0;
    push_beat(fill_header(1, 0, 2048));
    for (int w = 0; w < 2048; w += 2) push_beat({grid_copy[2*w + 3], grid_copy[2*w + 2], grid_copy[2*w + 1], grid_copy[2*w]});
    push_beat(fill_header(2, 0, 4));
    push_beat(readout_descriptor(0, 2));
    push_beat('0);
    push_readout(0, 2);
    push_line(LINE_END, '0);
    run_built_phase("the rate test's grid fill", built_beats, built_lines - 1);

    // Lines of 16 words read for restriction and 8 for prolongation, 16 and then 64 lines
    for (int op = 0; op < 2; op++) begin
      line_words = (op == 0) ? 16 : 8;
      for (int axis = 0; axis < 3; axis++) begin
        short_size = '{32, 4, 4};
        short_size[axis] = (axis == 0) ? 2 * line_words : line_words;
        if (axis == 0) short_size[1] = 16;
        short_size[(axis == 2) ? 1 : 2] = 1;
        long_size = short_size;
        long_size[(axis == 2) ? 1 : 2] = 4;
        short_words = short_size[0] / 2 * short_size[1] * short_size[2];
        long_words = long_size[0] / 2 * long_size[1] * long_size[2];
        timed_grid_pass(op, axis, short_size, short_cycles);
        timed_grid_pass(op, axis, long_size, long_cycles);
        rate = real'(long_words - short_words) / real'(long_cycles - short_cycles);
        $display("grid rate: %s along %s, %0d input words in %0d cycles and %0d in %0d, %0.3f words a cycle between them",
                 kind_name[op], axis_name[axis], short_words, short_cycles, long_words, long_cycles, rate);
        $display("RATE grid_%s_%s_words_per_cycle %0.3f", kind_name[op], axis_name[axis], rate);
      end

      // Along y with one word a row, so that word k of every line of a group is in one bank
      short_size = '{2, line_words, 16};
      long_size = '{2, line_words, 64};
      short_words = line_words * 16;
      long_words = line_words * 64;
      timed_grid_pass(op, 1, short_size, short_cycles);
      timed_grid_pass(op, 1, long_size, long_cycles);
      rate = real'(long_words - short_words) / real'(long_cycles - short_cycles);
      $display("grid rate: %s along y at NX 2, %0d input words in %0d cycles and %0d in %0d, %0.3f words a cycle between them",
               kind_name[op], short_words, short_cycles, long_words, long_cycles, rate);
      $display("RATE grid_%s_y_nx2_words_per_cycle %0.3f", kind_name[op], rate);
    end
    $display("grid rate passes: bit-exact");
  endtask

  // Captured results
  task automatic capture_stream(input string where, input int beats, input int expected_beats);
    captured = 0;
    capture_on = 1'b1;
    clear_stream_state();
    fill_accepted = 0;
    last_progress = cycle;
    fill_busy = 1'b1;
    fork
      drive_fill(beats);
    join_none
    while (fill_busy || captured < expected_beats) begin
      step();
      if (cycle - last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("%s stall: %0d of %0d fill beats taken, %0d of %0d result beats", where, fill_accepted, beats,
                       captured, expected_beats));
      end
    end
    wait_not_busy(where);
    capture_on = 1'b0;
    if (captured != expected_beats) fail($sformatf("%s: %0d result beats, expected %0d", where, captured, expected_beats));
  endtask

  function automatic logic [63:0] captured_word(input int index);
    return index % 2 == 1 ? capture_beats[index / 2][127:64] : capture_beats[index / 2][63:0];
  endfunction

  // Compares a captured readout with the grid copy; a difference is placed in the destination's lines
  task automatic check_readout_words(input string where, input int first, input int count, input int base,
                                     input int lines, input int line_words);
    int differ;
    int bad;
    int word;
    int offset;
    logic [63:0] expected;
    string place;

    differ = 0;
    bad = -1;
    for (int i = 0; i < count; i++) begin
      word = (first + i) % 2048;
      expected = {grid_copy[2 * word + 1], grid_copy[2 * word]};
      if (captured_word(i) != expected) begin
        differ++;
        if (bad < 0) bad = i;
      end
    end
    if (differ == 0) return;

    word = (first + bad) % 2048;
    offset = (word - base + 2048) % 2048;
    if (offset < lines * line_words) begin
      place = $sformatf("word %0d of destination line %0d, which starts at word %0d", offset % line_words,
                        offset / line_words, (base + (offset / line_words) * line_words) % 2048);
    end else begin
      place = "outside the destination, which must keep its contents";
    end
    fail($sformatf("%s: %0d of %0d words differ; word %0d reads %h, expected %h (%s)", where, differ, count, word,
                   captured_word(bad), {grid_copy[2 * word + 1], grid_copy[2 * word]}, place));
  endtask

  // Lines longer than 128 words along x
  task automatic run_long_x_lines();
    int sizes [3][3];
    int ops [3];
    int size [3];
    int out_words;
    int lines;
    int line_words;
    int first;
    int count;
    string where;

    sizes = '{'{130, 2, 1}, '{254, 2, 2}, '{252, 2, 2}};
    ops = '{1, 1, 0};
    write_register(ADDR_TILE_EN, (32'h1 << tile_count) - 1, next_phase());
    write_register(ADDR_CTRL, 1, next_phase());
    for (int i = 0; i < 4096; i++) begin
      grid_copy[i] = random_word();
      if (random_range(0, 3) != 0) grid_copy[i] = 32'(signed'(grid_copy[i]) >>> random_range(8, 24));
    end

    built_beats = 0;
    push_beat(fill_header(1, 0, 2048));
    for (int w = 0; w < 2048; w += 2) push_beat({grid_copy[2*w + 3], grid_copy[2*w + 2], grid_copy[2*w + 1], grid_copy[2*w]});
    for (int p = 0; p < long_x_passes; p++) begin
      size = sizes[p];
      lines = size[1] * size[2];
      line_words = (ops[p] == 1) ? size[0] : size[0] / 4;
      out_words = lines * line_words;
      where = $sformatf("%s along x of %0d x %0d x %0d from word 0 to word 1024", ops[p] == 1 ? "prolongation" : "restriction",
                        size[0], size[1], size[2]);
      grid_pass_copy(ops[p], 0, 0, 1024, size);

      // The last pass reads back every word, the others the upper half, which holds their destination
      first = (p == 2) ? 0 : 1024;
      count = (p == 2) ? 2048 : 1024;
      push_beat(fill_header(2, 0, 8));
      push_beat(grid_descriptor(ops[p], 0, 0, 1024, size));
      push_beat('0);
      push_beat(readout_descriptor(first, count));
      push_beat('0);
      capture_stream(where, built_beats, count / 2);
      check_readout_words(where, first, count, 1024, lines, line_words);
      $display("%s: %0d words read back, %0d lines of %0d words", where, count, lines, line_words);
      built_beats = 0;
    end
    expect_register(ADDR_STATUS, 32'h2, next_phase(), "STATUS after the long x lines");
    $display("long x lines: every word as the stencils and the word layout give");
  endtask

  // Short-range rate
  // Loop bounds of the new tests are variables, so that the simulator does not unroll the loops around their
  // tasks
  int timed_passes = 4;
  int cell_atoms = 30;
  int neighbor_cells = 27;
  int long_x_passes = 3;
  int status_offsets = 24;
  int status_words = 16;
  int reset_offsets = 16;
  int rate_periods = 2;

  function automatic logic [255:0] pass_words(input int home_atoms, input int counts [27]);
    logic [255:0] words;
    words = '0;
    words[3:0] = 4'd1;
    words[10:4] = 7'(home_atoms);
    for (int k = 0; k < 8; k++) words[16 + 6*k +: 6] = 6'(counts[k]);
    for (int k = 0; k < 10; k++) words[64 + 6*k +: 6] = 6'(counts[8 + k]);
    for (int k = 0; k < 9; k++) words[128 + 6*k +: 6] = 6'(counts[18 + k]);
    return words;
  endfunction

  function automatic logic [63:0] random_atom();
    logic [15:0] charges [3];
    charges = '{16'h9540, 16'h3560, 16'h3560};
    return {charges[random_range(0, 2)], 16'(random_word()), 16'(random_word()), 16'(random_word())};
  endfunction

  // Four passes of period p on every tile with 30 atoms in each of the 27 cells, timed from the last record of
  // the first pass to the last record of the fourth
  task automatic timed_short_range(input int period);
    int home_atoms;
    int counts [27];
    logic [255:0] words;
    logic [63:0] atoms [4096];
    int total;
    int start;
    int neighbors;
    longint first_end;
    longint last_end;
    real rate;
    real expected;
    string where;

    home_atoms = period * tile_count;
    neighbors = neighbor_cells * cell_atoms;
    for (int k = 0; k < 27; k++) counts[k] = cell_atoms;
    where = $sformatf("short-range passes of %0d home atoms on %0d tiles (p = %0d)", home_atoms, tile_count, period);

    built_beats = 0;
    built_lines = 0;
    push_beat(fill_header(2, 0, 4 * timed_passes));
    for (int j = 0; j < timed_passes; j++) begin
      words = pass_words(home_atoms, counts);
      push_beat(words[127:0]);
      push_beat(words[255:128]);
    end

    // The home cell's list starts with the home atoms, as the host sends it
    total = 0;
    for (int j = 0; j < timed_passes; j++) begin
      start = total;
      for (int i = 0; i < home_atoms; i++) begin
        atoms[total] = random_atom();
        total++;
      end
      for (int k = 0; k < neighbor_cells; k++) begin
        for (int m = 0; m < cell_atoms; m++) begin
          atoms[total] = (k == 13 && m < home_atoms) ? atoms[start + m] : random_atom();
          total++;
        end
      end
    end
    push_beat(fill_header(0, 0, total));
    for (int w = 0; w < total; w += 2) push_beat({atoms[w + 1], atoms[w]});

    for (int j = 0; j < timed_passes; j++) begin
      for (int i = 0; i < home_atoms; i++) push_line(LINE_FORCE, {2'b01, 2'(i / tile_count), 4'(i % tile_count), 120'h0});
    end
    push_line(LINE_END, '0);

    // Expected records from the bench's pair arithmetic
    clear_ring_copy();
    predict_parse(built_beats);
    if (!(&table_known)) fail($sformatf("%s: the table is not loaded", where));
    predict_passes(1'b1);
    expect_count = built_lines - 1;
    predict_apply(1'b1, where);

    for (int t = 0; t < 16; t++) records_timed[t] = 0;
    record_timing = 1'b1;
    run_built_phase(where, built_beats, built_lines - 1);
    record_timing = 1'b0;

    first_end = 0;
    last_end = 0;
    for (int t = 0; t < tile_count; t++) begin
      if (records_timed[t] != timed_passes * period) fail($sformatf("%s: tile %0d returned %0d records", where, t, records_timed[t]));
      if (record_edges[t][period - 1] > first_end) first_end = record_edges[t][period - 1];
      if (record_edges[t][timed_passes * period - 1] > last_end) last_end = record_edges[t][timed_passes * period - 1];
    end
    rate = real'((timed_passes - 1) * home_atoms * neighbors) / real'(last_end - first_end);

    // A pass meets each neighbor with n / p home atoms a cycle for p cycles; at p = 1 the next pass's n home
    // loads have no free slot to travel in and take n cycles of their own
    expected = real'(home_atoms * neighbors) / real'(neighbors * period + (period == 1 ? home_atoms : 0));
    $display("%s: %0d pairs in %0d cycles, %0.3f pairs a cycle against %0.3f, records bit-exact", where,
             (timed_passes - 1) * home_atoms * neighbors, last_end - first_end, rate, expected);

    // 1% is about 8 cycles a pass for the pass end, which the double-buffered homes should hide; a slot lost
    // in every four cycles costs 20%
    if (rate < 0.99 * expected) fail($sformatf("%s run at %0.3f pairs a cycle, below 99%% of %0.3f", where, rate, expected));
  endtask

  task automatic run_pass_rate();
    run_axi_file("tests/cases/workload/axi_0.hex", 1'b0);
    write_register(ADDR_TILE_EN, (32'h1 << tile_count) - 1, next_phase());
    if (shadow_cutoff != 32'h1000_0000 || shadow_shift != 5'd12) fail("the workload's configuration is not the standard one");
    for (int period = 1; period <= rate_periods; period++) timed_short_range(period);
  endtask

  // STATUS around the end of a readout
  longint descriptor_edge = -1;
  bit descriptor_sent = 1'b0;
  logic [31:0] status_value;
  longint status_edge = -1;
  bit status_read_done = 1'b0;
  longint read_taken_edge = -1;

  always @(negedge clk) begin
    if (!axi_clk && s_axi_arvalid && s_axi_arready) read_taken_edge <= cycle + 1;
  end

  // The forked tasks below take their times from module variables, as a task variable that a forked process
  // may outlive keeps the simulator from flattening the bench
  longint descriptor_at = 0;
  longint status_read_at_edge = 0;
  int reset_delay = 0;

  // Offers the first three beats of fill_mem from the edge descriptor_at, one after another
  task automatic send_descriptor_beats();
    bit taken;
    while (cycle < descriptor_at - 1) step();
    for (int i = 0; i < 3; i++) begin
      fill_data <= fill_mem[i];
      fill_valid <= 1'b1;
      taken = 1'b0;
      while (!taken) begin
        @(negedge clk);
        taken = fill_ready;
        step();
      end
      if (i == 0) descriptor_edge = cycle;
    end
    fill_valid <= 1'b0;
    descriptor_sent = 1'b1;
  endtask

  task automatic timed_status_read();
    bit done;
    while (cycle < status_read_at_edge - 1) step();
    axi_read(ADDR_STATUS, status_value, PHASE_NOW, done);
    if (!done) fail("STATUS read dropped");
    status_edge = read_taken_edge;
    status_read_done = 1'b1;
  endtask

  // A readout of words 3 to 7 whose header is taken at delay cycles after an axi_clk rising edge, with a STATUS
  // read taken read_offset cycles after that edge (none if negative)
  task automatic readout_with_status(input int delay, input int read_offset, output longint header_edge,
                                     output longint last_beat);
    longint base;
    logic [63:0] expected;

    write_register(ADDR_STATUS, 32'h2, next_phase());
    expect_register(ADDR_STATUS, 32'h0, next_phase(), "STATUS with DONE cleared before the readout");
    do step(); while (!axi_clk);
    base = cycle;

    built_beats = 0;
    push_beat(fill_header(2, 0, 4));
    push_beat(readout_descriptor(3, 5));
    push_beat('0);
    captured = 0;
    capture_on = 1'b1;
    descriptor_sent = 1'b0;
    status_read_done = read_offset < 0;
    descriptor_at = base + 2 + delay;
    status_read_at_edge = base + read_offset;
    fork
      send_descriptor_beats();
    join_none
    if (read_offset >= 0) begin
      fork
        timed_status_read();
      join_none
    end
    while (!(descriptor_sent && status_read_done && captured >= 3)) begin
      step();
      if (cycle - base > 2000) fail("the readout of words 3 to 7 does not finish");
    end
    wait_not_busy("the readout of words 3 to 7");
    capture_on = 1'b0;
    if (captured != 3) fail($sformatf("the readout of words 3 to 7 gives %0d beats", captured));
    for (int i = 0; i < 2 * captured; i++) begin
      expected = (i < 5) ? {grid_copy[2 * (3 + i) + 1], grid_copy[2 * (3 + i)]} : 64'h0;
      if (captured_word(i) != expected) fail($sformatf("readout word %0d reads %h, expected %h", 3 + i, captured_word(i), expected));
    end
    expect_register(ADDR_STATUS, 32'h2, next_phase(), "STATUS after the readout of words 3 to 7");
    header_edge = descriptor_edge;
    last_beat = capture_edges[2];
  endtask

  task automatic run_status_done();
    longint header_edge;
    longint last_beat;
    longint latency;
    longint offset;
    int read_offset;
    longint lowest;
    longint highest;
    longint busy_last;
    longint idle_first;
    bit target_seen;

    write_register(ADDR_CTRL, 1, next_phase());
    for (int i = 0; i < 2 * status_words; i++) grid_copy[i] = random_word();
    send_fill_beat(fill_header(1, 0, status_words));
    for (int w = 0; w < status_words; w += 2) send_fill_beat({grid_copy[2*w + 3], grid_copy[2*w + 2], grid_copy[2*w + 1], grid_copy[2*w]});
    repeat (8) step();

    // Untimed run for the readout's latency, then the read swept over 24 cycles around the last beat
    readout_with_status(0, -1, header_edge, last_beat);
    latency = last_beat - header_edge;
    read_offset = 2 + int'(latency) + 14;
    if (read_offset % 2 != 0) read_offset++;

    lowest = 1000;
    highest = -1000;
    busy_last = -1000;
    idle_first = 1000;
    target_seen = 1'b0;
    for (int delay = 0; delay < status_offsets; delay++) begin
      readout_with_status(delay, read_offset, header_edge, last_beat);
      offset = status_edge - last_beat;
      if (offset == 2) target_seen = 1'b1;
      if (offset < lowest) lowest = offset;
      if (offset > highest) highest = offset;
      if (!status_value[0] && !status_value[1]) begin
        fail($sformatf("STATUS reads %h, BUSY clear without DONE, in a read taken %0d clk cycles after the edge that took the last readout beat",
                       status_value, offset));
      end
      if (status_value[0] && offset > busy_last) busy_last = offset;
      if (!status_value[0] && offset < idle_first) idle_first = offset;
    end
    if (!target_seen || busy_last == -1000 || idle_first == 1000) begin
      fail($sformatf("the STATUS reads, from %0d to %0d cycles after the last readout beat, do not straddle the fall of BUSY",
                     lowest, highest));
    end
    $display("STATUS read from %0d to %0d cycles after the last readout beat: BUSY up to %0d, DONE with BUSY clear from %0d",
             lowest, highest, busy_last, idle_first);
  endtask

  // AXI transfers at the start of rst_n
  longint reset_low_edge = -1;
  longint reset_high_edge = -1;
  bit reset_pulse_done = 1'b0;

  task automatic reset_pulse();
    repeat (reset_delay) step();
    rst_n <= 1'b0;
    reset_low_edge = cycle + 1;
    repeat (CORE_RESET_CYCLES) step();
    rst_n <= 1'b1;
    reset_high_edge = cycle + 1;
    reset_pulse_done = 1'b1;
  endtask

  // The register map takes the core reset one cycle after the pin register, so it is in reset in the clk
  // cycles that start at the edges after the first that samples rst_n low, up to the first that samples it
  // high. A transfer acts in the clk cycle that starts at its handshake edge.
  // The readies are low in every axi_clk cycle that starts at an edge at which the pin register is
  // low, from the axi_clk edge after the one that first samples it low to the one at which it is
  // high again
  function automatic bit meets_reset(input longint at_edge);
    return at_edge > reset_low_edge + 2 && at_edge <= reset_high_edge;
  endfunction

  // A read of ID and a write of 7 to TABLE_INDEX issued at an axi_clk rising edge, with rst_n low from delay
  // cycles later
  task automatic transfers_at_reset(input int delay, output bit taken_before);
    longint start;
    longint read_edge;
    longint write_edge;
    bit read_taken;
    bit write_taken;
    bit read_answered;
    bit write_answered;
    logic [31:0] read_data;
    logic [31:0] expected;
    string timing;

    wait_phase(0);
    start = cycle;
    s_axi_araddr <= ADDR_ID;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    s_axi_awaddr <= ADDR_TABLE_INDEX;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= 32'h7;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    reset_pulse_done = 1'b0;
    reset_delay = delay;
    fork
      reset_pulse();
    join_none

    read_taken = 1'b0;
    write_taken = 1'b0;
    read_answered = 1'b0;
    write_answered = 1'b0;
    read_edge = -1;
    write_edge = -1;
    while (!(read_answered && write_answered && reset_pulse_done)) begin
      @(negedge clk);
      if (!axi_clk) begin
        if (s_axi_arvalid && s_axi_arready) begin
          read_taken = 1'b1;
          read_edge = cycle + 1;
        end
        if (s_axi_awvalid && s_axi_awready) begin
          write_taken = 1'b1;
          write_edge = cycle + 1;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          read_answered = 1'b1;
          read_data = s_axi_rdata;
        end
        if (s_axi_bvalid && s_axi_bready) write_answered = 1'b1;
      end
      step();
      if (read_taken) s_axi_arvalid <= 1'b0;
      if (write_taken) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
      end
      if (read_answered) s_axi_rready <= 1'b0;
      if (write_answered) s_axi_bready <= 1'b0;
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("with rst_n low from %0d cycles after the transfers were issued, the read of ID %s and the write to TABLE_INDEX %s",
                       delay, read_answered ? "completes" : "does not complete", write_answered ? "completes" : "does not complete"));
      end
    end
    repeat (4) step();

    timing = $sformatf("rst_n first sampled low at edge %0d and high at edge %0d after the issue", reset_low_edge - start,
                       reset_high_edge - start);
    if (read_data != ID_VALUE) begin
      fail($sformatf("the read of ID taken at edge %0d returns %h with OKAY, %s", read_edge - start, read_data, timing));
    end
    if (meets_reset(read_edge) || meets_reset(write_edge)) begin
      fail($sformatf("a transfer is taken at edge %0d or %0d, while the AXI readies are low for the core reset, %s",
                     read_edge - start, write_edge - start, timing));
    end

    // A write taken before the reset ends acts ahead of the register map's reset and is cleared by it
    taken_before = write_edge <= reset_high_edge;
    expected = taken_before ? 32'h0 : 32'h7;
    expect_register(ADDR_TABLE_INDEX, expected, next_phase(),
                    $sformatf("TABLE_INDEX after a write taken at edge %0d, %s", write_edge - start, timing));
    shadow_reset();
    shadow_index = expected[4:0];
  endtask

  task automatic run_axi_reset();
    bit taken_before;
    int cleared;
    int kept;
    cleared = 0;
    kept = 0;
    for (int delay = 0; delay < reset_offsets; delay++) begin
      transfers_at_reset(delay, taken_before);
      if (taken_before) cleared++;
      else kept++;
    end
    if (cleared == 0 || kept == 0) fail($sformatf("the rst_n sweep takes the write before the reset %0d times and after it %0d times", cleared, kept));
    $display("rst_n from 0 to %0d cycles after an AXI read and write: the write acts before the reset %0d times and after it %0d times, ID read back every time",
             reset_offsets - 1, cleared, kept);
  endtask

  // Cost of a mask change
  // A TILE_EN change costs NUM_TILES + MASK_LOAD_CYCLES cycles (Fussen-MSM top, "Short-range passes")
  localparam int MASK_LOAD_CYCLES = 3;
  int mask_directions = 2;

  // A readout of grid words 0 to 3 from the idle block, and the BUSY cycles that it takes
  task automatic counted_readout(input string where, output logic [31:0] busy_cycles);
    write_register(ADDR_COUNT_CLEAR, 1, next_phase());
    built_beats = 0;
    push_beat(fill_header(2, 0, 4));
    push_beat(readout_descriptor(0, 4));
    push_beat('0);
    capture_stream(where, built_beats, 2);
    check_readout_words(where, 0, 4, 0, 1, 4);
    read_register(ADDR_BUSY_CYCLES, busy_cycles);
  endtask

  // The same readout right after each change of TILE_EN and again under the new mask, from all tiles to
  // tiles 0, 1 and 6 and back
  task automatic run_mask_cost();
    logic [31:0] masks [2];
    logic [31:0] changed;
    logic [31:0] steady;
    int cost;
    string where;

    masks[0] = 32'h043;
    masks[1] = (32'h1 << tile_count) - 1;
    cost = tile_count + MASK_LOAD_CYCLES;
    write_register(ADDR_CTRL, 1, next_phase());
    for (int i = 0; i < 8; i++) grid_copy[i] = random_word();
    send_fill_beat(fill_header(1, 0, 4));
    send_fill_beat({grid_copy[3], grid_copy[2], grid_copy[1], grid_copy[0]});
    send_fill_beat({grid_copy[7], grid_copy[6], grid_copy[5], grid_copy[4]});

    write_register(ADDR_TILE_EN, masks[1], next_phase());
    counted_readout("the readout before the mask changes", steady);

    for (int k = 0; k < mask_directions; k++) begin
      where = $sformatf("the readout under TILE_EN %h", masks[k]);
      write_register(ADDR_TILE_EN, masks[k], next_phase());
      counted_readout({where, " right after the change"}, changed);
      counted_readout(where, steady);
      $display("%s: BUSY_CYCLES %0d right after the change and %0d again", where, changed, steady);
      if (changed != steady + 32'(cost)) begin
        fail($sformatf("%s right after the change keeps BUSY %0d cycles, %0d more than under the same mask, not NUM_TILES + %0d = %0d",
                       where, changed, int'(changed) - int'(steady), MASK_LOAD_CYCLES, cost));
      end
    end
    $display("mask change: a descriptor behind it keeps BUSY NUM_TILES + %0d = %0d cycles longer in both directions",
             MASK_LOAD_CYCLES, cost);
  endtask

  // Test processes
  // Each test runs in a process of its own, which waits for test_select to name it and clears it at the end.
  // With every test inlined into one process, the simulator's C++ for that process is a single function of
  // over a million lines that takes half an hour to compile.
  typedef enum int {
    TEST_NONE,
    TEST_WORKLOAD,
    TEST_CELLS,
    TEST_GRID,
    TEST_MODE,
    TEST_BACKPRESSURE,
    TEST_QUARTER,
    TEST_AXI,
    TEST_RESETS,
    TEST_EMPTY,
    TEST_IDLE,
    TEST_QUARTERLOAD,
    TEST_GRIDRATE,
    TEST_PROLONG_X,
    TEST_PASS_RATE,
    TEST_STATUS_DONE,
    TEST_AXI_RESET,
    TEST_MASK_COST
  } test_kind;

  test_kind test_select = TEST_NONE;

  initial forever begin
    wait (test_select == TEST_WORKLOAD);
    run_workload();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_CELLS);
    run_case("cells", 1'b0);
    report_rate("cells");
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_GRID);
    run_case("grid", 1'b0);
    run_grid_sequence(10);
    run_single_tile_passes();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_MODE);
    run_case("mode", 1'b0);
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_BACKPRESSURE);
    run_backpressure();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_QUARTER);
    run_case("quarter", 1'b0);
    report_rate("quarter");

    // Both configurations through one call, so that the simulator's C++ holds one copy of the phase run
    /*verilator unroll_disable*/
    for (int kind = OWN_ZERO; kind <= OWN_RANDOM; kind++) begin
      run_own_config("quarter", kind, kind == OWN_ZERO ? 32'h043 : ~32'h043 & ((32'h1 << tile_count) - 1));
    end
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_AXI);
    run_axi();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_RESETS);
    run_resets();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_EMPTY);
    run_empty();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_IDLE);
    run_idle();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_QUARTERLOAD);
    run_quarterload();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_GRIDRATE);
    run_grid_rate();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_PROLONG_X);
    run_long_x_lines();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_PASS_RATE);
    run_pass_rate();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_STATUS_DONE);
    run_status_done();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_AXI_RESET);
    run_axi_reset();
    test_select = TEST_NONE;
  end

  initial forever begin
    wait (test_select == TEST_MASK_COST);
    run_mask_cost();
    test_select = TEST_NONE;
  end

  // A run takes one test or a list of them separated by commas
  task automatic run_test(input string test);
    case (test)
      "workload": test_select = TEST_WORKLOAD;
      "cells": test_select = TEST_CELLS;
      "grid": test_select = TEST_GRID;
      "mode": test_select = TEST_MODE;
      "backpressure": test_select = TEST_BACKPRESSURE;
      "quarter": test_select = TEST_QUARTER;
      "axi": test_select = TEST_AXI;
      "resets": test_select = TEST_RESETS;
      "empty": test_select = TEST_EMPTY;
      "idle": test_select = TEST_IDLE;
      "quarterload": test_select = TEST_QUARTERLOAD;
      "gridrate": test_select = TEST_GRIDRATE;
      "prolong_x": test_select = TEST_PROLONG_X;
      "pass_rate": test_select = TEST_PASS_RATE;
      "status_done": test_select = TEST_STATUS_DONE;
      "axi_reset": test_select = TEST_AXI_RESET;
      "mask_cost": test_select = TEST_MASK_COST;
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait (test_select == TEST_NONE);
  endtask

  // Watchdog
  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    fail("watchdog: the run takes too long");
  end

  initial begin
    string test;
    int seed;
    int start;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (longint'(seed) * 64'hD6E8_FEB8_6659_FD93);
    east_random = !(test == "idle" || test == "quarterload");
    $display("test %s", test);

    power_on_reset();
    start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        run_test(test.substr(start, i - 1));
        start = i + 1;
      end
    end

    repeat (64) step();
    $display("BENCH PASS");
    $finish;
  end

endmodule
