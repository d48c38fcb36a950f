`timescale 1ns/1ps

module link_source #(
  parameter int NLANE = 8,
  parameter int SLOTS = 4,
  parameter int PATTERNS = 4,
  parameter int MAX_WORDS = 1024
) (
  input  logic                 clk,
  output logic [48*NLANE-1:0]  link_data,
  output logic [NLANE-1:0]     link_valid,
  output logic [NLANE-1:0]     link_marker
);

  // chirp words as the front ends send them, {marker, data}
  logic [48:0] store [SLOTS][NLANE][PATTERNS][MAX_WORDS];
  int          store_count [SLOTS][NLANE][PATTERNS];

  // a command sends count words of one stored chirp from word first (all of it for a count
  // below zero), or count idle cycles, on every lane in lanes
  typedef struct {
    bit             gap;
    logic [NLANE-1:0] lanes;
    int             slot;
    logic [2*NLANE-1:0] patterns;
    int             first;
    int             count;
    bit             keep_marker;
  } command_t;

  command_t incoming [$];
  command_t commands [NLANE][$];
  int       position [NLANE];

  bit      enable [NLANE];
  longint  sent [NLANE];
  longint  edges = 0;
  bit      junk_when_idle = 1'b1;

  initial begin
    link_data = '0;
    link_valid = '0;
    link_marker = '0;
    for (int lane = 0; lane < NLANE; lane++) begin
      enable[lane] = 1'b1;
      sent[lane] = 0;
      position[lane] = 0;
    end
  end

  function automatic void send_chirp(input logic [NLANE-1:0] lanes, input int slot, input logic [2*NLANE-1:0] patterns);
    command_t command;

    command.gap = 1'b0;
    command.lanes = lanes;
    command.slot = slot;
    command.patterns = patterns;
    command.first = 0;
    command.count = -1;
    command.keep_marker = 1'b1;
    incoming.push_back(command);
  endfunction

  function automatic void send(input int lane, input int slot, input int pattern, input int first, input int count, input bit keep_marker);
    command_t command;

    command.gap = 1'b0;
    command.lanes = '0;
    command.lanes[lane] = 1'b1;
    command.slot = slot;
    command.patterns = '0;
    command.patterns[2 * lane +: 2] = 2'(pattern);
    command.first = first;
    command.count = count;
    command.keep_marker = keep_marker;
    if (count > 0) begin
      incoming.push_back(command);
    end
  endfunction

  function automatic void send_gap(input int lane, input int count);
    command_t command;

    command.gap = 1'b1;
    command.lanes = '0;
    command.lanes[lane] = 1'b1;
    command.slot = 0;
    command.patterns = '0;
    command.first = 0;
    command.count = count;
    command.keep_marker = 1'b0;
    if (count > 0) begin
      incoming.push_back(command);
    end
  endfunction

  function automatic void expand();
    command_t command;
    command_t single;

    while (incoming.size() != 0) begin
      command = incoming.pop_front();
      for (int lane = 0; lane < NLANE; lane++) begin
        if (command.lanes[lane]) begin
          single = command;
          single.patterns = '0;
          single.patterns[1:0] = command.patterns[2 * lane +: 2];
          if (single.count < 0) begin
            single.count = store_count[command.slot][lane][command.patterns[2 * lane +: 2]];
          end
          if (single.count > 0) begin
            commands[lane].push_back(single);
          end
        end
      end
    end
  endfunction

  // clk_if cycles until the words queued on a lane so far are all sent
  function automatic longint backlog(input int lane);
    longint total;

    total = 0;
    foreach (commands[lane][i]) begin
      total += commands[lane][i].count;
    end
    foreach (incoming[i]) begin
      if (incoming[i].lanes[lane]) begin
        total += incoming[i].count >= 0 ? incoming[i].count : store_count[incoming[i].slot][lane][incoming[i].patterns[2 * lane +: 2]];
      end
    end
    return total - position[lane];
  endfunction

  function automatic void flush_all();
    incoming.delete();
    for (int lane = 0; lane < NLANE; lane++) begin
      commands[lane].delete();
      position[lane] = 0;
    end
  endfunction

  function automatic bit all_empty();
    if (incoming.size() != 0) begin
      return 1'b0;
    end
    for (int lane = 0; lane < NLANE; lane++) begin
      if (commands[lane].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // words change on the falling edge, half a clk_if cycle from the edges that sample them
  always @(negedge clk) begin
    command_t command;
    logic [48:0] word;
    bit idle;

    edges++;
    expand();
    for (int lane = 0; lane < NLANE; lane++) begin
      idle = 1'b1;
      word = '0;
      if (enable[lane] && commands[lane].size() != 0) begin
        command = commands[lane][0];
        if (!command.gap) begin
          word = store[command.slot][lane][command.patterns[1:0]][command.first + position[lane]];
          if (!command.keep_marker) begin
            word[48] = 1'b0;
          end
          idle = 1'b0;
        end
        position[lane]++;
        if (position[lane] >= command.count) begin
          void'(commands[lane].pop_front());
          position[lane] = 0;
        end
      end
      if (idle) begin
        link_valid[lane] = 1'b0;
        link_marker[lane] = junk_when_idle ? 1'($urandom) : 1'b0;
        link_data[48*lane +: 48] = junk_when_idle ? {16'($urandom), $urandom} : 48'h0;
      end else begin
        link_valid[lane] = 1'b1;
        link_marker[lane] = word[48];
        link_data[48*lane +: 48] = word[47:0];
        sent[lane]++;
      end
    end
  end

endmodule
