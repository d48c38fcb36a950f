module top_regs_field #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] field
);

  logic field_clk;

  cell_clock_gate u_clock_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_mode),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    field <= value;
  end

endmodule
