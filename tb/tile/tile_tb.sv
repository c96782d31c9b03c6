// Tile testbench at the tile's own ports, against words from the reference model

module tile_tb;

  localparam int MAX_OPS = 8192;
  localparam int MAX_WORDS = 4096;
  localparam int RESET_CYCLES = 8;
  localparam int ROUND_LIMIT = 60000;
  localparam int CREDITS = 8;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_BC = 4'd1;
  localparam logic [3:0] OP_XB = 4'd2;
  localparam logic [3:0] OP_IDLE = 4'd3;
  localparam logic [3:0] OP_WAIT_LAST = 4'd4;
  localparam logic [3:0] OP_HOLD_CREDITS = 4'd5;
  localparam logic [3:0] OP_RELEASE_CREDITS = 4'd6;

  localparam logic [3:0] KIND_END = 4'hF;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bc_valid = 1'b0;
  logic [2:0]  bc_cmd = '0;
  logic [5:0]  bc_tag = '0;
  logic [63:0] bc_data = '0;
  logic        stall = 1'b0;
  logic        xb_valid = 1'b0;
  logic [63:0] xb_data = '0;
  logic        rs_valid;
  logic        rs_last;
  logic [1:0]  rs_kind;
  logic [63:0] rs_data;
  logic        rs_credit = 1'b0;
  logic [3:0]  scan_out;

  msm_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tile_id   (4'd5),
    .tile_en   (1'b1),
    .bc_valid  (bc_valid),
    .bc_cmd    (bc_cmd),
    .bc_tag    (bc_tag),
    .bc_data   (bc_data),
    .stall     (stall),
    .xb_valid  (xb_valid),
    .xb_data   (xb_data),
    .rs_valid  (rs_valid),
    .rs_last   (rs_last),
    .rs_kind   (rs_kind),
    .rs_data   (rs_data),
    .rs_credit (rs_credit),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // Clock
  real period_ns = 0.889;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Inputs change a little after the rising edge and outputs are sampled on the falling edge, so that
  // flops behind the tile's clock gates never see an input change at their own edge.
  localparam realtime DRIVE_DELAY = 0.010;

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Vectors
  logic [79:0] stimulus [MAX_OPS];
  logic [71:0] expect_word [MAX_WORDS];
  int expected_count = 0;

  // Round state
  int round = 0;
  int stall_percent = 0;
  int credit_delay = 1;
  bit monitor_on = 1'b0;
  bit frozen = 1'b0;
  int received = 0;
  int lasts_seen = 0;
  int kind_pointer [4];
  int outstanding = 0;
  longint credit_due [$];
  bit credits_held = 1'b0;
  int received_at_hold = 0;

  // The tile's registered stall
  always @(posedge clk) frozen <= stall;

  event never;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (round %0d, cycle %0d)", message, round, cycle);
    $finish;
    @(never);
  endtask

  // Results: every word matches the next expected word of its kind, since words of a drain, a grid job and
  // an EMPTY answer may interleave
  always @(negedge clk) begin
    int p;
    if (monitor_on) begin
      if (rs_valid) begin
        if (frozen) fail("rs_valid while the tile is frozen");
        p = kind_pointer[rs_kind];
        while (p < expected_count && expect_word[p][69:68] != rs_kind) p++;
        if (p >= expected_count) fail($sformatf("word of kind %0d, data %h, when none of that kind is expected", rs_kind, rs_data));
        if (expect_word[p][64] != rs_last || expect_word[p][63:0] != rs_data) begin
          fail($sformatf("word %0d of kind %0d: last %0d data %h, expected last %0d data %h", p, rs_kind, rs_last,
                         rs_data, expect_word[p][64], expect_word[p][63:0]));
        end
        kind_pointer[rs_kind] = p + 1;
        received++;
        lasts_seen += int'(rs_last);
        outstanding++;
        if (outstanding > CREDITS) fail("word sent without a credit");
        if (!credits_held) credit_due.push_back(cycle + longint'(credit_delay + $urandom_range(3)));
      end
    end
  end

  // Credit return, one a cycle
  initial begin
    forever begin
      step();
      rs_credit <= 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        rs_credit <= 1'b1;
        outstanding--;
      end
    end
  end

  // Column stage: a command or crossbar word in each cycle whose registered stall is low, and random words
  // in frozen cycles, which the tile must ignore
  task automatic run_stimulus();
    int index;
    int idle_left;
    logic [79:0] op;
    bit stall_next;
    longint round_start;

    index = 0;
    idle_left = 0;
    round_start = cycle;
    while (1) begin
      step();
      if (cycle - round_start > ROUND_LIMIT) fail($sformatf("watchdog at operation %0d, %0d of %0d words", index, received, expected_count));
      bc_valid <= 1'b0;
      xb_valid <= 1'b0;
      stall_next = $urandom_range(99) < stall_percent;
      if (stall) begin
        bc_valid <= 1'b1;
        bc_cmd <= 3'(($urandom_range(1) == 0) ? 2 : 0);
        bc_tag <= 6'($urandom);
        bc_data <= {$urandom, $urandom};
        xb_valid <= 1'b1;
        xb_data <= {$urandom, $urandom};
      end else if (idle_left > 0) begin
        idle_left--;
      end else begin
        op = stimulus[index];
        case (op[79:76])
          OP_BC: begin
            bc_valid <= 1'b1;
            bc_cmd <= op[74:72];
            bc_tag <= op[69:64];
            bc_data <= op[63:0];
            index++;
          end
          OP_XB: begin
            xb_valid <= 1'b1;
            xb_data <= op[63:0];
            index++;
          end
          OP_IDLE: begin
            idle_left = int'(op[63:0]) - 1;
            index++;
          end
          OP_WAIT_LAST: begin
            if (lasts_seen >= int'(op[63:0])) index++;
          end
          OP_HOLD_CREDITS: begin
            if (outstanding == 0 && credit_due.size() == 0) begin
              credits_held = 1'b1;
              received_at_hold = received;
              index++;
            end
          end
          OP_RELEASE_CREDITS: begin
            if (received - received_at_hold != int'(op[63:0])) begin
              fail($sformatf("%0d words sent on the credits held after reset, expected %0d", received - received_at_hold,
                             op[63:0]));
            end
            credits_held = 1'b0;
            for (int i = 0; i < outstanding; i++) credit_due.push_back(cycle + longint'(i));
            index++;
          end
          OP_END: begin
            stall <= 1'b0;
            return;
          end
          default: fail($sformatf("unknown operation %h", op));
        endcase
      end
      stall <= stall_next;
    end
  endtask

  task automatic reset_tile();
    monitor_on = 1'b0;
    rst_n <= 1'b0;
    stall <= 1'b0;
    bc_valid <= 1'b0;
    xb_valid <= 1'b0;
    repeat (RESET_CYCLES) step();
    rst_n <= 1'b1;
    step();
    received = 0;
    lasts_seen = 0;
    for (int k = 0; k < 4; k++) kind_pointer[k] = 0;
    monitor_on = 1'b1;
  endtask

  // Rounds: no stall, 30% and 60% of the cycles frozen, the last with slower credits
  initial begin
    string folder;
    int percent [3];
    int delay [3];
    longint wait_start;

    percent = '{0, 30, 60};
    delay = '{1, 1, 2};
    if (!$value$plusargs("vectors=%s", folder)) folder = "tests/cases/tile";
    for (int i = 0; i < MAX_OPS; i++) stimulus[i] = '0;
    for (int i = 0; i < MAX_WORDS; i++) expect_word[i] = {KIND_END, 68'd0};
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expect.hex"}, expect_word);
    while (expected_count < MAX_WORDS && expect_word[expected_count][71:68] != KIND_END) expected_count++;
    if (expected_count == 0) fail($sformatf("no expected words in %s", folder));

    for (round = 0; round < 3; round++) begin
      stall_percent = percent[round];
      credit_delay = delay[round];
      void'($urandom(round + 1));
      reset_tile();
      run_stimulus();
      wait_start = cycle;
      while (received < expected_count || outstanding > 0) begin
        step();
        if (cycle - wait_start > 2000) fail($sformatf("%0d of %0d words, %0d credits out", received, expected_count, outstanding));
      end
      repeat (40) step();
      if (received != expected_count) fail($sformatf("%0d words received, %0d expected", received, expected_count));
      $display("round %0d: %0d%% stall, credits after %0d to %0d cycles, %0d words, %0d cycles", round, stall_percent,
               credit_delay, credit_delay + 3, received, cycle);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
