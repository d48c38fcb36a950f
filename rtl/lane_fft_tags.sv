module lane_fft_tags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:1] strobe,
  input  logic       in_real,
  input  logic       in_first,
  input  logic       in_len256,
  input  logic [7:0] in_scale,
  input  logic       in_err,
  output logic [8:1] butterfly,
  output logic [8:1] scale,
  output logic [8:0] position1,
  output logic [7:0] position2,
  output logic [6:0] position3,
  output logic [5:0] position4,
  output logic [1:0] turn1,
  output logic       turn2,
  output logic [7:0] turn3,
  output logic [1:0] turn4,
  output logic       turn5,
  output logic [7:0] turn6,
  output logic       turn7,
  output logic       out_real,
  output logic       out_first,
  output logic       out_len256,
  output logic       out_err
);

  // Each stage counts the samples at its input. Stage s starts at -(1024 - 2*D) so that the
  // samples it sees before the first real one map to the segments that reset marks not real.
  logic [10:0] count [1:8];
  logic [10:0] next_count [1:8];

  for (genvar s = 1; s <= 8; s++) begin : g_count
    localparam logic [10:0] START = 11'((1024 + (2048 >> s)) % 2048);

    assign next_count[s] = strobe[s] ? count[s] + 11'd1 : count[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[s] <= START;
      end else begin
        count[s] <= next_count[s];
      end
    end
  end

  // segment tags, one entry per 512 samples at the stage 1 input
  logic [3:0] segment_real;
  logic [3:0] segment_first;
  logic [3:0] segment_len256;
  logic [3:0] segment_err;
  logic [7:1] segment_scale [4];

  logic [1:0] in_segment;
  logic [1:0] previous_segment;
  logic       segment_start;
  logic       carry_err;

  assign in_segment = count[1][10:9];
  assign previous_segment = in_segment - 2'd1;
  assign segment_start = (count[1][8:0] == 9'd0);
  // the second half of a 256-point frame takes over the error of the first half
  assign carry_err = in_len256 && count[1][9] && segment_err[previous_segment];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_real <= '0;
      segment_first <= '0;
      segment_len256 <= '0;
      segment_err <= '0;
      for (int i = 0; i < 4; i++) begin
        segment_scale[i] <= '0;
      end
    end else if (strobe[1]) begin
      if (segment_start) begin
        segment_real[in_segment] <= in_real;
        segment_first[in_segment] <= in_first;
        segment_len256[in_segment] <= in_len256;
        segment_scale[in_segment] <= in_scale[7:1];
        segment_err[in_segment] <= in_err || carry_err;
      end else if (in_err) begin
        segment_err[in_segment] <= 1'b1;
      end
    end
  end

  // Butterfly enables and scale bits are looked up from the next count, so that they leave
  // flip-flops at the strobe. The entries read are never the one that stage 1 is writing.
  logic       phase1;
  logic       first_half256;
  logic [8:2] phase;
  logic [8:2] stage_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase1 <= 1'b0;
      first_half256 <= 1'b0;
    end else begin
      phase1 <= next_count[1][9];
      first_half256 <= segment_len256[{next_count[1][10], 1'b0}];
    end
  end

  assign butterfly[1] = phase1 && first_half256 && in_len256;
  assign scale[1] = in_scale[0];

  for (genvar s = 2; s <= 8; s++) begin : g_stage
    localparam logic [10:0] START = 11'((1024 + (2048 >> s)) % 2048);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[s] <= START[10-s];
        stage_scale[s] <= 1'b0;
      end else begin
        phase[s] <= next_count[s][10-s];
        stage_scale[s] <= segment_scale[next_count[s][10:9]][s-1];
      end
    end

    assign butterfly[s] = phase[s];
    assign scale[s] = stage_scale[s];
  end

  assign position1 = count[1][8:0];
  assign position2 = count[2][7:0];
  assign position3 = count[3][6:0];
  assign position4 = count[4][5:0];

  // Output sample = input sample - D. Only the count bits above the unchanged low part are
  // recomputed, bit 0 of each result lines up with count bit 7, 7, 7, 4, 4, 4, 2, 2.
  logic [3:0] out1;
  logic [1:0] out2;
  logic [3:0] out3;
  logic [2:0] out4;
  logic [1:0] out5;
  logic [2:0] out6;
  logic [1:0] out7;
  logic [8:0] out8;

  assign out1 = count[1][10:7] - 4'd4;
  assign out2 = count[2][8:7] - 2'd2;
  assign out3 = count[3][10:7] - 4'd1;
  assign out4 = count[4][6:4] - 3'd4;
  assign out5 = count[5][5:4] - 2'd2;
  assign out6 = count[6][6:4] - 3'd1;
  assign out7 = count[7][3:2] - 2'd2;
  assign out8 = count[8][10:2] - 9'd1;

  // rotation after each stage, registered beside the stage output
  logic       len256_out1;
  logic       len256_out3;
  logic [2:0] multiplier3;
  logic [2:0] multiplier6;
  logic [4:0] exponent6;

  assign len256_out1 = segment_len256[out1[3:2]];
  assign len256_out3 = segment_len256[out3[3:2]];
  assign multiplier3 = {out3[0], out3[1], out3[2] && len256_out3};
  assign multiplier6 = {out6[0], out6[1], out6[2]};
  assign exponent6 = count[6][3:2] * multiplier6;

  always_ff @(posedge clk) begin
    turn1 <= (len256_out1 && out1[2]) ? out1[1:0] : 2'd0;
    turn2 <= out2[1] && out2[0];
    turn3 <= count[3][6:2] * multiplier3;
    turn4 <= out4[2] ? out4[1:0] : 2'd0;
    turn5 <= out5[1] && out5[0];
    turn6 <= {exponent6, 3'b000};
    turn7 <= out7[1] && out7[0];
  end

  // tags of the sample leaving stage 8
  logic [1:0] final_segment;
  logic [1:0] final_err_segment;
  logic       final_first;

  assign final_segment = out8[8:7];
  assign final_err_segment = segment_len256[final_segment] ? (final_segment | 2'd1) : final_segment;
  assign final_first = (out8[6:0] == 7'd0) && (count[8][1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_real <= 1'b0;
      out_first <= 1'b0;
      out_len256 <= 1'b0;
      out_err <= 1'b0;
    end else begin
      out_real <= segment_real[final_segment];
      out_first <= segment_first[final_segment] && final_first;
      out_len256 <= segment_len256[final_segment];
      out_err <= segment_err[final_err_segment];
    end
  end

endmodule
