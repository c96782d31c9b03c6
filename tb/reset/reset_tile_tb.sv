// Four-state reset check of msm_tile in Icarus: no control output is unknown after rst_n.
`timescale 1ns/1ps

module reset_tile_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [3:0] tile_id = 4'd5;
  logic tile_en = 1'b1;
  logic bc_valid = 1'b0;
  logic [2:0] bc_cmd = '0;
  logic [5:0] bc_tag = '0;
  logic [63:0] bc_data = '0;
  logic stall = 1'b0;
  logic xb_valid = 1'b0;
  logic [63:0] xb_data = '0;
  logic rs_valid;
  logic rs_last;
  logic [1:0] rs_kind;
  logic [63:0] rs_data;
  logic rs_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  msm_tile dut (.*);

  always begin
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  end

  int errors = 0;
  int cycle = 0;
  int words = 0;
  bit judged = 1'b0;
  bit scan_defined = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic unknown(input string name, input logic [63:0] value, input int width);
    if ($isunknown(value & ((64'd1 << width) - 1))) begin
      if (errors < 20) $display("reset_tile: cycle %0d: %s is unknown", cycle, name);
      errors++;
    end
  endtask

  // Control outputs, and the result word where rs_valid is high
  always @(negedge clk) begin
    if (judged) begin
      unknown("rs_valid", rs_valid, 1);
      if (rs_valid === 1'b1) begin
        unknown("rs_last", rs_last, 1);
        unknown("rs_kind", rs_kind, 2);
        unknown("rs_data", rs_data, 64);
        words++;
      end
      if (scan_defined) unknown("scan_out", scan_out, 4);
    end
  end

  task automatic settle();
    @(posedge clk);
    #1;
  endtask

  // One broadcast command, then idle
  task automatic broadcast(input logic [2:0] command, input logic [5:0] tag, input logic [63:0] data);
    bc_valid = 1'b1;
    bc_cmd = command;
    bc_tag = tag;
    bc_data = data;
    settle();
    bc_valid = 1'b0;
    bc_cmd = '0;
    bc_tag = '0;
    bc_data = '0;
  endtask

  // rst_n is low for exactly 8 clk edges, the block's minimum.
  task automatic reset();
    rst_n = 1'b0;
    repeat (8) settle();
    rst_n = 1'b1;
  endtask

  initial begin
    if ($test$plusargs("scan_defined")) scan_defined = 1'b1;
    if ($test$plusargs("tile_off")) tile_en = 1'b0;

    // Power-up: every register unknown, inputs idle
    repeat (6) settle();
    reset();
    judged = 1'b1;
    repeat (100) settle();

    // A pass end on empty buffers: an enabled tile answers with one EMPTY word
    broadcast(3'd3, 6'd0, 64'd0);
    repeat (60) settle();
    if (words != (tile_en ? 1 : 0)) begin
      $display("reset_tile: %0d result words after a pass end, expected %0d", words, tile_en ? 1 : 0);
      errors++;
    end

    // rst_n again in the middle of a stall
    stall = 1'b1;
    repeat (4) settle();
    reset();
    stall = 1'b0;
    repeat (60) settle();

    if (errors) begin
      $display("reset_tile: %0d unknown or wrong values after %0d cycles, tile_en %b", errors, cycle, tile_en);
      $display("RESET FAIL");
    end else begin
      $display("reset_tile: every control output known over %0d cycles, tile_en %b", cycle, tile_en);
      $display("RESET PASS");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("reset_tile: time-out");
    $display("RESET FAIL");
    $finish;
  end

endmodule
