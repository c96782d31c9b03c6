// Force accumulators, two buffers of four slots with x, y and z each. A slot
// has its own clock gate, opened only by an inside pair of that slot. A fresh
// bit per slot stands for a zero accumulator, so a slot restarts from 0 in the
// next pass that uses it without clearing 120 flops after its drain. The
// accumulator of a pair is read a cycle early, while the pair is in the
// rounding stage, and when the pair ahead of it writes the same slot in that
// cycle, the new sum is taken instead. The accumulate stage then holds only
// the add and the saturation.
module tile_accum (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n_q,
  input  logic               st,

  input  logic               live12,
  input  logic [7:0]         hot12,
  input  logic               live13,
  input  logic [7:0]         hit13,
  input  logic signed [34:0] e13 [3],
  input  logic               round13 [3],

  input  logic               drain_buf,
  input  logic [1:0]         drain_slot,
  input  logic               drain_clear,
  output logic [39:0]        drain_fx,
  output logic [39:0]        drain_fy,
  output logic [39:0]        drain_fz
);

  logic signed [39:0] acc [8][3];
  logic [7:0]         fresh;
  logic [7:0]         clk_slot;
  logic               clk_fresh;
  logic [2:0]         drain_index;
  logic [39:0]        acc_read [3];
  logic [39:0]        acc_early [3];
  logic               forward;
  logic               clk_early;
  logic [40:0]        acc_sum [3];
  logic               acc_carry [3];
  logic signed [39:0] acc_next [3];

  assign drain_index = {drain_buf, drain_slot};

  // Early read for the pair in the rounding stage
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      acc_read[k] = 40'd0;
      for (int i = 0; i < 8; i++) begin
        acc_read[k] = acc_read[k] | ({40{hot12[i] & ~fresh[i]}} & acc[i][k]);
      end
    end
  end

  msm_icg u_gate_early (
    .clk         (clk),
    .enable      (~st & live12 | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (clk_early)
  );

  assign forward = live13 & (hit13 == hot12);

  always_ff @(posedge clk_early) begin
    for (int k = 0; k < 3; k++) begin
      acc_early[k] <= forward ? acc_next[k] : acc_read[k];
    end
  end

  // Saturating accumulate
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (acc_sum[k][40] != acc_sum[k][39]) begin
        acc_next[k] = {acc_sum[k][40], {39{~acc_sum[k][40]}}};
      end else begin
        acc_next[k] = acc_sum[k][39:0];
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_axis
    tile_add #(
      .WIDTH (41)
    ) u_acc_add (
      .a         ({acc_early[k][39], acc_early[k]}),
      .b         (41'(e13[k])),
      .carry_in  (round13[k]),
      .sum       (acc_sum[k]),
      .carry_out (acc_carry[k])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_slot
    msm_icg u_gate_slot (
      .clk         (clk),
      .enable      (~st & live13 & hit13[i] | ~rst_n_q),
      .test_enable (scan_en),
      .gated_clk   (clk_slot[i])
    );

    logic [0:2][39:0] force_sum;

    always_ff @(posedge clk_slot[i]) begin
      for (int k = 0; k < 3; k++) begin
        force_sum[k] <= acc_next[k];
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_axis
      assign acc[i][k] = force_sum[k];
    end
  end

  // Fresh bits
  msm_icg u_gate_fresh (
    .clk         (clk),
    .enable      (~st & (live13 | drain_clear) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (clk_fresh)
  );

  always_ff @(posedge clk_fresh) begin
    if (!rst_n_q) begin
      fresh <= 8'hff;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (live13 && hit13[i]) begin
          fresh[i] <= 1'b0;
        end else if (drain_clear && drain_index == i[2:0]) begin
          fresh[i] <= 1'b1;
        end
      end
    end
  end

  // Drain read
  assign drain_fx = fresh[drain_index] ? 40'd0 : acc[drain_index][0];
  assign drain_fy = fresh[drain_index] ? 40'd0 : acc[drain_index][1];
  assign drain_fz = fresh[drain_index] ? 40'd0 : acc[drain_index][2];

endmodule
