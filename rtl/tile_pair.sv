// Front of the pair pipeline: position deltas across the cell offset, the
// three squares, r squared, and the cutoff compare with the segment split.
// The squares leave their stage as six carry-save vectors, the next stage
// reduces them to two, and the cutoff stage adds those before it compares and
// shifts. From stage 4 on a pair travels only if it lies inside the cutoff.
module tile_pair (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n_q,
  input  logic        st,

  input  logic        cutoff_we,
  input  logic        shift_we,
  input  logic [31:0] bc_data_q,

  input  logic        issue_valid,
  input  logic [7:0]  issue_hot,
  input  logic [63:0] home_atom,
  input  logic [63:0] nb_atom,
  input  logic [1:0]  nb_ox,
  input  logic [1:0]  nb_oy,
  input  logic [1:0]  nb_oz,

  output logic               live4,
  output logic               buf4,
  output logic [1:0]         slot4,
  output logic [3:0]         seg4,
  output logic [15:0]        t4,
  output logic signed [15:0] qh4,
  output logic signed [15:0] qm4,
  output logic signed [17:0] dk4 [3],
  output logic               busy
);

  logic [31:0] cutoff;
  logic [4:0]  seg_shift;
  logic        clk_cutoff;
  logic        clk_shift;

  logic        v1;
  logic        v2;
  logic        v3;
  logic        clk_valid;
  logic        clk_s1;
  logic        clk_s2;
  logic        clk_s3;
  logic        clk_s4;

  // The delta arrays are packed so that Icarus can copy them whole, with
  // element 0 on the left as in the unpacked ports.
  logic [0:2][17:0]   delta;
  logic [47:0]        home_pos;
  logic [47:0]        nb_pos;
  logic [1:0]         nb_off [3];

  logic [0:2][17:0]   dk1;
  logic signed [15:0] qh1;
  logic signed [15:0] qm1;
  logic               buf1;
  logic [1:0]         slot1;

  logic [2:0]         issue_index;
  logic               delta_carry [3];
  logic [35:0]        square_sum [3];
  logic [35:0]        square_carry [3];
  logic [35:0]        square_rows [6];
  logic [35:0]        square_rows2 [6];
  logic [35:0]        r2_sum;
  logic [35:0]        r2_carry_vector;
  logic [35:0]        r2_sum3;
  logic [35:0]        r2_carry3;
  logic [35:0]        r2;
  logic               r2_carry;
  logic [31:0]        cutoff_diff;
  logic               cutoff_borrow_n;
  logic [0:2][17:0]   dk2;
  logic signed [15:0] qh2;
  logic signed [15:0] qm2;
  logic               buf2;
  logic [1:0]         slot2;

  logic [0:2][17:0]   dk3;
  logic signed [15:0] qh3;
  logic signed [15:0] qm3;
  logic               buf3;
  logic [1:0]         slot3;

  logic [35:0]        w_full;
  logic               w_small;
  logic               in_cutoff;

  // Cutoff and segment shift
  msm_icg u_gate_cutoff (
    .clk         (clk),
    .enable      (cutoff_we | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (clk_cutoff)
  );

  always_ff @(posedge clk_cutoff) begin
    if (!rst_n_q) begin
      cutoff <= 32'd0;
    end else begin
      cutoff <= bc_data_q;
    end
  end

  msm_icg u_gate_shift (
    .clk         (clk),
    .enable      (shift_we | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (clk_shift)
  );

  always_ff @(posedge clk_shift) begin
    if (!rst_n_q) begin
      seg_shift <= 5'd0;
    end else begin
      seg_shift <= bc_data_q[4:0];
    end
  end

  // Valid bits
  msm_icg u_gate_valid (
    .clk         (clk),
    .enable      (~st & (issue_valid | v1 | v2 | v3 | live4) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (clk_valid)
  );

  always_ff @(posedge clk_valid) begin
    if (!rst_n_q) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      live4 <= 1'b0;
    end else begin
      v1 <= issue_valid;
      v2 <= v1;
      v3 <= v2;
      live4 <= v3 & in_cutoff;
    end
  end

  assign busy = v1 | v2 | v3 | live4;

  // Stage 1: deltas, dk = (ok * 65536 + km) - kh
  assign home_pos = home_atom[47:0];
  assign nb_pos = nb_atom[47:0];
  assign nb_off[0] = nb_ox;
  assign nb_off[1] = nb_oy;
  assign nb_off[2] = nb_oz;

  for (genvar k = 0; k < 3; k++) begin : g_delta
    tile_add #(
      .WIDTH (18)
    ) u_delta (
      .a         ({nb_off[k], nb_pos[16*k +: 16]}),
      .b         ({2'b11, ~home_pos[16*k +: 16]}),
      .carry_in  (1'b1),
      .sum       (delta[k]),
      .carry_out (delta_carry[k])
    );
  end

  assign issue_index = {issue_hot[7] | issue_hot[6] | issue_hot[5] | issue_hot[4],
                        issue_hot[7] | issue_hot[6] | issue_hot[3] | issue_hot[2],
                        issue_hot[7] | issue_hot[5] | issue_hot[3] | issue_hot[1]};

  msm_icg u_gate_s1 (
    .clk         (clk),
    .enable      (issue_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    dk1 <= delta;
    qh1 <= home_atom[63:48];
    qm1 <= nb_atom[63:48];
    {buf1, slot1} <= issue_index;
  end

  // Stage 2: squares in carry-save form
  for (genvar k = 0; k < 3; k++) begin : g_square
    tile_csmul #(
      .A_WIDTH (18),
      .B_WIDTH (18),
      .P_WIDTH (36)
    ) u_square (
      .a     (dk1[k]),
      .b     (dk1[k]),
      .sum   (square_sum[k]),
      .carry (square_carry[k])
    );
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      square_rows[2*k] = square_sum[k];
      square_rows[2*k+1] = square_carry[k];
    end
  end

  msm_icg u_gate_s2 (
    .clk         (clk),
    .enable      (~st & v1 | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    for (int i = 0; i < 6; i++) begin
      square_rows2[i] <= square_rows[i];
    end
    dk2 <= dk1;
    qh2 <= qh1;
    qm2 <= qm1;
    buf2 <= buf1;
    slot2 <= slot1;
  end

  // Stage 3: the six square vectors to two
  tile_csa #(
    .ROWS  (6),
    .WIDTH (36)
  ) u_r2_tree (
    .rows  (square_rows2),
    .sum   (r2_sum),
    .carry (r2_carry_vector)
  );

  msm_icg u_gate_s3 (
    .clk         (clk),
    .enable      (~st & v2 | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    r2_sum3 <= r2_sum;
    r2_carry3 <= r2_carry_vector;
    dk3 <= dk2;
    qh3 <= qh2;
    qm3 <= qm2;
    buf3 <= buf2;
    slot3 <= slot2;
  end

  // Stage 4: r2, cutoff compare and segment split
  tile_add #(
    .WIDTH (36)
  ) u_r2_add (
    .a         (r2_sum3),
    .b         (r2_carry3),
    .carry_in  (1'b0),
    .sum       (r2),
    .carry_out (r2_carry)
  );

  tile_add #(
    .WIDTH (32)
  ) u_cutoff (
    .a         (r2[35:4]),
    .b         (~cutoff),
    .carry_in  (1'b1),
    .sum       (cutoff_diff),
    .carry_out (cutoff_borrow_n)
  );

  assign w_full = r2 >> seg_shift;
  assign w_small = w_full[35:20] == 16'd0;
  assign in_cutoff = (r2 != 36'd0) & ~cutoff_borrow_n & w_small;

  msm_icg u_gate_s4 (
    .clk         (clk),
    .enable      (~st & v3 | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    seg4 <= w_full[19:16];
    t4 <= w_full[15:0];
    for (int k = 0; k < 3; k++) begin
      dk4[k] <= dk3[k];
    end
    qh4 <= qh3;
    qm4 <= qm3;
    buf4 <= buf3;
    slot4 <= slot3;
  end

endmodule
