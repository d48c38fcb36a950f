module lane_fft_delay_flops #(
  parameter int W     = 12,
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         strobe,
  input  logic [W-1:0] push_re,
  input  logic [W-1:0] push_im,
  output logic [W-1:0] head_re,
  output logic [W-1:0] head_im
);

  logic [2*W-1:0] line [DEPTH];
  logic           line_clk;

  // the whole line shifts only on a strobe, so one gate replaces a hold mux on every bit
  cell_clock_gate u_gate (
    .clk(clk),
    .enable(strobe),
    .test_enable(test_mode),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= {push_im, push_re};
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign head_re = line[DEPTH-1][W-1:0];
  assign head_im = line[DEPTH-1][2*W-1:W];

endmodule
