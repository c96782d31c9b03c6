// Four-state reset check of msm_top in Icarus: no control output is unknown after the resets.
`timescale 1ns/1ps

module reset_top_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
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

  // Clocks
  // axi_clk rises with every other rising edge of clk. Inputs change 1 ns after a rising edge of
  // clk and outputs are judged on its falling edge.
  always begin
    #5 clk = 1'b1;
    axi_clk = ~axi_clk;
    #5 clk = 1'b0;
  end

  int errors = 0;
  int cycle = 0;
  bit judged = 1'b0;
  bit scan_defined = 1'b0;
  logic [287:0] east_history [3];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    east_history[2] <= east_history[1];
    east_history[1] <= east_history[0];
    east_history[0] <= east_in;
  end

  task automatic unknown(input string name, input logic [287:0] value, input int width);
    if ($isunknown(value & ((288'd1 << width) - 1))) begin
      if (errors < 20) $display("reset_top: cycle %0d: %s is unknown", cycle, name);
      errors++;
    end
  endtask

  // Control outputs, and data outputs where their valid is high
  always @(negedge clk) begin
    if (judged) begin
      unknown("fill_ready", fill_ready, 1);
      unknown("res_valid", res_valid, 1);
      unknown("s_axi_awready", s_axi_awready, 1);
      unknown("s_axi_wready", s_axi_wready, 1);
      unknown("s_axi_bvalid", s_axi_bvalid, 1);
      unknown("s_axi_arready", s_axi_arready, 1);
      unknown("s_axi_rvalid", s_axi_rvalid, 1);
      if (res_valid === 1'b1) unknown("res_data", res_data, 128);
      if (s_axi_bvalid === 1'b1) unknown("s_axi_bresp", s_axi_bresp, 2);
      if (s_axi_rvalid === 1'b1) begin
        unknown("s_axi_rresp", s_axi_rresp, 2);
        unknown("s_axi_rdata", s_axi_rdata, 32);
      end
      if (scan_defined) unknown("scan_out", scan_out, 16);
      if (!$isunknown(east_history[2])) unknown("east_out", east_out, 288);
    end
  end

  // Stimulus
  task automatic settle();
    @(posedge clk);
    #1;
  endtask

  task automatic random_east();
    for (int i = 0; i < 9; i++) east_in[32*i +: 32] = $urandom;
  endtask

  always @(posedge clk) begin
    #1 random_east();
  end

  // Each reset is low for exactly its minimum length: 8 clk edges for rst_n, 2 axi_clk edges
  // for s_axi_aresetn. Both end together at an axi_clk edge.
  task automatic reset_both();
    do settle(); while (axi_clk);
    rst_n = 1'b0;
    repeat (4) settle();
    s_axi_aresetn = 1'b0;
    repeat (4) settle();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
  endtask

  task automatic reset_core();
    settle();
    rst_n = 1'b0;
    repeat (8) settle();
    rst_n = 1'b1;
  endtask

  task automatic reset_axi();
    do settle(); while (axi_clk);
    s_axi_aresetn = 1'b0;
    repeat (4) settle();
    s_axi_aresetn = 1'b1;
  endtask

  // AXI master
  // A request changes only after a clk edge at which axi_clk rose, and a handshake is taken at
  // the next axi_clk edge.
  task automatic axi_phase();
    do settle(); while (!axi_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    axi_phase();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (s_axi_awready !== 1'b1 && waited < 100) begin
      axi_phase();
      waited++;
    end
    axi_phase();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < 100) begin
      axi_phase();
      waited++;
    end
    if (waited >= 100) begin
      $display("reset_top: no response to a write of 0x%03x", address);
      errors++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] expected);
    int waited = 0;
    axi_phase();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1 && waited < 100) begin
      axi_phase();
      waited++;
    end
    axi_phase();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < 100) begin
      axi_phase();
      waited++;
    end
    if (waited >= 100 || s_axi_rdata !== expected) begin
      $display("reset_top: read of 0x%03x gave %h, expected %h", address, s_axi_rdata, expected);
      errors++;
    end
  endtask

  initial begin
    if ($test$plusargs("scan_defined")) scan_defined = 1'b1;

    // Power-up: every register unknown, inputs idle
    repeat (6) settle();
    reset_both();
    judged = 1'b1;
    repeat (100) settle();

    axi_read(12'h000, 32'h4D534D01);
    axi_read(12'h008, 32'h00000FFF);
    axi_read(12'h01C, 32'h00000000);

    // Tile mask at 0, then each reset alone and both together
    axi_write(12'h008, 32'h00000000);
    axi_read(12'h008, 32'h00000000);
    repeat (50) settle();
    reset_axi();
    repeat (20) settle();
    axi_read(12'h008, 32'h00000000);
    reset_core();
    repeat (50) settle();
    axi_read(12'h008, 32'h00000FFF);
    axi_write(12'h008, 32'h00000000);
    reset_both();
    repeat (50) settle();
    axi_read(12'h008, 32'h00000FFF);
    axi_read(12'h01C, 32'h00000000);
    repeat (20) settle();

    if (errors) begin
      $display("reset_top: %0d unknown or wrong values after %0d cycles", errors, cycle);
      $display("RESET FAIL");
    end else begin
      $display("reset_top: every control output known over %0d cycles", cycle);
      $display("RESET PASS");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("reset_top: time-out");
    $display("RESET FAIL");
    $finish;
  end

endmodule
