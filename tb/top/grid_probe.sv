// Read-phase counters of the grid engine, bound into the block testbench for test=gridrate

module grid_probe;

  localparam logic [2:0] STATE_READ = 3'd5;

  longint read_cycles = 0;
  longint reads = 0;
  longint stall_cycles = 0;
  longint idle_cycles = 0;
  longint writebacks = 0;
  longint groups = 0;
  longint short_groups = 0;
  longint reasons [6];
  longint read_histogram [5];
  int passes = 0;
  bit reading = 1'b0;

  localparam int LINE = 0;
  localparam int WRITEBACK = 1;
  localparam int CLASH = 2;
  localparam int BUCKET = 3;
  localparam int SPACING = 4;
  localparam int OTHER = 5;

  function automatic int count_bits(input logic [7:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 8; i++) total += int'(value[i]);
    return total;
  endfunction

  always @(posedge msm_tb.clk) begin
    if (msm_tb.dut.u_grid.state == STATE_READ) begin
      if (!reading) begin
        reading = 1'b1;
        read_cycles = 0;
        reads = 0;
        stall_cycles = 0;
        idle_cycles = 0;
        writebacks = 0;
        groups = 0;
        short_groups = 0;
        for (int k = 0; k < 6; k++) reasons[k] = 0;
        for (int k = 0; k < 5; k++) read_histogram[k] = 0;
      end
      read_cycles++;
      writebacks += count_bits(8'(msm_tb.dut.u_collect.writeback));

      // This cycle's reads
      if (msm_tb.dut.u_grid.stall) stall_cycles++;
      else if (!msm_tb.dut.u_grid.live) idle_cycles++;
      if (msm_tb.dut.u_grid.going) begin
        reads += longint'(msm_tb.dut.u_grid.group_count);
        read_histogram[msm_tb.dut.u_grid.group_count]++;
      end

      // The group prepared for the next cycle, and what keeps its first waiting entry out
      begin
        int w;
        int first;
        int done_count;
        int rank;
        logic [10:0] address;
        w = msm_tb.dut.u_grid.use_follow ? 1 : 0;
        first = -1;
        done_count = 0;
        for (int j = 0; j < 4; j++) begin
          if (msm_tb.dut.u_grid.next_done[w][j]) done_count++;
          if (first < 0 && msm_tb.dut.u_grid.next_exists[w][j] && !msm_tb.dut.u_grid.next_done[w][j]
              && !msm_tb.dut.u_grid.next_take[w][j]) first = j;
        end
        groups++;
        if (first >= 0) begin
          short_groups++;
          rank = 4 * int'(w == 1 ? msm_tb.dut.u_grid.follow : msm_tb.dut.u_grid.group) + first;
          address = msm_tb.dut.u_grid.next_address[w][first];
          if (!msm_tb.dut.u_grid.base_ready[rank]) reasons[LINE]++;
          else if (msm_tb.dut.u_grid.writeback_banks_next[address[2:0]]) reasons[WRITEBACK]++;
          else if (msm_tb.dut.u_grid.op_prolong && msm_tb.dut.u_grid.stall && msm_tb.dut.u_grid.last_read[rank]) reasons[SPACING]++;
          else if ((msm_tb.dut.u_grid.next_clash[w][first] & ~msm_tb.dut.u_grid.next_done[w]) != 4'd0) reasons[CLASH]++;
          else if (!msm_tb.dut.u_grid.bucket_ge_next[first - done_count + 1]) reasons[BUCKET]++;
          else reasons[OTHER]++;
        end
      end
    end else if (reading) begin
      reading = 1'b0;
      $display("probe: read phase %0d: %0d cycles, %0d reads (%0.3f a cycle), %0d write-backs (%0.3f a cycle)",
               passes, read_cycles, reads, real'(reads) / real'(read_cycles), writebacks,
               real'(writebacks) / real'(read_cycles));
      $display("probe: read phase %0d: stalled %0d cycles, no group %0d; reads a cycle 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d",
               passes, stall_cycles, idle_cycles, read_histogram[0], read_histogram[1], read_histogram[2],
               read_histogram[3], read_histogram[4]);
      $display("probe: read phase %0d: %0d of %0d prepared groups cut short, by line not loaded %0d, bank held by write-back %0d, bank or slot clash %0d, bucket %0d, prolongation spacing %0d, other %0d",
               passes, short_groups, groups, reasons[LINE], reasons[WRITEBACK], reasons[CLASH], reasons[BUCKET],
               reasons[SPACING], reasons[OTHER]);
      passes++;
    end
  end

endmodule

bind msm_tb grid_probe probe ();
