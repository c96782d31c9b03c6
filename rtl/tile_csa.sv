// Carry-save reduction of ROWS equal-width rows to two by rows of full
// adders (3:2 counters), three rows into two at each level of the tree.
module tile_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  always_comb begin
    logic [WIDTH-1:0] level_rows [ROWS];
    logic [WIDTH-1:0] next_rows [ROWS];
    int count;
    int next_count;
    for (int i = 0; i < ROWS; i++) begin
      level_rows[i] = rows[i];
      next_rows[i] = rows[i];
    end
    count = ROWS;
    for (int level = 0; level < 12; level++) begin
      if (count > 2) begin
        next_count = 0;
        for (int i = 0; i + 2 < count; i += 3) begin
          next_rows[next_count] = level_rows[i] ^ level_rows[i + 1] ^ level_rows[i + 2];
          next_rows[next_count + 1] = ((level_rows[i] & level_rows[i + 1]) | (level_rows[i] & level_rows[i + 2])
                                       | (level_rows[i + 1] & level_rows[i + 2])) << 1;
          next_count += 2;
        end
        for (int i = count - count % 3; i < count; i++) begin
          next_rows[next_count] = level_rows[i];
          next_count += 1;
        end
        for (int i = 0; i < ROWS; i++) begin
          level_rows[i] = next_rows[i];
        end
        count = next_count;
      end
    end
    sum = level_rows[0];
    carry = (ROWS > 1) ? level_rows[1] : '0;
  end

endmodule
