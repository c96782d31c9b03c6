// Charge product, scale and the three force components with their rounding.
// Every product is reduced to carry-save form in one stage and summed in the
// next. The rounding of the force works on the carry-save pair directly: the
// low byte gives the carry into the kept bits and the decision to round up,
// and the round-up bit is added later as the accumulator's carry in. Only
// pairs inside the cutoff enter this unit, so its registers switch for those
// alone.
module tile_force (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n_q,
  input  logic               st,

  input  logic               live4,
  input  logic               buf4,
  input  logic [1:0]         slot4,
  input  logic signed [15:0] qh4,
  input  logic signed [15:0] qm4,
  input  logic signed [17:0] dk4 [3],
  input  logic signed [24:0] g9,

  output logic               live12,
  output logic [7:0]         hot12,
  output logic               live13,
  output logic [7:0]         hit13,
  output logic signed [34:0] e13 [3],
  output logic               round13 [3],
  output logic               busy
);

  logic [13:5]        live;
  logic [12:5]        clk_stage;
  logic               clk_live;
  logic               clk_live13;
  logic [12:5]        stage_open;

  logic [2:0]         index5;
  logic [2:0]         index6;
  logic [2:0]         index7;
  logic [2:0]         index8;
  logic [2:0]         index9;
  logic [2:0]         index10;
  logic [2:0]         index11;

  // The delta and product arrays are packed so that Icarus can copy them
  // whole, with element 0 on the left as in the unpacked ports.
  logic [0:2][17:0]   dk5;
  logic [0:2][17:0]   dk6;
  logic [0:2][17:0]   dk7;
  logic [0:2][17:0]   dk8;
  logic [0:2][17:0]   dk9;
  logic [0:2][17:0]   dk10;
  logic [0:2][17:0]   dk11;

  logic [31:0]        qq_sum;
  logic [31:0]        qq_carry;
  logic [31:0]        qq_sum5;
  logic [31:0]        qq_carry5;
  logic [31:0]        qq_total;
  logic               qq_total_carry;
  logic signed [23:0] qs6;
  logic signed [23:0] qs7;
  logic signed [23:0] qs8;
  logic signed [23:0] qs9;

  logic [48:0]        gq_sum;
  logic [48:0]        gq_carry;
  logic [48:0]        gq_sum10;
  logic [48:0]        gq_carry10;
  logic [48:0]        f_sum;
  logic               f_carry;
  logic signed [24:0] f11;

  logic [0:2][42:0]   fd_sum;
  logic [0:2][42:0]   fd_carry;
  logic [0:2][42:0]   fd_sum12;
  logic [0:2][42:0]   fd_carry12;
  logic [8:0]         p_low [3];
  logic               p_bit8 [3];
  logic               round_up [3];
  logic [34:0]        e_next [3];
  logic               e_carry [3];

  // Live bits
  msm_icg u_gate_live (
    .clk         (clk),
    .enable      (~st & (live4 | busy) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (clk_live)
  );

  always_ff @(posedge clk_live) begin
    if (!rst_n_q) begin
      live <= '0;
    end else begin
      live <= {live[12:5], live4};
    end
  end

  assign live12 = live[12];
  assign live13 = live[13];
  assign busy = live != '0;

  // One gate a stage, opened by the live bit of the stage before
  assign stage_open = {live[11:5], live4};

  for (genvar s = 5; s <= 12; s++) begin : g_stage
    msm_icg u_gate_stage (
      .clk         (clk),
      .enable      (~st & stage_open[s] | ~rst_n_q),
      .test_enable (scan_en),
      .gated_clk   (clk_stage[s])
    );
  end

  // Stage 5: qh qm in carry-save form
  tile_csmul #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .P_WIDTH (32)
  ) u_charge (
    .a     (qh4),
    .b     (qm4),
    .sum   (qq_sum),
    .carry (qq_carry)
  );

  always_ff @(posedge clk_stage[5]) begin
    qq_sum5 <= qq_sum;
    qq_carry5 <= qq_carry;
    for (int k = 0; k < 3; k++) begin
      dk5[k] <= dk4[k];
    end
    index5 <= {buf4, slot4};
  end

  // Stage 6: qs = (qh qm) >>> 8
  tile_add #(
    .WIDTH (32)
  ) u_charge_add (
    .a         (qq_sum5),
    .b         (qq_carry5),
    .carry_in  (1'b0),
    .sum       (qq_total),
    .carry_out (qq_total_carry)
  );

  always_ff @(posedge clk_stage[6]) begin
    qs6 <= qq_total[31:8];
    dk6 <= dk5;
    index6 <= index5;
  end

  // Stages 7 to 9: wait for g
  always_ff @(posedge clk_stage[7]) begin
    qs7 <= qs6;
    dk7 <= dk6;
    index7 <= index6;
  end

  always_ff @(posedge clk_stage[8]) begin
    qs8 <= qs7;
    dk8 <= dk7;
    index8 <= index7;
  end

  always_ff @(posedge clk_stage[9]) begin
    qs9 <= qs8;
    dk9 <= dk8;
    index9 <= index8;
  end

  // Stage 10: g qs in carry-save form
  tile_csmul #(
    .A_WIDTH (25),
    .B_WIDTH (24),
    .P_WIDTH (49)
  ) u_scale (
    .a     (g9),
    .b     (qs9),
    .sum   (gq_sum),
    .carry (gq_carry)
  );

  always_ff @(posedge clk_stage[10]) begin
    gq_sum10 <= gq_sum;
    gq_carry10 <= gq_carry;
    dk10 <= dk9;
    index10 <= index9;
  end

  // Stage 11: f = (g qs) >>> 24
  tile_add #(
    .WIDTH (49)
  ) u_scale_add (
    .a         (gq_sum10),
    .b         (gq_carry10),
    .carry_in  (1'b0),
    .sum       (f_sum),
    .carry_out (f_carry)
  );

  always_ff @(posedge clk_stage[11]) begin
    f11 <= f_sum[48:24];
    dk11 <= dk10;
    index11 <= index10;
  end

  // Stage 12: f dk in carry-save form
  for (genvar k = 0; k < 3; k++) begin : g_axis
    tile_csmul #(
      .A_WIDTH (25),
      .B_WIDTH (18),
      .P_WIDTH (43)
    ) u_force (
      .a     (f11),
      .b     (dk11[k]),
      .sum   (fd_sum[k]),
      .carry (fd_carry[k])
    );
  end

  always_ff @(posedge clk_stage[12]) begin
    fd_sum12 <= fd_sum;
    fd_carry12 <= fd_carry;
    hot12 <= 8'd1 << index11;
  end

  // Stage 13: round(p / 256), half to even, as floor(p / 256) and a round-up bit
  for (genvar k = 0; k < 3; k++) begin : g_round
    tile_add #(
      .WIDTH (8)
    ) u_low (
      .a         (fd_sum12[k][7:0]),
      .b         (fd_carry12[k][7:0]),
      .carry_in  (1'b0),
      .sum       (p_low[k][7:0]),
      .carry_out (p_low[k][8])
    );

    assign p_bit8[k] = fd_sum12[k][8] ^ fd_carry12[k][8] ^ p_low[k][8];
    assign round_up[k] = p_low[k][7] & ((p_low[k][6:0] != 7'd0) | p_bit8[k]);

    tile_add #(
      .WIDTH (35)
    ) u_high (
      .a         (fd_sum12[k][42:8]),
      .b         (fd_carry12[k][42:8]),
      .carry_in  (p_low[k][8]),
      .sum       (e_next[k]),
      .carry_out (e_carry[k])
    );
  end

  msm_icg u_gate_s13 (
    .clk         (clk),
    .enable      (~st & live[12] | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (clk_live13)
  );

  always_ff @(posedge clk_live13) begin
    for (int k = 0; k < 3; k++) begin
      e13[k] <= e_next[k];
      round13[k] <= round_up[k];
    end
    hit13 <= hot12;
  end

endmodule
