// Smoke test of msm_top: register access, a grid fill and readout, a
// restriction along x checked against the stencil, restrictions along x and
// y in turn, and a short pass whose force records are checked for count, tile
// and slot.
`timescale 1ns/1ps

module top_smoke;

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
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [287:0] east_in = '0;
  logic [287:0] east_out;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  msm_top dut (.*);

  // Clocks, axi_clk rising with every other clk edge
  always begin
    #0.444;
    axi_clk = ~axi_clk;
    clk = 1'b1;
    #0.445;
    clk = 1'b0;
  end

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("smoke: %s", what);
      errors++;
    end
  endtask

  // The bench drives and samples on the falling clk edge, away from the
  // edges that the block samples.
  task automatic axi_first_half();
    do @(negedge clk); while (!axi_clk);
  endtask

  task automatic axi_second_half();
    do @(negedge clk); while (axi_clk);
  endtask

  // AXI master; a ready seen in the second half of an axi_clk cycle
  // completes the handshake at the next axi_clk edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    axi_first_half();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do axi_second_half(); while (!(s_axi_awready && s_axi_wready));
    axi_first_half();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do axi_second_half(); while (!s_axi_bvalid);
    axi_first_half();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_first_half();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do axi_second_half(); while (!s_axi_arready);
    axi_first_half();
    s_axi_arvalid = 1'b0;
    do axi_second_half(); while (!s_axi_rvalid);
    data = s_axi_rdata;
    axi_first_half();
  endtask

  // Fill beats
  task automatic send(input logic [127:0] beat);
    @(negedge clk);
    fill_data = beat;
    fill_valid = 1'b1;
    while (!fill_ready) @(negedge clk);
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  function automatic logic [127:0] header(input int target, input int address, input int length);
    return 128'(target) | (128'(address) << 2) | (128'(length) << 16);
  endfunction

  // Results
  logic [127:0] results [$];

  always @(negedge clk) begin
    if (res_valid && res_ready) results.push_back(res_data);
  end

  task automatic wait_results(input int count);
    int waited;
    waited = 0;
    while (results.size() < count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(results.size() == count, $sformatf("%0d result beats, expected %0d", results.size(), count));
  endtask

  function automatic longint restricted(input longint f [4], input int i);
    longint sum;
    longint value;
    sum = 16 * f[2*i];
    if (2*i - 1 >= 0) sum += 9 * f[2*i - 1];
    if (2*i + 1 < 4) sum += 9 * f[2*i + 1];
    if (2*i - 3 >= 0) sum -= f[2*i - 3];
    if (2*i + 3 < 4) sum -= f[2*i + 3];
    value = sum >>> 4;
    if (value > 64'sd2147483647) value = 64'sd2147483647;
    if (value < -64'sd2147483648) value = -64'sd2147483648;
    return value;
  endfunction

  logic [31:0] value;
  logic [63:0] grid_word [8];
  longint fine [4];
  logic [127:0] beat;
  int slots [16];

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (4) @(negedge clk);

    // Registers
    axi_read(12'h000, value);
    check(value == 32'h4D53_4D01, $sformatf("ID reads %h", value));
    axi_read(12'h008, value);
    check(value == 32'hFFF, $sformatf("TILE_EN resets to %h", value));
    axi_write(12'h00C, 32'h1000_0000);
    axi_write(12'h010, 32'd12);
    axi_read(12'h00C, value);
    check(value == 32'h1000_0000, $sformatf("CUTOFF reads %h", value));
    axi_write(12'h014, 32'd0);
    for (int i = 0; i < 32; i++) axi_write(12'h018, 32'h0001_0000 * i + 32'h100);
    axi_read(12'h014, value);
    check(value == 32'd0, $sformatf("TABLE_INDEX reads %h after 32 writes", value));
    axi_read(12'h01C, value);
    check(value == 32'd0, $sformatf("STATUS reads %h after table writes", value));
    axi_write(12'h004, 32'd1);

    $display("smoke: registers done at cycle %0d", cycle);

    // Grid fill of eight words and their readout
    for (int i = 0; i < 8; i++) grid_word[i] = {32'(i * 7 - 20), 32'(1000 - i * 300)};
    send(header(1, 100, 8));
    for (int i = 0; i < 8; i += 2) send({grid_word[i + 1], grid_word[i]});
    send(header(2, 0, 4));
    send({64'd0, 64'(3) | (64'd100 << 8) | (64'd8 << 20)});
    send(128'd0);
    wait_results(4);
    for (int i = 0; i < 4; i++) begin
      check(results[i] == {grid_word[2*i + 1], grid_word[2*i]}, $sformatf("readout beat %0d is %h", i, results[i]));
    end
    results.delete();

    $display("smoke: readout done at cycle %0d", cycle);

    // Restriction along x of the first four points (NX = 4, NY = NZ = 1) into word 200
    send(header(2, 0, 4));
    send({64'd4 | (64'd1 << 8) | (64'd1 << 16), 64'(2) | (64'd100 << 8) | (64'd200 << 20)});
    send(128'd0);
    send(header(2, 0, 4));
    send({64'd0, 64'(3) | (64'd200 << 8) | (64'd1 << 20)});
    send(128'd0);
    wait_results(1);
    fine[0] = longint'($signed(grid_word[0][31:0]));
    fine[1] = longint'($signed(grid_word[0][63:32]));
    fine[2] = longint'($signed(grid_word[1][31:0]));
    fine[3] = longint'($signed(grid_word[1][63:32]));
    if (results.size() == 1) begin
      check(results[0][31:0] == 32'(restricted(fine, 0)) && results[0][63:32] == 32'(restricted(fine, 1))
            && results[0][127:64] == 64'd0, $sformatf("restriction gives %h", results[0]));
    end
    results.delete();

    // Restriction along x and then along y of a 4 x 4 x 2 region, which
    // must finish and read out
    send(header(1, 300, 16));
    for (int i = 0; i < 16; i += 2) send({64'(i * 77 + 5), 64'(i * 31 + 9)});
    send(header(2, 0, 4));
    send({64'd4 | (64'd4 << 8) | (64'd2 << 16), 64'(2) | (64'd300 << 8) | (64'd400 << 20)});
    send(128'd0);
    send(header(2, 0, 4));
    send({64'd2 | (64'd4 << 8) | (64'd2 << 16), 64'(2) | (64'd1 << 5) | (64'd400 << 8) | (64'd500 << 20)});
    send(128'd0);
    send(header(2, 0, 4));
    send({64'd0, 64'(3) | (64'd500 << 8) | (64'd4 << 20)});
    send(128'd0);
    wait_results(2);
    results.delete();

    $display("smoke: restriction done at cycle %0d", cycle);

    // A pass of 15 home atoms and 10 neighbors on all twelve tiles
    send(header(2, 0, 4));
    send({64'(10) << 16 + 6 * 13 - 64, 64'(1) | (64'd15 << 4)});
    send(128'd0);
    send(header(0, 0, 25));
    for (int i = 0; i < 26; i += 2) send({16'(i + 1), 16'(i * 2000), 16'(i * 1500), 16'(i * 1000),
                                          16'(i), 16'(i * 2000 + 7), 16'(i * 1500 + 9), 16'(i * 1000 + 11)});
    wait_results(15);
    for (int t = 0; t < 16; t++) slots[t] = 0;
    foreach (results[i]) begin
      beat = results[i];
      check(beat[127:126] == 2'b01, $sformatf("force record marker in %h", beat));
      check(int'(beat[125:124]) == slots[beat[123:120]], $sformatf("slot order of tile %0d", beat[123:120]));
      slots[beat[123:120]]++;
    end
    for (int t = 0; t < 12; t++) begin
      check(slots[t] == ((t < 3) ? 2 : 1), $sformatf("tile %0d returned %0d records", t, slots[t]));
    end
    axi_read(12'h020, value);
    check(value == 32'd150, $sformatf("PAIRS_LO reads %0d", value));
    repeat (20) @(posedge clk);
    axi_read(12'h01C, value);
    check(value == 32'd2, $sformatf("STATUS reads %h at the end", value));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    repeat (200000) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
