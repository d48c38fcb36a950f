module lane_fft_booth (
  input  logic [14:0] magnitude,
  input  logic        negate,
  output logic [7:0]  one,
  output logic [7:0]  two,
  output logic [7:0]  negative
);

  // radix-4 digit j from bits 2j+1, 2j, 2j-1 of the non-negative magnitude; the digits of
  // -magnitude are the same digits with their signs flipped
  logic [16:0] extended;

  assign extended = {1'b0, magnitude, 1'b0};

  for (genvar j = 0; j < 8; j++) begin : g_digit
    assign one[j] = extended[2*j+1] ^ extended[2*j];
    assign two[j] = (extended[2*j+2] ^ extended[2*j+1]) && !one[j];
    assign negative[j] = extended[2*j+2] ^ negate;
  end

endmodule
