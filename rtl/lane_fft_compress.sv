module lane_fft_compress #(
  parameter int WIDTH = 30,
  parameter int ROWS  = 16
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Each level turns groups of four rows into two (4:2), then a last group of three into
  // two (3:2). Rows left over in a level pass through unchanged.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int i = 0; i < levels; i++) begin
      if (count >= 4) begin
        count = 2 * (count / 4) + count % 4;
      end else if (count == 3) begin
        count = 2;
      end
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

  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                input logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    logic [WIDTH-1:0] level_rows [COUNT];

    if (l == 0) begin : g_input
      assign level_rows = rows;
    end else if (rows_after(l - 1) >= 4) begin : g_four
      localparam int ABOVE = rows_after(l - 1);
      localparam int GROUPS = ABOVE / 4;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] d;
        logic [WIDTH-1:0] partial;
        logic [WIDTH-1:0] across;

        assign a = g_level[l-1].level_rows[4*g];
        assign b = g_level[l-1].level_rows[4*g+1];
        assign c = g_level[l-1].level_rows[4*g+2];
        assign d = g_level[l-1].level_rows[4*g+3];
        assign partial = a ^ b ^ c;
        assign across = majority(a, b, c);
        assign level_rows[2*g] = partial ^ d ^ across;
        assign level_rows[2*g+1] = majority(partial, d, across);
      end

      for (genvar r = 0; r < ABOVE % 4; r++) begin : g_pass
        assign level_rows[2*GROUPS+r] = g_level[l-1].level_rows[4*GROUPS+r];
      end
    end else begin : g_three
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = g_level[l-1].level_rows[0];
      assign b = g_level[l-1].level_rows[1];
      assign c = g_level[l-1].level_rows[2];
      assign level_rows[0] = a ^ b ^ c;
      assign level_rows[1] = majority(a, b, c);
    end
  end

  assign sum = g_level[LEVELS].level_rows[0];
  assign carry = g_level[LEVELS].level_rows[1];

endmodule
