module lane_resampler_product #(
  parameter int A_W = 14,
  parameter int B_W = 10,
  parameter int P_W = 26
) (
  input  logic signed [A_W-1:0] a,
  input  logic [B_W-1:0]        b,
  input  logic [P_W-1:0]        addend,
  output logic [P_W-1:0]        sum,
  output logic [P_W-1:0]        carry
);

  // a * b + addend for signed a and unsigned b, left in carry-save form: sum + carry equals
  // the result modulo 2^P_W. The caller adds the two rows in the next pipeline stage.
  localparam int ROWS = B_W + 1;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int i = 0; i < levels; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // partial products and the addend
  logic [P_W-1:0] first_rows [ROWS];

  for (genvar i = 0; i < B_W; i++) begin : g_partial
    assign first_rows[i] = b[i] ? (P_W'(a) << i) : '0;
  end

  assign first_rows[B_W] = addend;

  // 3:2 compression, one level per block
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_after(level + 1);

    logic [P_W-1:0] in_rows [IN_ROWS];
    logic [P_W-1:0] out_rows [OUT_ROWS];

    for (genvar r = 0; r < IN_ROWS; r++) begin : g_in
      if (level == 0) begin : g_first
        assign in_rows[r] = first_rows[r];
      end else begin : g_next
        assign in_rows[r] = g_level[level-1].out_rows[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [P_W-1:0] x;
      logic [P_W-1:0] y;
      logic [P_W-1:0] z;

      assign x = in_rows[3*g];
      assign y = in_rows[3*g+1];
      assign z = in_rows[3*g+2];
      assign out_rows[2*g] = x ^ y ^ z;
      assign out_rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign out_rows[2*GROUPS + r - 3*GROUPS] = in_rows[r];
    end
  end

  assign sum = g_level[LEVELS-1].out_rows[0];
  assign carry = g_level[LEVELS-1].out_rows[1];

endmodule
