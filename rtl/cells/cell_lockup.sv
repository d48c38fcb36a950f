module cell_lockup (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // transparent while clk is low, so the next chain segment samples the value of the previous edge
  DLLx1_ASAP7_75t_R u_latch (
    .CLK(clk),
    .D(data_in),
    .Q(data_out)
  );

endmodule
