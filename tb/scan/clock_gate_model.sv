// the kit's Liberty describes ICG cells by a state table that Yosys does not read,
// so every ICG master of a netlist is given this behaviour under its own name
module clock_gate_model (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
