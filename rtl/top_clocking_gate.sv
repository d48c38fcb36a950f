module top_clocking_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_next,
  input  logic test_mode,
  output logic enable,
  output logic gated_clk
);

  logic enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= enable_next;
    end
  end

  cell_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable_q),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  assign enable = enable_q;

endmodule
