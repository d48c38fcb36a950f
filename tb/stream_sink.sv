`timescale 1ns/1ps

module stream_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] out_data,
  input  logic [23:0]  out_tag,
  input  logic         out_last,
  input  logic         out_valid,
  output logic         out_ready
);

  typedef struct {
    logic [255:0] data;
    logic [23:0]  tag;
    logic         last;
    longint       cycle;
  } beat_t;

  beat_t  beats [$];

  longint cycle = 0;
  longint accepted = 0;
  int     errors = 0;

  // out_ready is low while cycle is inside [stall_from, stall_to)
  longint stall_from = 0;
  longint stall_to = 0;
  int     stall_every = 0;
  int     stall_length = 0;
  longint stall_repeat_from = 0;
  longint stall_repeat_to = 0;

  // with wait_valid set, out_ready rises only in the cycle after a beat was seen offered
  bit     wait_valid = 1'b0;

  bit           held = 1'b0;
  logic [255:0] held_data = '0;
  logic [23:0]  held_tag = '0;
  logic         held_last = 1'b0;

  initial begin
    out_ready = 1'b1;
  end

  function automatic bit stalled(input longint at);
    if (at >= stall_from && at < stall_to) begin
      return 1'b1;
    end
    if (stall_every > 0 && at >= stall_repeat_from && at < stall_repeat_to) begin
      if (((at - stall_repeat_from) % stall_every) < stall_length) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("[%0t] ERROR stream: %s", $time, text);
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  // out_ready changes and the outputs are sampled on the falling edge, between the sampling edges
  always @(negedge clk) begin
    beat_t beat;

    out_ready = wait_valid ? held : !stalled(cycle);
    if (!rst_n) begin
      held = 1'b0;
    end else begin
      if (held && !out_valid) begin
        fail("out_valid fell before the beat was taken");
      end else if (held && (out_data !== held_data || out_tag !== held_tag || out_last !== held_last)) begin
        fail("out_data, out_tag or out_last changed while out_valid waited for out_ready");
      end
      if (out_valid && $isunknown({out_tag, out_last})) begin
        fail($sformatf("unknown bits on out_tag %h or out_last with out_valid", out_tag));
      end
      if (!out_valid && out_last !== 1'b0) begin
        fail("out_last not 0 while out_valid is low");
      end
      held = out_valid && !out_ready;
      held_data = out_data;
      held_tag = out_tag;
      held_last = out_last;
      if (out_valid && out_ready) begin
        beat.data = out_data;
        beat.tag = out_tag;
        beat.last = out_last;
        beat.cycle = cycle;
        beats.push_back(beat);
        accepted++;
      end
    end
  end

endmodule
