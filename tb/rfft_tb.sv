`timescale 1ns/1ps

module rfft_tb;

  localparam int NLANE = 8;
  localparam int PATTERNS = 4;
  localparam int SLOTS = 8;
  localparam int MAX_WORDS = 1024;
  localparam int MAX_BEATS = 128;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_LANE_MASK = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] REG_CHIRP_COUNT = 16'h0018;
  localparam logic [15:0] REG_LANE_LEVEL = 16'h0020;
  localparam logic [15:0] REG_LANE_EVENTS = 16'h0040;
  localparam logic [15:0] REG_PROF_A = 16'h0100;
  localparam logic [15:0] REG_PROF_B = 16'h0104;
  localparam logic [15:0] REG_SEQ = 16'h0200;
  localparam logic [15:0] REG_WIN_ADDR = 16'h0400;
  localparam logic [15:0] REG_WIN_CMD = 16'h0404;
  localparam logic [15:0] REG_WIN_DATA = 16'h0410;
  localparam logic [15:0] REG_LK_ADDR = 16'h0500;
  localparam logic [15:0] REG_LK_CMD = 16'h0504;
  localparam logic [15:0] REG_LK_DATA = 16'h0510;
  localparam logic [31:0] ID_VALUE = 32'h52464654;

  localparam int IRQ_DONE = 0;
  localparam int IRQ_DROPPED = 5;

  localparam int CHIRP_CYCLES_256 = 1024;

  // figures of the specification that the runs depend on, in clk_core cycles unless named
  int rst_core_min = 4;
  int rst_cfg_min = 12;
  int rst_if_min = 4;
  int if_reset_blind = 3;
  int last_pop_offset = 21;
  int core_assert_cycles = 2;
  int cfg_assert_cycles = 10;
  int cfg_release_cycles = 11;
  int delivery_256 = 2051;
  int delivery_128 = 1571;
  int delivery_short = 3067;
  int pause_after_beat = 96;
  int pause_odd_128 = 1850;
  int idle_length = 1068;
  int idle_length_odd = 1580;
  int skew_window = 16;
  int stall_limit = 101;
  int access_cycles = 14;
  int wake_cycles = 200;

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.0;
  real    if_period_ns = 2.0;
  real    if_phase_ns = 0.37;
  real    if_ppm = 0.0;
  longint watchdog_cycles = 200000;

  int     errors = 0;
  int     checks = 0;
  longint cycle = 0;

  // clocks, resets and static inputs
  logic clk_core = 1'b0;
  logic clk_if = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_if_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  logic [48*NLANE-1:0] link_data;
  logic [NLANE-1:0]    link_valid;
  logic [NLANE-1:0]    link_marker;

  logic [255:0] out_data;
  logic [23:0]  out_tag;
  logic         out_last;
  logic         out_valid;
  logic         out_ready;

  logic         clk_cfg_out;
  logic [15:0]  axil_awaddr;
  logic [2:0]   axil_awprot;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [15:0]  axil_araddr;
  logic [2:0]   axil_arprot;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;
  logic         irq;

  rfft_top dut (
    .clk_core(clk_core),
    .clk_if(clk_if),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_if_n(rst_if_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_marker(link_marker),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_last(out_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .clk_cfg_out(clk_cfg_out),
    .axil_awaddr(axil_awaddr),
    .axil_awprot(axil_awprot),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arprot(axil_arprot),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .irq(irq)
  );

  axil_master u_axil (
    .clk(clk_cfg_out),
    .rst_n(rst_cfg_n),
    .awaddr(axil_awaddr),
    .awprot(axil_awprot),
    .awvalid(axil_awvalid),
    .awready(axil_awready),
    .wdata(axil_wdata),
    .wstrb(axil_wstrb),
    .wvalid(axil_wvalid),
    .wready(axil_wready),
    .bresp(axil_bresp),
    .bvalid(axil_bvalid),
    .bready(axil_bready),
    .araddr(axil_araddr),
    .arprot(axil_arprot),
    .arvalid(axil_arvalid),
    .arready(axil_arready),
    .rdata(axil_rdata),
    .rresp(axil_rresp),
    .rvalid(axil_rvalid),
    .rready(axil_rready)
  );

  link_source #(.NLANE(NLANE), .SLOTS(SLOTS), .PATTERNS(PATTERNS), .MAX_WORDS(MAX_WORDS)) u_link (
    .clk(clk_if),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_marker(link_marker)
  );

  stream_sink u_sink (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_last(out_last),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  // clock generation
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    if (test_name == "workload_fast") begin
      if_ppm = 100.0;
    end
    if_period_ns = 2.0 * period_ns / (1.0 + if_ppm * 1.0e-6);
    if_phase_ns = period_ns * (0.13 + 0.61 * real'($urandom_range(0, 999)) / 1000.0);
    u_axil.drive_ns = 0.5 * period_ns;
    u_axil.sample_ns = 1.5 * period_ns;
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = !clk_core;
      end
      begin
        real next_edge;

        next_edge = if_phase_ns;
        forever begin
          #(next_edge - $realtime);
          clk_if = !clk_if;
          next_edge += if_period_ns / 2.0;
        end
      end
    join_none
  end

  always @(posedge clk_core) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("[%0t] ERROR watchdog: test %s still running after %0d clk_core cycles", $time, test_name, watchdog_cycles);
      errors++;
      finish_run();
    end
  end

  // messages and checks
  function automatic void fail(input string text);
    errors++;
    $display("[%0t] ERROR %s: %s", $time, test_name, text);
  endfunction

  function automatic void note(input string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endfunction

  function automatic void expect_true(input bit condition, input string text);
    checks++;
    if (!condition) begin
      fail(text);
    end
  endfunction

  // both the watchdog and the end of the test finish here
  event finish_request;

  task automatic finish_run();
    -> finish_request;
    forever begin
      @(posedge clk_core);
    end
  endtask

  initial begin
    int total;

    @(finish_request);
    judge_expectations();
    total = errors + u_axil.errors + u_sink.errors;
    $display("%s: %0d checks, %0d AXI writes, %0d AXI reads, %0d beats, %0d errors",
             test_name, checks, u_axil.writes, u_axil.reads, u_sink.accepted, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, total);
    end
    $finish;
  end

  // time
  // every bench action happens on a falling clock edge, away from the rising edges that sample
  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
  endtask

  task automatic if_cycles(input int count);
    repeat (count) begin
      @(posedge clk_if);
    end
    @(negedge clk_if);
  endtask

  // register access
  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    reg_write_bytes(address, value, 4'hF);
  endtask

  task automatic reg_write_bytes(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe);
    int ticket;

    if (address >= REG_WIN_DATA && address < REG_WIN_DATA + 16'h10) begin
      data_known[0] = 1'b0;
    end
    if (address >= REG_LK_DATA && address < REG_LK_DATA + 16'h10) begin
      data_known[1] = 1'b0;
    end

    ticket = u_axil.submit_strobe(1'b1, address, value, strobe);
    while (u_axil.finished <= ticket) begin
      @(u_axil.done_event);
    end
    void'(u_axil.take_data(ticket));
    if (!u_axil.take_ok(ticket)) begin
      fail($sformatf("write %h = %h was not completed", address, value));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    int ticket;

    ticket = u_axil.submit(1'b0, address, 32'h0);
    while (u_axil.finished <= ticket) begin
      @(u_axil.done_event);
    end
    value = u_axil.take_data(ticket);
    if (!u_axil.take_ok(ticket)) begin
      fail($sformatf("read %h was not completed", address));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;

    reg_read(address, value);
    expect_true((value & mask) == (expected & mask),
                $sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // test vectors, loaded once at the start of a run
  int           link_count [SLOTS][NLANE][PATTERNS];
  logic [255:0] expect_mem [SLOTS][NLANE][PATTERNS][MAX_BEATS];
  logic [127:0] window_words [256];
  logic [127:0] template_words [2][256];
  logic [31:0]  case_writes [$];
  bit           slot_loaded [SLOTS];
  bit           slot_len256 [SLOTS];
  string        case_names [$];
  int           case_profiles [$];
  int           table_profiles [$];

  // gate-level runs start every variable of the bench at random, so the arrays are cleared here
  initial begin
    renumber(0);
    data_known[0] = 1'b0;
    data_known[1] = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_loaded[slot] = 1'b0;
      slot_len256[slot] = 1'b0;
      for (int lane = 0; lane < NLANE; lane++) begin
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
          link_count[slot][lane][pattern] = 0;
          u_link.store_count[slot][lane][pattern] = 0;
        end
      end
    end
    for (int lane = 0; lane < NLANE; lane++) begin
      in_frame[lane] = 1'b0;
      frame_beats[lane] = 0;
      frame_tag[lane] = '0;
      frame_err[lane] = 1'b0;
      frame_first[lane] = 0;
    end
  end

  function automatic void use_case(input string name, input int profile);
    case_names.push_back(name);
    case_profiles.push_back(profile);
    table_profiles.push_back(profile);
  endfunction

  // one call site, so that the file readers are built once
  function automatic void load_cases();
    bit split;
    int handle;
    int got;
    int profile;
    int count;
    string folder;
    string path;
    logic [255:0] value;
    logic [255:0] values [$];

    for (int k = 0; k < case_names.size(); k++) begin
      folder = {"tests/cases/", case_names[k], "/"};
      profile = case_profiles[k];

      // a case with more than one profile names its link files by profile as well
      split = 1'b0;
      foreach (case_names[other]) begin
        split = split || (other != k && case_names[other] == case_names[k]);
      end
      for (int file = 0; file < 4 + 2 * NLANE * PATTERNS; file++) begin
        if (file == 0) begin
          path = {folder, "regs.hex"};
        end else if (file == 1) begin
          path = {folder, "window.hex"};
        end else if (file < 4) begin
          path = $sformatf("%sleak%0d.hex", folder, file - 2);
        end else if (((file - 4) & 1) == 0) begin
          if (split) begin
            path = $sformatf("%slink_%0d_%0d_%0d.hex", folder, (file - 4) / 8, ((file - 4) / 2) % 4, profile);
          end else begin
            path = $sformatf("%slink_%0d_%0d.hex", folder, (file - 4) / 8, ((file - 4) / 2) % 4);
          end
        end else begin
          path = $sformatf("%sexpect_%0d_%0d_%0d.hex", folder, (file - 4) / 8, ((file - 4) / 2) % 4, profile);
        end
        values.delete();
        handle = $fopen(path, "r");
        if (handle == 0) begin
          fail($sformatf("cannot open %s", path));
          continue;
        end
        forever begin
          value = '0;
          got = $fscanf(handle, "%h", value);
          if (got != 1) begin
            break;
          end
          values.push_back(value);
        end
        $fclose(handle);
        count = values.size();
        if (file == 0) begin
          for (int i = 0; i + 1 < count; i += 2) begin
            if (values[i][15:0] == REG_PROF_A + 16'(8 * profile) || values[i][15:0] == REG_PROF_B + 16'(8 * profile)) begin
              case_writes.push_back(values[i][31:0]);
              case_writes.push_back(values[i + 1][31:0]);
            end
            if (values[i][15:0] == REG_PROF_A + 16'(8 * profile)) begin
              slot_len256[profile] = values[i + 1][0];
            end
          end
        end else if (file == 1) begin
          for (int i = 32 * profile; i < 32 * profile + 32 && i < count; i++) begin
            window_words[i] = values[i][127:0];
          end
        end else if (file < 4) begin
          for (int i = 32 * profile; i < 32 * profile + 32 && i < count; i++) begin
            template_words[file - 2][i] = values[i][127:0];
          end
        end else if (((file - 4) & 1) == 0) begin
          link_count[profile][(file - 4) / 8][((file - 4) / 2) % 4] = count;
          u_link.store_count[profile][(file - 4) / 8][((file - 4) / 2) % 4] = count;
          if (count < 2 || count > MAX_WORDS || !values[0][48]) begin
            fail($sformatf("%s: %0d link words, or no marker on the first", path, count));
          end
          for (int i = 0; i < count && i < MAX_WORDS; i++) begin
            u_link.store[profile][(file - 4) / 8][((file - 4) / 2) % 4][i] = values[i][48:0];
          end
        end else begin
          if (count != (slot_len256[profile] ? 128 : 64)) begin
            fail($sformatf("%s: %0d beats", path, count));
          end
          for (int i = 0; i < count && i < MAX_BEATS; i++) begin
            expect_mem[profile][(file - 4) / 8][((file - 4) / 2) % 4][i] = values[i];
          end
        end
      end
      slot_loaded[profile] = 1'b1;
    end
  endfunction

  // memory access through WIN_* and LK_*: memory 2 is the window, 0 and 1 the templates
  localparam int WINDOW = 2;

  // a read of STATUS sent access_cycles after the command's write was answered must find the access
  // done, unless a reset came between (timed = 0)
  task automatic wait_access(input int memory, input bit timed, input string what);
    logic [31:0] value;
    longint start;
    longint sent;
    bit late;

    start = cycle;
    late = 1'b0;
    for (int i = 0; i < 400; i++) begin
      sent = cycle;
      reg_read(REG_STATUS, value);
      if (!value[memory == WINDOW ? 1 : 2]) begin
        return;
      end
      if (timed && !late && sent - start >= longint'(access_cycles)) begin
        late = 1'b1;
        fail($sformatf("%s still pending in a STATUS read sent %0d cycles after the command", what, sent - start));
      end
    end
    fail($sformatf("%s still pending after 400 status reads", what));
  endtask

  // the data registers hold what was last written, so a loader writes only those that change
  logic [127:0] data_written [2];
  bit           data_known [2];

  always @(negedge rst_cfg_n) begin
    data_known[0] = 1'b0;
    data_known[1] = 1'b0;
  end

  task automatic memory_write(input int memory, input int address, input logic [127:0] value);
    logic [15:0] base;
    int set;

    base = memory == WINDOW ? REG_WIN_ADDR : REG_LK_ADDR;
    set = memory == WINDOW ? 0 : 1;
    reg_write(base, memory == WINDOW ? 32'(address) : 32'((memory << 8) | address));
    for (int j = 0; j < 4; j++) begin
      if (!data_known[set] || data_written[set][32 * j +: 32] !== value[32 * j +: 32]) begin
        reg_write(base + 16'h10 + 16'(4 * j), value[32 * j +: 32]);
      end
    end
    data_written[set] = value;
    data_known[set] = 1'b1;
    reg_write(base + 16'h4, 32'd1);
    wait_access(memory, 1'b1, $sformatf("write of word %0d of memory %0d", address, memory));
  endtask

  task automatic memory_read(input int memory, input int address, output logic [127:0] value);
    logic [15:0] base;
    logic [31:0] part;

    base = memory == WINDOW ? REG_WIN_ADDR : REG_LK_ADDR;
    data_known[memory == WINDOW ? 0 : 1] = 1'b0;
    reg_write(base, memory == WINDOW ? 32'(address) : 32'((memory << 8) | address));
    reg_write(base + 16'h4, 32'd2);
    wait_access(memory, 1'b1, $sformatf("read of word %0d of memory %0d", address, memory));
    for (int j = 0; j < 4; j++) begin
      reg_read(base + 16'h10 + 16'(4 * j), part);
      value[32 * j +: 32] = part;
    end
  endtask

  function automatic logic [127:0] table_word(input int memory, input int address);
    return memory == WINDOW ? window_words[address] : template_words[memory][address];
  endfunction

  // profiles and the window and template words of every profile in use
  task automatic program_tables();
    for (int i = 0; i + 1 < case_writes.size(); i += 2) begin
      reg_write(case_writes[i][15:0], case_writes[i + 1]);
    end
    foreach (table_profiles[k]) begin
      for (int memory = 0; memory < 3; memory++) begin
        for (int word = 0; word < 32; word++) begin
          memory_write(memory, 32 * table_profiles[k] + word, table_word(memory, 32 * table_profiles[k] + word));
        end
      end
    end
  endtask

  task automatic check_tables(input int stride, input int profiles, input string what);
    logic [127:0] value;
    int address;

    for (int k = 0; k < profiles && k < table_profiles.size(); k++) begin
      for (int memory = 0; memory < 3; memory++) begin
        for (int word = (k + memory) % stride; word < 32; word += stride) begin
          address = 32 * table_profiles[k] + word;
          memory_read(memory, address, value);
          expect_true(value === table_word(memory, address),
                      $sformatf("%s: word %0d of memory %0d reads %h, written %h", what, address, memory, value, table_word(memory, address)));
        end
      end
    end
  endtask

  // chirps sent by the front ends, in order; c indexes this list
  typedef struct {
    int          profile;
    logic [15:0] patterns;
    logic [7:0]  lanes;
    logic [7:0]  spoiled;
    longint      first_edge;
  } chirp_t;

  chirp_t chirps [$];

  function automatic int pattern_of(input int c, input int lane);
    return int'(chirps[c].patterns[2 * lane +: 2]);
  endfunction

  // queues one chirp on the lanes in lanes; spoiled lanes must flag their frame of it
  function automatic int send_chirp_lanes(input int profile, input logic [7:0] lanes, input logic [7:0] spoiled);
    chirp_t chirp;
    int c;
    int pattern;

    c = chirps.size();
    chirp.profile = profile;
    chirp.lanes = lanes;
    chirp.spoiled = spoiled;
    chirp.patterns = '0;
    chirp.first_edge = u_link.edges + u_link.backlog(0);
    for (int lane = 0; lane < NLANE; lane++) begin
      pattern = (c + lane) % PATTERNS;
      chirp.patterns[2 * lane +: 2] = 2'(pattern);
    end
    u_link.send_chirp(lanes, profile, chirp.patterns);
    chirps.push_back(chirp);
    return c;
  endfunction

  function automatic int send_chirp(input int profile);
    return send_chirp_lanes(profile, 8'hFF, 8'h00);
  endfunction

  function automatic void send_gap(input logic [7:0] lanes, input int count);
    for (int lane = 0; lane < NLANE; lane++) begin
      if (lanes[lane]) begin
        u_link.send_gap(lane, count);
      end
    end
  endfunction

  // output frames
  typedef struct {
    int     tag;
    int     c;
    int     profile;
    bit     len256;
    bit     err;
    bit     complete;
    bit     data_ok;
    int     zeros_wrong;
    int     beats;
    longint first_cycle;
    longint last_cycle;
  } frame_t;

  frame_t       frames [NLANE][$];
  bit           in_frame [NLANE];
  int           frame_beats [NLANE];
  logic [23:0]  frame_tag [NLANE];
  bit           frame_err [NLANE];
  longint       frame_first [NLANE];
  logic [255:0] frame_data [NLANE][MAX_BEATS];

  logic [7:0]   active_lanes = 8'hFF;
  bit           check_interleave = 1'b0;
  int           order_chirp = -1;
  int           order_key = -1;
  bit           order_done [256];
  int           next_lane = 0;
  bit           ignore_frames = 1'b0;
  longint       last_beat_cycle = 0;

  // chirp number of the tag to chirp index: c = map_c0 + (tag - map_tag0) mod 256
  bit           map_valid = 1'b0;
  int           map_tag0 = 0;
  int           map_c0 = 0;
  int           resync_chirp = 0;

  // chirp numbers start again at each sequence and after a core reset
  function automatic void renumber(input int first);
    map_valid = 1'b0;
    resync_chirp = first;
    order_chirp = -1;
    order_key = -1;
    for (int i = 0; i < 256; i++) begin
      order_done[i] = 1'b0;
    end
  endfunction

  function automatic int c_of_tag(input int tag);
    return map_c0 + ((tag - map_tag0) & 255);
  endfunction

  function automatic int first_mismatch(input int lane, input int profile, input int pattern, input int beats);
    for (int i = 0; i < beats; i++) begin
      if (frame_data[lane][i] !== expect_mem[profile][lane][pattern][i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // a lane that sat out a chirp sends the FFT of zeros, so only the template is left, negated,
  // at bins 0 to 7
  function automatic logic [15:0] negate16(input logic [15:0] value);
    return value == 16'h8000 ? 16'h7FFF : 16'(-value);
  endfunction

  function automatic logic [255:0] zero_beat(input int lane, input int profile, input int beat);
    logic [255:0] data;
    logic [31:0] template;
    int bin;

    data = '0;
    for (int b = 0; b < 2; b++) begin
      bin = 2 * beat + b;
      for (int ch = 0; ch < 4 && bin < 8; ch++) begin
        template = template_words[lane / 4][32 * profile + 4 * bin + ch][32 * (lane % 4) +: 32];
        data[32 * (4 * b + ch) +: 32] = {negate16(template[31:16]), negate16(template[15:0])};
      end
    end
    return data;
  endfunction

  function automatic int zero_mismatch(input int lane, input int profile, input int beats);
    for (int i = 0; i < beats && i < MAX_BEATS; i++) begin
      if (frame_data[lane][i] !== zero_beat(lane, profile, i)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void close_frame(input int lane, input bit complete);
    frame_t frame;
    int wrong;
    int pattern;
    int other;

    in_frame[lane] = 1'b0;
    frame.tag = int'(frame_tag[lane][7:0]);
    frame.profile = int'(frame_tag[lane][10:8]);
    frame.len256 = frame_tag[lane][23];
    frame.err = frame_err[lane];
    frame.complete = complete;
    frame.beats = frame_beats[lane];
    frame.first_cycle = frame_first[lane];
    frame.last_cycle = last_beat_cycle;
    frame.data_ok = 1'b0;
    frame.zeros_wrong = frame.err ? zero_mismatch(lane, frame.profile, frame.beats) : 0;
    frame.c = -1;
    checks++;
    if (ignore_frames) begin
      frames[lane].push_back(frame);
      return;
    end
    if (!map_valid) begin
      map_valid = 1'b1;
      map_tag0 = frame.tag;
      map_c0 = resync_chirp;
      note($sformatf("chirp number %0d taken as chirp %0d of the run", frame.tag, resync_chirp));
    end
    if (map_valid) begin
      frame.c = c_of_tag(frame.tag);
    end
    if (!frame.err) begin
      if (!complete) begin
        fail($sformatf("lane %0d: unflagged frame with chirp number %0d ended after %0d beats", lane, frame.tag, frame.beats));
      end else if (frame.c < 0 || frame.c >= chirps.size()) begin
        if (map_valid) begin
          fail($sformatf("lane %0d: unflagged frame with chirp number %0d maps to chirp %0d, which was never sent", lane, frame.tag, frame.c));
        end
      end else if (!chirps[frame.c].lanes[lane]) begin
        fail($sformatf("lane %0d: unflagged frame for chirp %0d, which this lane was not sent", lane, frame.c));
      end else if (frame.profile != chirps[frame.c].profile) begin
        fail($sformatf("lane %0d chirp %0d: tag profile %0d, chirp sent with profile %0d", lane, frame.c, frame.profile, chirps[frame.c].profile));
      end else begin
        pattern = pattern_of(frame.c, lane);
        wrong = first_mismatch(lane, frame.profile, pattern, frame.beats);

        // a chirp that never started has no number, so the next one may be a chirp or two further on
        for (int skip = 1; skip <= 2 && wrong >= 0; skip++) begin
          if (frame.c + skip < chirps.size() && chirps[frame.c + skip].lanes[lane] && chirps[frame.c + skip].profile == frame.profile &&
              first_mismatch(lane, frame.profile, pattern_of(frame.c + skip, lane), frame.beats) < 0) begin
            note($sformatf("chirp number %0d is chirp %0d of the run (lane %0d), %0d sent chirp(s) never started", frame.tag, frame.c + skip, lane, skip));
            map_c0 = frame.c + skip;
            map_tag0 = frame.tag;
            frame.c = frame.c + skip;
            pattern = pattern_of(frame.c, lane);
            wrong = -1;
          end
        end
        if (wrong >= 0) begin
          other = -1;
          for (int p = 0; p < PATTERNS; p++) begin
            if (p != pattern && first_mismatch(lane, frame.profile, p, frame.beats) < 0) begin
              other = p;
            end
          end
          fail($sformatf("lane %0d chirp %0d (number %0d, pattern %0d): beat %0d is %h, expected %h%s", lane, frame.c, frame.tag,
                         pattern, wrong, frame_data[lane][wrong], expect_mem[frame.profile][lane][pattern][wrong],
                         other >= 0 ? $sformatf(", the frame is pattern %0d", other) : ""));
        end else if (chirps[frame.c].spoiled[lane]) begin
          fail($sformatf("lane %0d chirp %0d: frame not flagged although its link data was spoiled", lane, frame.c));
        end else begin
          frame.data_ok = 1'b1;
        end
      end
    end else if (!complete) begin
      fail($sformatf("lane %0d: flagged frame with chirp number %0d ended after %0d beats", lane, frame.tag, frame.beats));
    end
    frames[lane].push_back(frame);
  endfunction

  function automatic void take_beat(input logic [255:0] data, input logic [23:0] tag, input logic last, input longint when);
    int lane;
    int bin;
    int length;

    lane = int'(tag[13:11]);
    bin = int'(tag[21:14]);
    length = tag[23] ? 128 : 64;
    last_beat_cycle = when;
    if (!active_lanes[lane] && !ignore_frames) begin
      fail($sformatf("beat of lane %0d, which takes no part (tag %h)", lane, tag));
    end
    if (check_interleave) begin
      if (lane != next_lane) begin
        fail($sformatf("beat of lane %0d where lane %0d was due (tag %h)", lane, next_lane, tag));
      end
      next_lane = (lane + 1) % NLANE;
      while (!active_lanes[next_lane]) begin
        next_lane = (next_lane + 1) % NLANE;
      end
    end
    if (!ignore_frames) begin
      if (int'(tag[7:0]) != order_chirp) begin
        if (order_chirp >= 0) begin
          order_done[order_chirp] = 1'b1;
        end
        if (order_done[int'(tag[7:0])]) begin
          fail($sformatf("beat of chirp number %0d after a later chirp had begun (tag %h)", tag[7:0], tag));
        end
        order_chirp = int'(tag[7:0]);
        order_key = -1;
      end
      if (8 * (bin / 2) + lane <= order_key) begin
        fail($sformatf("beat %0d of lane %0d out of order in its chirp (tag %h)", bin / 2, lane, tag));
      end
      order_key = 8 * (bin / 2) + lane;
    end
    if (in_frame[lane] && bin == 0) begin
      close_frame(lane, 1'b0);
    end
    if (!in_frame[lane]) begin
      in_frame[lane] = 1'b1;
      frame_beats[lane] = 0;
      frame_tag[lane] = tag;
      frame_err[lane] = tag[22];
      frame_first[lane] = when;
      if (bin != 0) begin
        fail($sformatf("lane %0d: frame starts at bin %0d (tag %h)", lane, bin, tag));
      end
    end else begin
      if (tag[7:0] != frame_tag[lane][7:0] || tag[10:8] != frame_tag[lane][10:8] || tag[23] != frame_tag[lane][23]) begin
        fail($sformatf("lane %0d: tag %h inside a frame that began with %h", lane, tag, frame_tag[lane]));
      end
      frame_err[lane] = frame_err[lane] | tag[22];
    end
    if (slot_loaded[int'(tag[10:8]) % SLOTS] && tag[23] != slot_len256[int'(tag[10:8]) % SLOTS]) begin
      fail($sformatf("lane %0d: length bit %0d for profile %0d", lane, tag[23], tag[10:8]));
    end
    if (bin != 2 * frame_beats[lane]) begin
      fail($sformatf("lane %0d: beat %0d of the frame carries first bin %0d", lane, frame_beats[lane], bin));
    end
    if (frame_beats[lane] < MAX_BEATS) begin
      frame_data[lane][frame_beats[lane]] = data;
    end
    frame_beats[lane]++;
    if (last) begin
      if (frame_beats[lane] != length) begin
        fail($sformatf("lane %0d: out_last on beat %0d of a %0d-beat frame", lane, frame_beats[lane] - 1, length));
      end
      close_frame(lane, frame_beats[lane] == length);
    end else if (frame_beats[lane] >= length) begin
      fail($sformatf("lane %0d: no out_last on beat %0d of a %0d-beat frame", lane, frame_beats[lane] - 1, length));
      close_frame(lane, 1'b1);
    end
  endfunction

  always @(negedge clk_core) begin
    while (u_sink.beats.size() != 0) begin
      take_beat(u_sink.beats[0].data, u_sink.beats[0].tag, u_sink.beats[0].last, u_sink.beats[0].cycle);
      void'(u_sink.beats.pop_front());
    end
  end

  // frames in flight at a core reset are lost, and chirp numbers start again
  always @(negedge rst_core_n) begin
    for (int lane = 0; lane < NLANE; lane++) begin
      in_frame[lane] = 1'b0;
    end
    renumber(chirp_now());
  end

  // the chirp whose words the front ends are sending now
  function automatic int chirp_now();
    int found;

    found = 0;
    foreach (chirps[c]) begin
      if (chirps[c].first_edge < u_link.edges) begin
        found = c;
      end
    end
    return found;
  endfunction

  // returns on the clk_if edge that samples the first word of chirp c, plus offset clk_if cycles;
  // edges is read on rising edges only, because the falling edges that change it race this task
  task automatic wait_chirp_edge(input int c, input int offset);
    do begin
      @(posedge clk_if);
    end while (u_link.edges < chirps[c].first_edge + 1 + longint'(offset));
  endtask

  function automatic int find_frame(input int lane, input int c);
    for (int i = 0; i < frames[lane].size(); i++) begin
      if (frames[lane][i].c == c) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit chirp_done(input int c, input logic [7:0] lanes);
    for (int lane = 0; lane < NLANE; lane++) begin
      if (lanes[lane] && find_frame(lane, c) < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int frame_total(input logic [7:0] lanes);
    int total;

    total = 0;
    for (int lane = 0; lane < NLANE; lane++) begin
      if (lanes[lane]) begin
        total += frames[lane].size();
      end
    end
    return total;
  endfunction

  task automatic wait_chirp(input int c, input logic [7:0] lanes, input int limit, input string what);
    for (int i = 0; i < limit; i += 16) begin
      if (chirp_done(c, lanes)) begin
        return;
      end
      cycles(16);
    end
    fail($sformatf("%s: frames of chirp %0d on lanes %b not delivered within %0d cycles", what, c, lanes, limit));
  endtask

  // expectations on the delivered frames, judged when the run ends
  localparam int EXPECT_CLEAN = 0;
  localparam int EXPECT_FLAGGED = 1;
  localparam int EXPECT_ABSENT = 2;
  localparam int EXPECT_NOT_CLEAN = 3;
  localparam int EXPECT_CLEAN_IF_ANY = 4;
  localparam int EXPECT_ZEROS = 5;

  typedef struct {
    int         kind;
    int         first;
    int         last;
    logic [7:0] lanes;
    string      what;
  } expectation_t;

  expectation_t expectations [$];

  function automatic void expect_frames(input int kind, input int first, input int last, input logic [7:0] lanes, input string what);
    expectation_t expectation;

    expectation.kind = kind;
    expectation.first = first;
    expectation.last = last;
    expectation.lanes = lanes;
    expectation.what = what;
    expectations.push_back(expectation);
  endfunction

  function automatic void judge_expectations();
    expectation_t e;
    int index;
    int previous;

    foreach (expectations[k]) begin
      e = expectations[k];
      for (int lane = 0; lane < NLANE; lane++) begin
        if (!e.lanes[lane]) begin
          continue;
        end
        previous = -1;
        for (int c = e.first; c <= e.last; c++) begin
          index = find_frame(lane, c);
          checks++;
          if (e.kind == EXPECT_CLEAN) begin
            if (index < 0) begin
              fail($sformatf("%s: lane %0d delivered no frame for chirp %0d", e.what, lane, c));
            end else begin
              if (frames[lane][index].err) begin
                fail($sformatf("%s: lane %0d chirp %0d flagged with the error bit", e.what, lane, c));
              end else if (!frames[lane][index].data_ok) begin
                fail($sformatf("%s: lane %0d chirp %0d does not match the model", e.what, lane, c));
              end
              if (index < previous) begin
                fail($sformatf("%s: lane %0d delivered chirp %0d out of order", e.what, lane, c));
              end
              previous = index;
            end
          end else if (e.kind == EXPECT_FLAGGED) begin
            if (index < 0) begin
              fail($sformatf("%s: lane %0d delivered no frame for chirp %0d", e.what, lane, c));
            end else if (!frames[lane][index].err) begin
              fail($sformatf("%s: lane %0d chirp %0d delivered without the error bit", e.what, lane, c));
            end
          end else if (e.kind == EXPECT_ZEROS) begin
            if (index < 0) begin
              fail($sformatf("%s: lane %0d delivered no frame for chirp %0d", e.what, lane, c));
            end else if (!frames[lane][index].err) begin
              fail($sformatf("%s: lane %0d chirp %0d delivered without the error bit", e.what, lane, c));
            end else if (frames[lane][index].zeros_wrong >= 0) begin
              fail($sformatf("%s: lane %0d chirp %0d sat out, but beat %0d of its frame is not the FFT of zeros", e.what, lane, c,
                             frames[lane][index].zeros_wrong));
            end
          end else if (e.kind == EXPECT_ABSENT) begin
            if (index >= 0) begin
              fail($sformatf("%s: lane %0d delivered a frame for chirp %0d", e.what, lane, c));
            end
          end else if (e.kind == EXPECT_CLEAN_IF_ANY) begin
            if (index >= 0 && (frames[lane][index].err || !frames[lane][index].data_ok)) begin
              fail($sformatf("%s: lane %0d chirp %0d delivered flagged or wrong", e.what, lane, c));
            end
          end else if (index >= 0 && !frames[lane][index].err) begin
            fail($sformatf("%s: lane %0d chirp %0d delivered without the error bit", e.what, lane, c));
          end
        end
      end
    end
  endfunction

  // start of a run: every reset at once from whatever state the flops are in
  task automatic start_run(input longint limit);
    watchdog_cycles = limit;
    load_cases();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_if_n = 1'b0;
    cycles(40);
    rst_if_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    monitors_armed = 1'b1;
    cycles(8);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "identification");
    program_tables();
    reg_write(REG_LANE_MASK, 32'hFF);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    clear_events();
    note($sformatf("tables of %0d profiles loaded by cycle %0d", table_profiles.size(), cycle));
  endtask

  // a sequence has ended when IRQ_STATUS.done is set: flush out, banks drained
  task automatic wait_idle(input int limit, input string what);
    logic [31:0] value;

    for (int i = 0; i < limit; i += 64) begin
      reg_read(REG_IRQ_STATUS, value);
      if (value[IRQ_DONE]) begin
        reg_write(REG_IRQ_STATUS, 32'h1);
        cycles(wake_cycles);
        return;
      end
      cycles(64);
    end
    fail($sformatf("%s: IRQ_STATUS.done not set within %0d cycles", what, limit));
  endtask

  task automatic wait_links(input int limit);
    for (int i = 0; i < limit; i += 16) begin
      if (u_link.all_empty()) begin
        return;
      end
      cycles(16);
    end
    fail($sformatf("link words still queued after %0d cycles", limit));
  endtask

  task automatic clear_events();
    reg_write(REG_IRQ_STATUS, 32'h3F);
    reg_write(REG_LANE_EVENTS, 32'hFFFF_FFFF);
  endtask

  task automatic expect_events(input logic [31:0] lane_events, input logic [31:0] lane_mask, input logic [5:0] irq_status, input logic [5:0] irq_mask, input string what);
    reg_expect(REG_LANE_EVENTS, lane_events, lane_mask, {what, ", LANE_EVENTS"});
    reg_expect(REG_IRQ_STATUS, 32'(irq_status), 32'(irq_mask) & 32'h3E, {what, ", IRQ_STATUS"});
  endtask

  // no port offers or takes a transfer while the logic behind it is in reset
  bit   monitors_armed = 1'b0;
  int   core_reset_cycles = 0;
  int   cfg_reset_cycles = 0;
  int   cfg_released_cycles = 1000;
  int   irq_rises = 0;
  logic irq_seen = 1'b0;

  always @(negedge clk_core) begin
    core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;
    cfg_released_cycles = !rst_cfg_n ? 0 : cfg_released_cycles + 1;
    cfg_reset_cycles = rst_cfg_n ? 0 : cfg_reset_cycles + 1;
    if (monitors_armed && rst_cfg_n && cfg_released_cycles <= cfg_release_cycles && (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1)) begin
      fail($sformatf("an AXI4-Lite ready is high %0d cycles after rst_cfg_n rose, while the clk_cfg logic is still in reset", cfg_released_cycles));
    end
    if (monitors_armed && core_reset_cycles > core_assert_cycles && out_valid === 1'b1) begin
      fail("out_valid high while rst_core_n is asserted");
    end
    if (monitors_armed && cfg_reset_cycles > cfg_assert_cycles && (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1)) begin
      fail("an AXI4-Lite ready is high while rst_cfg_n is asserted");
    end
    if (monitors_armed && cfg_reset_cycles > cfg_assert_cycles && (axil_bvalid === 1'b1 || axil_rvalid === 1'b1)) begin
      fail("an AXI4-Lite response is offered while rst_cfg_n is asserted");
    end
    if (monitors_armed && irq === 1'b1 && irq_seen !== 1'b1) begin
      irq_rises++;
    end
    irq_seen = irq;
  end

  // time of the last clk_if edge
  real if_edge_time = 0.0;

  always @(clk_if) begin
    if_edge_time = $realtime;
  end

  // clk_cfg_out carries no pulse shorter than one clk_core cycle, in reset or out of it
  real cfg_edge_time = 0.0;

  always @(posedge clk_cfg_out or negedge clk_cfg_out) begin
    if (monitors_armed && cfg_edge_time > 0.0 && $realtime - cfg_edge_time < 0.99 * period_ns) begin
      fail($sformatf("clk_cfg_out %s for %0.3f ns only", clk_cfg_out ? "low" : "high", $realtime - cfg_edge_time));
    end
    cfg_edge_time = $realtime;
  end

  // fifo levels at chirp starts, read from LANE_LEVEL while the chirps run
  int  level_log [NLANE][$];
  int  level_top_log [NLANE][$];
  int  level_chirp_log [$];
  bit  level_watch = 1'b0;

  task automatic watch_levels(input int period);
    logic [31:0] count;
    logic [31:0] again;
    logic [31:0] previous;
    logic [31:0] value;
    int levels [NLANE];
    int tops [NLANE];

    reg_read(REG_CHIRP_COUNT, previous);
    while (level_watch) begin
      reg_read(REG_CHIRP_COUNT, count);
      if (count != previous) begin
        for (int lane = 0; lane < NLANE; lane++) begin
          reg_read(REG_LANE_LEVEL + 16'(4 * lane), value);
          levels[lane] = int'(value[5:0]);
          tops[lane] = int'(value[13:8]);
        end
        reg_read(REG_CHIRP_COUNT, again);
        if (again == count) begin
          level_chirp_log.push_back(int'(count));
          for (int lane = 0; lane < NLANE; lane++) begin
            level_log[lane].push_back(levels[lane]);
            level_top_log[lane].push_back(tops[lane]);
          end
          previous = count;
        end
      end
      cycles(period);
    end
  endtask

  // the level at a later chirp start, or the largest since the previous read, may exceed the
  // highest of the first eight starts by slope words a chirp plus offset
  function automatic void check_levels(input int skip, input int least, input real slope, input real offset, input string what);
    int count;
    int early;
    int level;
    real allowed;

    count = level_chirp_log.size();
    if (count - skip < least) begin
      fail($sformatf("%s: FIFO levels seen at %0d chirp starts, %0d needed", what, count - skip, least));
      return;
    end
    for (int i = skip + 1; i < count; i++) begin
      if (level_chirp_log[i] != level_chirp_log[i - 1] + 1) begin
        fail($sformatf("%s: chirp start %0d missed by the level watch", what, level_chirp_log[i - 1] + 1));
      end
    end
    for (int lane = 0; lane < NLANE; lane++) begin
      early = 0;
      for (int i = skip; i < skip + 8; i++) begin
        early = level_log[lane][i] > early ? level_log[lane][i] : early;
      end
      for (int i = skip + 8; i < count; i++) begin
        allowed = slope * real'(i - skip) + offset;
        level = level_log[lane][i] > level_top_log[lane][i] ? level_log[lane][i] : level_top_log[lane][i];
        checks++;
        if (real'(level - early) > allowed) begin
          fail($sformatf("%s: lane %0d FIFO level %0d at chirp start %0d, at most %0d at the first starts (%0.2f words of growth allowed)",
                         what, lane, level, level_chirp_log[i], early, allowed));
          break;
        end
      end
      $display("%s: lane %0d FIFO level at chirp starts: first %0d, last %0d, largest of the last reads %0d", what, lane,
               level_log[lane][skip], level_log[lane][count - 1], level_top_log[lane][count - 1]);
    end
  endfunction

  // sequence table: the sequences follow one another in the table, and the walk starts at
  // entry 0 when CTRL.run rises; chirp numbers are matched again at each sequence
  int  next_entry = 0;

  task automatic set_run(input bit on);
    reg_write(REG_CTRL, 32'(on));
    if (on) begin
      cycles(wake_cycles);
    end else begin
      next_entry = 0;
    end
  endtask

  task automatic queue_list(input int profiles[$]);
    for (int i = 0; i < profiles.size(); i++) begin
      reg_write(REG_SEQ + 16'(4 * ((next_entry + i) % 64)), 32'(profiles[i]) | ((i == profiles.size() - 1) ? 32'h100 : 32'h0));
    end
    next_entry = (next_entry + profiles.size()) % 64;
    renumber(chirps.size());
  endtask

  task automatic queue_sequence(input int profile, input int count);
    int profiles[$];

    for (int i = 0; i < count; i++) begin
      profiles.push_back(profile);
    end
    queue_list(profiles);
  endtask

  task automatic workload();
    logic [31:0] count_start;
    logic [31:0] count_end;
    logic [31:0] events;
    longint window_start;
    longint window_end;
    longint sent_start [NLANE];
    longint words;
    int permille;
    int lowest;
    int chirp_total;
    real slope;

    chirp_total = 32;
    use_case("unit256", 0);
    start_run(90000);
    queue_sequence(0, chirp_total);
    reg_read(REG_CHIRP_COUNT, count_start);
    check_interleave = 1'b1;
    set_run(1'b1);
    for (int c = 0; c < chirp_total; c++) begin
      void'(send_chirp(0));
    end
    level_watch = 1'b1;
    fork
      watch_levels(256);
    join_none

    // words accepted over 16 chirps from the first output beat
    while (u_sink.accepted == 0 && cycle < watchdog_cycles) begin
      @(posedge clk_core);
    end
    window_start = cycle;
    for (int lane = 0; lane < NLANE; lane++) begin
      sent_start[lane] = u_link.sent[lane];
    end
    repeat (16 * CHIRP_CYCLES_256) begin
      @(posedge clk_core);
    end
    window_end = cycle;
    lowest = 1 << 30;
    for (int lane = 0; lane < NLANE; lane++) begin
      words = u_link.sent[lane] - sent_start[lane];
      permille = int'((2.0 * real'(words) * 1000.0) / real'(window_end - window_start));
      lowest = permille < lowest ? permille : lowest;
    end
    @(negedge clk_core);
    reg_read(REG_LANE_EVENTS, events);
    if (events[15:8] != 8'h00) begin
      fail($sformatf("overflow on lanes %b inside the throughput window, so words sent were not all accepted", events[15:8]));
      lowest = 0;
    end

    wait_chirp(chirp_total - 1, 8'hFF, 30000, "workload");
    level_watch = 1'b0;
    wait_idle(8000, "workload");
    set_run(1'b0);
    reg_read(REG_CHIRP_COUNT, count_end);
    expect_true(count_end - count_start == 32'(chirp_total),
                $sformatf("CHIRP_COUNT advanced by %0d for %0d chirps", count_end - count_start, chirp_total));
    expect_frames(EXPECT_CLEAN, 0, chirp_total - 1, 8'hFF, "workload");
    expect_true(frame_total(8'hFF) == NLANE * chirp_total,
                $sformatf("%0d frames delivered, %0d expected", frame_total(8'hFF), NLANE * chirp_total));
    expect_events(32'h0, 32'hFFFF_FFFF, 6'h01, 6'h3F, "workload");

    // the level may rise by what the faster clk_if delivers over the chirps, plus one word of phase
    slope = real'(link_count[0][0][0]) * if_ppm * 1.0e-6;
    check_levels(1, 20, slope, if_ppm > 0.0 ? 1.0 : 0.0, "workload");
    note($sformatf("throughput window %0d cycles from cycle %0d", window_end - window_start, window_start));
    $display("FIGURE throughput_permille %0d", lowest);
  endtask

  // LANE_LEVEL of every lane is read, which starts its largest level afresh; the lanes in lanes
  // have seen the starts of one sequence since the previous read, whose levels differ by a word at
  // most, while the sequence before had a fresh start that waited for a late lane
  task automatic check_levels_after(input logic [7:0] lanes, input string what);
    logic [31:0] value;

    for (int lane = 0; lane < NLANE; lane++) begin
      reg_read(REG_LANE_LEVEL + 16'(4 * lane), value);
      note($sformatf("%s: LANE_LEVEL[%0d] last %0d largest %0d", what, lane, value[5:0], value[13:8]));
      if (lanes[lane]) begin
        expect_true(value[13:8] >= value[5:0] && value[13:8] <= value[5:0] + 6'd1,
                    $sformatf("%s: LANE_LEVEL[%0d] reads last %0d, largest %0d since the previous read", what, lane, value[5:0], value[13:8]));
      end
    end
  endtask

  // lost marker, late marker, stale words on a lane made active, leftover words
  task automatic markers();
    int c;
    int late_gap;
    int count;
    logic [127:0] word;

    use_case("unit256", 0);
    use_case("ratio", 2);
    start_run(140000);
    set_run(1'b1);

    // lane 2 loses the marker of chirp 1
    queue_sequence(0, 4);
    void'(send_chirp(0));
    c = send_chirp_lanes(0, 8'hFB, 8'h04);
    u_link.send(2, 0, pattern_of(c, 2), 0, link_count[0][2][pattern_of(c, 2)], 1'b0);
    void'(send_chirp(0));
    void'(send_chirp(0));
    wait_chirp(3, 8'hFF, 12000, "lost marker");
    wait_idle(8000, "lost marker");
    expect_frames(EXPECT_ZEROS, 1, 1, 8'h04, "lost marker");
    expect_frames(EXPECT_CLEAN, 0, 3, 8'hFB, "lost marker, other lanes");
    expect_frames(EXPECT_CLEAN, 3, 3, 8'h04, "lost marker, lane 2 two chirps later");
    expect_events(32'h0000_0004, 32'h0000_00FF, 6'h02, 6'h02, "lost marker");
    clear_events();

    // the first chirp of a sequence waits 16 cycles for late lanes: lane 6 comes 7 words late and
    // joins, lane 1 comes 11 words late and sits out, and drops its tail to keep in step
    queue_sequence(0, 4);
    c = send_chirp_lanes(0, 8'hBD, 8'h02);
    chirps[c].lanes = 8'hFF;
    count = link_count[0][6][pattern_of(c, 6)];
    u_link.send_gap(6, skew_window / 2 - 1);
    u_link.send(6, 0, pattern_of(c, 6), 0, count, 1'b1);
    count = link_count[0][1][pattern_of(c, 1)];
    u_link.send_gap(1, skew_window / 2 + 3);
    u_link.send(1, 0, pattern_of(c, 1), 0, count - skew_window / 2 - 3, 1'b1);

    // lane 3 sends the marker of chirp 5 after the skew window and drops the tail of that chirp
    late_gap = 24;
    c = send_chirp_lanes(0, 8'hF7, 8'h08);
    u_link.send_gap(3, late_gap);
    u_link.send(3, 0, pattern_of(c, 3), 0, link_count[0][3][pattern_of(c, 3)] - late_gap, 1'b1);
    void'(send_chirp(0));

    // lane 4 has the marker of chirp 7 in time but its next words come a FIFO depth later, so
    // the start waits one group for it and then goes on without it
    c = send_chirp_lanes(0, 8'hEF, 8'h10);
    chirps[c].lanes = 8'hFF;
    count = link_count[0][4][pattern_of(c, 4)];
    u_link.send(4, 0, pattern_of(c, 4), 0, 1, 1'b1);
    u_link.send_gap(4, 32);
    u_link.send(4, 0, pattern_of(c, 4), 1, count - 1, 1'b1);

    // lanes 0 to 3 leave the active set at the end of this sequence
    reg_write(REG_LANE_MASK, 32'hF0);
    wait_chirp(7, 8'hFF, 12000, "late marker");
    wait_idle(8000, "late marker");
    expect_frames(EXPECT_ZEROS, 4, 4, 8'h02, "lane 11 words late at a fresh start");
    expect_frames(EXPECT_CLEAN, 4, 4, 8'hFD, "fresh start, lane 7 words late");
    expect_frames(EXPECT_ZEROS, 5, 5, 8'h08, "late marker");
    expect_frames(EXPECT_CLEAN, 5, 6, 8'hF7, "late marker, other lanes");
    expect_frames(EXPECT_CLEAN, 6, 6, 8'h08, "late marker, lane 3 rejoined");
    expect_frames(EXPECT_ZEROS, 7, 7, 8'h10, "marker without words at a start");
    expect_frames(EXPECT_CLEAN, 7, 7, 8'hEF, "marker without words, other lanes");
    expect_events(32'h0000_001A, 32'hFFFF_FFFF, 6'h02, 6'h3E, "late marker");
    clear_events();
    check_levels_after(8'h00, "late marker");

    // lanes 0 to 3 inactive for one sequence while lane 1 leaves stale words, then lanes 4 to 7,
    // with template reads while one template memory serves no active lane
    active_lanes = 8'hF0;
    queue_sequence(0, 1);
    c = send_chirp_lanes(0, 8'hF0, 8'h00);
    u_link.send(1, 0, 1, 0, 24, 1'b1);
    u_link.send(1, 0, 2, 0, 40, 1'b1);
    reg_write(REG_LANE_MASK, 32'h0F);
    wait_chirp_edge(c, 100);
    for (int memory = 0; memory < 2; memory++) begin
      memory_read(memory, 5 + memory, word);
      expect_true(word === table_word(memory, 5 + memory), $sformatf("template word %0d of memory %0d reads %h with lanes 0 to 3 off",
                                                                   5 + memory, memory, word));
    end
    wait_chirp(c, 8'hF0, 8000, "lanes 0 to 3 inactive");
    wait_idle(8000, "lanes 0 to 3 inactive");
    check_levels_after(8'hF0, "one chirp start");
    active_lanes = 8'h0F;
    queue_sequence(0, 2);
    void'(send_chirp_lanes(0, 8'h0F, 8'h00));
    void'(send_chirp_lanes(0, 8'h0F, 8'h00));
    u_link.send(6, 0, 3, 0, 30, 1'b1);
    reg_write(REG_LANE_MASK, 32'hFF);
    wait_chirp_edge(c + 1, 100);
    for (int memory = 0; memory < 2; memory++) begin
      memory_read(memory, 9 + memory, word);
      expect_true(word === table_word(memory, 9 + memory), $sformatf("template word %0d of memory %0d reads %h with lanes 4 to 7 off",
                                                                   9 + memory, memory, word));
    end
    wait_chirp(c + 2, 8'h0F, 12000, "lanes 4 to 7 inactive");
    wait_idle(8000, "lanes 4 to 7 inactive");
    check_levels_after(8'h0F, "two chirp starts");
    active_lanes = 8'hFF;
    expect_frames(EXPECT_ABSENT, c, c, 8'h0F, "lanes 0 to 3 inactive");
    expect_frames(EXPECT_CLEAN, c, c, 8'hF0, "lanes 0 to 3 inactive, other lanes");
    expect_frames(EXPECT_CLEAN, c + 1, c + 2, 8'h0F, "lanes 0 to 3 activated with stale words");
    expect_frames(EXPECT_ABSENT, c + 1, c + 2, 8'hF0, "lanes 4 to 7 inactive");
    // the stale marker at the head of lane 1 at the clear is a dropped chirp
    expect_events(32'h0, 32'hFFFF_FFFF, 6'h20, 6'h3E, "lanes inactive");
    clear_events();

    // ratio with 7 points left over in every chirp
    queue_sequence(2, 4);
    c = chirps.size();
    for (int i = 0; i < 4; i++) begin
      void'(send_chirp(2));
    end
    wait_chirp(c + 3, 8'hFF, 16000, "ratio");
    wait_idle(8000, "ratio");
    expect_frames(EXPECT_CLEAN, c, c + 3, 8'hFF, "ratio with leftover words, lanes 4 to 7 activated with stale words");
    expect_events(32'h0, 32'hFFFF_FFFF, 6'h01, 6'h3F, "ratio");
    set_run(1'b0);
  endtask

  // beats offered before out_ready, then out_ready held low at full load, once for 200 cycles and
  // then for 20 cycles in every chirp
  task automatic stall();
    logic [31:0] events;
    int base;
    int first;
    int c_stall;
    int index;
    int dropped;
    int last_clean;
    longint start;
    longint total;

    use_case("unit256", 0);
    use_case("unit128", 1);
    u_sink.wait_valid = 1'b1;
    start_run(140000);
    valid_first();
    set_run(1'b1);

    // one long stall while the third chirp drains
    queue_sequence(0, 6);
    base = chirps.size();
    for (int i = 0; i < 6; i++) begin
      void'(send_chirp(0));
    end
    wait_chirp(base + 1, 8'hFF, 12000, "stall");
    cycles(300);
    c_stall = base + 2;
    u_sink.stall_from = cycle + 1;
    u_sink.stall_to = cycle + 201;
    note($sformatf("out_ready low from cycle %0d for 200 cycles", u_sink.stall_from));
    wait_chirp(base + 5, 8'hFF, 16000, "stall");
    wait_idle(8000, "stall");
    reg_read(REG_LANE_EVENTS, events);
    expect_events(32'h0, 32'h00FF_FFFF, 6'h10, 6'h3E, "200-cycle stall");
    expect_frames(EXPECT_CLEAN, base, c_stall - 1, 8'hFF, "before the stall");
    expect_frames(EXPECT_CLEAN, c_stall + 2, base + 5, 8'hFF, "after the stall");
    // a dropped frame is absent and only the lane's overrun bit records it, and the frame that was
    // being read when the drop came is sent complete
    dropped = 0;
    for (int c = c_stall; c <= c_stall + 1; c++) begin
      for (int lane = 0; lane < NLANE; lane++) begin
        index = find_frame(lane, c);
        if (index < 0) begin
          dropped++;
          expect_true(events[24 + lane], $sformatf("lane %0d lost chirp %0d without its overrun bit", lane, c));
        end else begin
          expect_true(!frames[lane][index].err && frames[lane][index].data_ok,
                      $sformatf("lane %0d chirp %0d sent flagged or unlike the model next to a dropped frame", lane, c));
        end
      end
    end
    expect_true(dropped > 0, "a 200-cycle stall at full load dropped no frame");
    note($sformatf("%0d lane frames dropped after the 200-cycle stall, overrun bits %b", dropped, events[31:24]));
    clear_events();

    // 20 cycles in every chirp over 8 back-to-back chirps, then 3 chirps without a stall
    queue_sequence(0, 11);
    first = chirps.size();
    for (int i = 0; i < 11; i++) begin
      void'(send_chirp(0));
    end
    wait_chirp(first, 8'hFF, 12000, "repeated stalls");
    start = cycle + 100;
    u_sink.stall_repeat_from = start;
    u_sink.stall_repeat_to = start + 8 * CHIRP_CYCLES_256;
    u_sink.stall_every = CHIRP_CYCLES_256;
    u_sink.stall_length = 20;
    wait_chirp(first + 10, 8'hFF, 30000, "repeated stalls");
    wait_idle(8000, "repeated stalls");
    reg_read(REG_LANE_EVENTS, events);

    // frames taken before the stalls added up to the limit are clean
    last_clean = first;
    for (int c = first + 1; c <= first + 10; c++) begin
      index = find_frame(NLANE - 1, c);
      if (index >= 0) begin
        total = (frames[NLANE - 1][index].last_cycle - start) / CHIRP_CYCLES_256 + 1;
        if (total * 20 <= stall_limit) begin
          last_clean = c;
        end
      end
    end
    expect_frames(EXPECT_CLEAN, first, last_clean, 8'hFF, "repeated stalls within the stated total");
    expect_frames(EXPECT_CLEAN, first + 10, first + 10, 8'hFF, "two chirps after the repeated stalls");
    expect_true(events[31:24] != 8'h00, $sformatf("8 stalls of 20 cycles (%0d cycles, over the stated %0d) flagged no overrun", 8 * 20, stall_limit));
    note($sformatf("repeated stalls: clean through chirp %0d, overrun bits %b", last_clean, events[31:24]));
    set_run(1'b0);
  endtask

  // beats offered before out_ready: one 128-point chirp on lane 0 to a sink that raises out_ready
  // only in the cycle after it sees a beat, then five chirps under a stall that begins before the
  // first beat; the sink waits for out_valid from the start of the run
  task automatic valid_first();
    int c;
    int first;
    int index;
    longint sent_end;
    longint offered;
    logic [31:0] events;

    reg_write(REG_LANE_MASK, 32'h01);
    active_lanes = 8'h01;
    set_run(1'b1);

    queue_sequence(1, 1);
    c = send_chirp_lanes(1, 8'h01, 8'h00);
    while (!u_link.all_empty()) begin
      cycles(1);
    end
    sent_end = cycle;
    while (out_valid !== 1'b1 && cycle < sent_end + longint'(2 * delivery_128)) begin
      cycles(1);
    end
    offered = cycle;
    expect_true(out_valid === 1'b1 && offered - sent_end <= longint'(delivery_128),
                $sformatf("with out_ready low no beat offered within %0d cycles of the last link word (waited %0d)",
                          delivery_128, offered - sent_end));
    if (out_valid === 1'b1) begin
      note($sformatf("first beat offered with out_ready low %0d cycles after the last link word", offered - sent_end));
    end
    wait_chirp(c, 8'h01, 2000, "out_ready after out_valid");
    wait_idle(4000, "out_ready after out_valid");
    u_sink.wait_valid = 1'b0;
    expect_frames(EXPECT_CLEAN, c, c, 8'h01, "out_ready after out_valid");

    // the stall ends only after a beat was offered and every link word was sent
    u_sink.stall_from = cycle;
    u_sink.stall_to = cycle + longint'(watchdog_cycles);
    queue_sequence(1, 5);
    first = chirps.size();
    for (int i = 0; i < 5; i++) begin
      void'(send_chirp_lanes(1, 8'h01, 8'h00));
    end
    while ((out_valid !== 1'b1 || !u_link.all_empty()) && cycle < u_sink.stall_from + 6000) begin
      cycles(1);
    end
    expect_true(out_valid === 1'b1 && u_sink.accepted == 64, "no beat offered while out_ready was held low over five chirps");
    note($sformatf("stall of %0d cycles over five chirps, out_valid %b", cycle - u_sink.stall_from, out_valid));
    u_sink.stall_to = cycle + 1;
    wait_idle(8000, "stall over five chirps");
    reg_read(REG_LANE_EVENTS, events);
    expect_frames(EXPECT_CLEAN, first, first, 8'h01, "frame offered during the stall");
    expect_frames(EXPECT_CLEAN_IF_ANY, first + 1, first + 4, 8'h01, "frames after the stall");
    for (int k = first + 1; k <= first + 4; k++) begin
      index = find_frame(0, k);
      expect_true(index >= 0 || events[24], $sformatf("lane 0 lost chirp %0d without its overrun bit", k));
    end
    note($sformatf("%0d frames of the five chirps delivered, overrun bits %b", frames[0].size() - 1, events[31:24]));
    set_run(1'b0);
    reg_write(REG_LANE_MASK, 32'hFF);
    active_lanes = 8'hFF;
    clear_events();
  endtask

  // a chirp that starts less than the stated idle after a chirp of the other length is dropped whole
  task automatic length_sequence(input int first_length, input int gap, input string what);
    int c;
    int idle;
    int offset;
    int drops;
    int rises;
    logic [31:0] status;

    rises = irq_rises;
    drops = 0;
    idle = first_length == 0 ? idle_length : idle_length_odd;
    if (first_length == 0) begin
      queue_list('{0, 1, 1});
    end else begin
      queue_list('{1, 0});
    end
    c = send_chirp(first_length);
    send_gap(8'hFF, gap / 2);
    offset = gap;
    for (int i = 1; i < (first_length == 0 ? 3 : 2); i++) begin
      void'(send_chirp(1 - first_length));
      if (offset < idle) begin
        drops++;
        expect_frames(EXPECT_ABSENT, c + i, c + i, 8'hFF, $sformatf("%s, chirp %0d inside the idle", what, c + i));
      end else begin
        expect_frames(EXPECT_CLEAN, c + i, c + i, 8'hFF, what);
      end
      offset += 2 * link_count[1 - first_length][0][0];
    end
    expect_frames(EXPECT_CLEAN, c, c, 8'hFF, what);
    wait_links(12000);
    cycles(4000);
    wait_idle(8000, what);
    reg_read(REG_IRQ_STATUS, status);
    expect_true(status[IRQ_DROPPED] == (drops > 0), $sformatf("%s: %0d chirps inside the idle, IRQ_STATUS %h", what, drops, status));
    expect_true(irq_rises == rises + (drops > 0 ? 1 : 0), $sformatf("%s: irq rose %0d times for %0d dropped chirps", what, irq_rises - rises, drops));
    clear_events();
    cycles(20);
  endtask

  // 256-128-128 and 128-256, back to back and at the stated idle
  task automatic lengths();
    use_case("mixed", 0);
    use_case("mixed", 1);
    use_case("short", 4);
    start_run(120000);
    reg_write(REG_IRQ_ENABLE, 32'h20);
    set_run(1'b1);
    length_sequence(0, 0, "256-128-128 back to back");
    length_sequence(1, 0, "128-256 back to back");
    length_sequence(0, idle_length, "256-128-128 at the stated idle");
    length_sequence(1, idle_length_odd, "128-256 at the stated idle");
    held_unpaired();
    set_run(1'b0);
    short_chirp();
  endtask

  // out_ready low for 1,400 cycles from 150 cycles after the first beat of an unpaired 128-point
  // frame, so the frame is still in the banks when the 256-point frame arrives after the idle of
  // 384 filler points. The stall lies inside the idle, which gives back every stalled cycle, so
  // neither frame may be dropped.
  task automatic held_unpaired();
    int c;
    longint beats;
    logic [31:0] events;

    queue_list('{1, 0});
    beats = u_sink.accepted;
    c = send_chirp(1);
    send_gap(8'hFF, idle_length_odd / 2);
    void'(send_chirp(0));
    while (u_sink.accepted == beats && cycle < watchdog_cycles) begin
      cycles(1);
    end
    u_sink.stall_from = cycle + 150;
    u_sink.stall_to = cycle + 1550;
    note($sformatf("out_ready low from cycle %0d for 1400 cycles", u_sink.stall_from));
    wait_links(12000);
    wait_chirp(c + 1, 8'hFF, 12000, "unpaired 128-point frame held");
    wait_idle(8000, "unpaired 128-point frame held");
    if (find_frame(0, c) >= 0 && find_frame(0, c + 1) >= 0) begin
      note($sformatf("held 128-point frame on lane 0 from %0d to %0d cycles after the stall began, next frame from %0d",
                     frames[0][find_frame(0, c)].first_cycle - u_sink.stall_from, frames[0][find_frame(0, c)].last_cycle - u_sink.stall_from,
                     frames[0][find_frame(0, c + 1)].first_cycle - u_sink.stall_from));
    end
    expect_frames(EXPECT_CLEAN, c, c + 1, 8'hFF, "unpaired 128-point frame held over the idle");
    reg_read(REG_LANE_EVENTS, events);
    expect_true(events[31:24] == 8'h00, $sformatf("unpaired 128-point frame held over the idle: overrun bits %b", events[31:24]));
    clear_events();
  endtask

  // the cycle of the last beat of chirp c on lanes
  function automatic longint delivered(input int c, input logic [7:0] lanes);
    longint last;

    last = 0;
    for (int lane = 0; lane < NLANE; lane++) begin
      if (lanes[lane] && find_frame(lane, c) >= 0 && frames[lane][find_frame(lane, c)].last_cycle > last) begin
        last = frames[lane][find_frame(lane, c)].last_cycle;
      end
    end
    return last;
  endfunction

  // a sequence of count chirps, delivered within the stated bound of its last link word; the next
  // sequence may start at the stated pause, so the marker goes out when the pause has passed
  task automatic paused_sequence(input int profile, input int count, input longint start_after, input string what);
    int c;
    longint sent_end;
    longint last;
    int bound;

    while (cycle < start_after) begin
      cycles(1);
    end
    queue_sequence(profile, count);
    c = chirps.size();
    for (int i = 0; i < count; i++) begin
      void'(send_chirp(profile));
    end
    while (!u_link.all_empty()) begin
      cycles(1);
    end
    sent_end = cycle;
    bound = slot_len256[profile] ? delivery_256 : delivery_128;
    wait_chirp(c + count - 1, 8'hFF, 2 * bound, what);
    last = delivered(c + count - 1, 8'hFF);
    expect_true(last - sent_end <= longint'(bound), $sformatf("%s: last beat %0d cycles after the last link word, bound %0d",
                                                             what, last - sent_end, bound));
    note($sformatf("%s: last beat %0d cycles after the last link word", what, last - sent_end));
    expect_frames(EXPECT_CLEAN, c, c + count - 1, 8'hFF, what);
    pause_end = (!slot_len256[profile] && count % 2 == 1) ? sent_end + longint'(pause_odd_128) : last + longint'(pause_after_beat);
  endtask

  longint pause_end = 0;

  // every frame of a sequence leaves within the stated bound, and the next sequence starts after
  // the stated pause, for both lengths
  task automatic pause();
    int c;
    logic [31:0] status;

    use_case("mixed", 0);
    use_case("mixed", 1);
    start_run(100000);
    set_run(1'b1);
    paused_sequence(0, 3, 0, "256 points before a pause");
    paused_sequence(1, 2, pause_end, "128 points after the pause");
    paused_sequence(1, 3, pause_end, "128 points, odd count, after the pause");
    paused_sequence(0, 2, pause_end, "256 points after the pause");
    reg_read(REG_IRQ_STATUS, status);
    expect_true(status[IRQ_DROPPED] == 1'b0, "a chirp sent at the stated pause was dropped");
    wait_idle(4000, "pause");
    clear_events();

    // lane 7 leaves the active set at the end of a sequence and still delivers its last frame
    queue_sequence(0, 2);
    c = chirps.size();
    void'(send_chirp(0));
    void'(send_chirp(0));
    cycles(600);
    reg_write(REG_LANE_MASK, 32'h7F);
    wait_chirp(c + 1, 8'hFF, 8000, "lane removed");
    wait_idle(8000, "lane removed");
    active_lanes = 8'h7F;
    queue_sequence(0, 1);
    void'(send_chirp_lanes(0, 8'h7F, 8'h00));
    wait_chirp(c + 2, 8'h7F, 8000, "after the lane was removed");
    wait_idle(8000, "after the lane was removed");
    expect_frames(EXPECT_CLEAN, c, c + 1, 8'hFF, "last sequence of lane 7");
    expect_frames(EXPECT_CLEAN, c + 2, c + 2, 8'h7F, "sequence without lane 7");
    expect_frames(EXPECT_ABSENT, c + 2, c + 2, 8'h80, "sequence without lane 7");
    expect_events(32'h0, 32'hFFFF_FFFF, 6'h00, 6'h3F, "pause");
    set_run(1'b0);
    drop_clear();
  endtask

  // chirp numbers of the frames of chirp c, which must be number on every lane
  function automatic void expect_number(input int c, input int number, input string what);
    int index;

    for (int lane = 0; lane < NLANE; lane++) begin
      index = find_frame(lane, c);
      if (index >= 0) begin
        expect_true(frames[lane][index].tag == number, $sformatf("%s: lane %0d chirp %0d carries chirp number %0d, expected %0d",
                                                                 what, lane, c, frames[lane][index].tag, number));
      end
    end
  endfunction

  // A marker that reaches the lanes while they discard their FIFOs at the clear of a sequence's
  // wake loses its chirp, which must be flagged and take no table entry: 50 cycles after the last
  // beat of a sequence, and about 40 cycles after a core reset in mid-traffic.
  task automatic drop_clear();
    int c;
    longint last;
    logic [31:0] status;

    reg_write(REG_LANE_MASK, 32'hFF);
    active_lanes = 8'hFF;
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_SEQ + 16'(4 * i), 32'h1 | ((i % 2 == 1) ? 32'h100 : 32'h0));
    end
    clear_events();
    c = chirps.size();
    renumber(c);
    set_run(1'b1);
    void'(send_chirp(1));
    void'(send_chirp(1));
    wait_chirp(c + 1, 8'hFF, 2 * delivery_128, "sequence before the clear");
    last = delivered(c + 1, 8'hFF);
    renumber(c + 2);
    while (cycle < last + 50) begin
      cycles(1);
    end
    for (int i = 0; i < 3; i++) begin
      void'(send_chirp(1));
    end
    wait_chirp(c + 4, 8'hFF, 2 * delivery_128 + 1200, "chirps behind the early marker");
    reg_read(REG_IRQ_STATUS, status);
    expect_true(status[IRQ_DROPPED] == 1'b1, $sformatf("marker sent 50 cycles after the last beat was dropped without IRQ_STATUS[5] (IRQ_STATUS 0x%02h)",
                                                       status[5:0]));
    expect_frames(EXPECT_CLEAN, c, c + 1, 8'hFF, "sequence before the clear");
    expect_frames(EXPECT_ABSENT, c + 2, c + 2, 8'hFF, "marker during the clear");
    expect_frames(EXPECT_CLEAN, c + 3, c + 4, 8'hFF, "chirps behind the early marker");
    expect_number(c + 3, 0, "first chirp after the clear");
    expect_number(c + 4, 1, "second chirp after the clear");
    wait_idle(4000, "clear after a sequence");
    clear_events();

    // the reset ends about 40 cycles before the marker of c + 1, and the walk restarts at entry 0
    c = chirps.size();
    for (int i = 0; i < 4; i++) begin
      void'(send_chirp(1));
    end
    wait_chirp_edge(c + 1, -22);
    @(negedge clk_core);
    pulse_core_reset(rst_core_min);
    last = cycle;
    wait_chirp_edge(c + 1, 0);
    note($sformatf("marker of chirp %0d sent %0d cycles after the core reset ended", c + 1, cycle - last));
    wait_chirp(c + 3, 8'hFF, 2 * delivery_128 + 1200, "chirps after a core reset");
    reg_read(REG_IRQ_STATUS, status);
    expect_true(status[IRQ_DROPPED] == 1'b1, $sformatf("marker sent after a core reset was dropped without IRQ_STATUS[5] (IRQ_STATUS 0x%02h)",
                                                       status[5:0]));
    expect_frames(EXPECT_ABSENT, c + 1, c + 1, 8'hFF, "marker during the clear after a core reset");
    expect_frames(EXPECT_CLEAN, c + 2, c + 3, 8'hFF, "chirps after a core reset");
    expect_number(c + 2, 0, "first chirp after a core reset");
    expect_number(c + 3, 1, "second chirp after a core reset");
    wait_idle(4000, "clear after a core reset");
    set_run(1'b0);
    next_entry = 0;
  endtask

  // a chirp of two points with nothing behind it starts on its four words and is delivered
  // within the stated bound of its last link word, which grows by the emits on zero pops
  task automatic short_chirp();
    int c;
    longint sent_end;
    longint last;
    logic [31:0] count;
    logic [31:0] count_start;

    clear_events();
    reg_read(REG_CHIRP_COUNT, count_start);
    queue_sequence(4, 1);
    set_run(1'b1);
    c = send_chirp(4);
    wait_links(200);
    sent_end = cycle;
    wait_chirp(c, 8'hFF, 2 * delivery_short, "two-point chirp");
    last = delivered(c, 8'hFF);
    if (last > 0) begin
      expect_true(last - sent_end <= longint'(delivery_short),
                  $sformatf("two-point chirp: last beat %0d cycles after the last link word, bound %0d", last - sent_end, delivery_short));
      note($sformatf("two-point chirp: last beat %0d cycles after the last link word", last - sent_end));
    end
    expect_frames(EXPECT_CLEAN, c, c, 8'hFF, "two-point chirp");
    reg_read(REG_CHIRP_COUNT, count);
    expect_true(count - count_start == 32'd1, $sformatf("CHIRP_COUNT rose by %0d for one two-point chirp", count - count_start));
    wait_idle(4000, "two-point chirp");
    expect_events(32'h0, 32'hFFFF_FFFF, 6'h00, 6'h3F, "two-point chirp");
  endtask

  // register read-back: every RW register with a value of its own and then its complement
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] pattern;
    logic [31:0] value;
  } register_t;

  function automatic logic [31:0] scramble(input logic [15:0] address);
    logic [31:0] value;

    value = {address ^ 16'h5A3C, ~address} * 32'd2654435761;
    return value ^ (value >> 13);
  endfunction

  function automatic void add_register(inout register_t list [$], input logic [15:0] address, input logic [31:0] mask, input logic [31:0] pattern);
    register_t entry;

    entry.address = address;
    entry.mask = mask;
    entry.pattern = pattern;
    entry.value = '0;
    list.push_back(entry);
  endfunction

  task automatic register_readback();
    register_t list [$];
    logic [31:0] value;
    logic [31:0] sent;
    logic [31:0] entry;
    logic [15:0] spare [] = '{16'h001C, 16'h0060, 16'h0140, 16'h0300, 16'h0408, 16'h0420, 16'h0508, 16'h0520, 16'h0600, 16'hFFFC};

    // CTRL keeps run at 0, so only its unused bits are seen
    add_register(list, REG_CTRL, 32'h0, scramble(REG_CTRL) & 32'hFFFF_FFFE);
    add_register(list, REG_LANE_MASK, 32'hFF, scramble(REG_LANE_MASK));
    add_register(list, REG_IRQ_ENABLE, 32'h3F, scramble(REG_IRQ_ENABLE));
    for (int p = 0; p < 8; p++) begin
      add_register(list, REG_PROF_A + 16'(8 * p), 32'h03FF_FF01, scramble(REG_PROF_A + 16'(8 * p)));
      add_register(list, REG_PROF_B + 16'(8 * p), 32'h0000_FFFF, scramble(REG_PROF_B + 16'(8 * p)));
    end

    // entry i holds profile i[2:0] ^ i[5:3] and last = parity of i, so entries one address bit
    // apart always differ and every profile value appears
    for (int i = 0; i < 64; i++) begin
      entry = 32'((i & 7) ^ (i >> 3)) | (32'(^6'(i)) << 8);
      add_register(list, REG_SEQ + 16'(4 * i), 32'h107, (scramble(REG_SEQ + 16'(4 * i)) & ~32'h107) | entry);
    end
    add_register(list, REG_WIN_ADDR, 32'hFF, scramble(REG_WIN_ADDR));
    add_register(list, REG_LK_ADDR, 32'h1FF, scramble(REG_LK_ADDR));
    for (int j = 0; j < 4; j++) begin
      add_register(list, REG_WIN_DATA + 16'(4 * j), 32'hFFFF_FFFF, scramble(REG_WIN_DATA + 16'(4 * j)));
      add_register(list, REG_LK_DATA + 16'(4 * j), 32'hFFFF_FFFF, scramble(REG_LK_DATA + 16'(4 * j)));
    end

    // pass 0 offers each write's data a period before its address and pass 1 the address first,
    // so that a register which took the bus outside the write's own cycle would hold a neighbour's value
    for (int pass = 0; pass < 2; pass++) begin
      u_axil.channel_lead = pass == 0 ? 1 : -1;
      foreach (list[k]) begin
        sent = pass == 0 ? list[k].pattern : ~list[k].pattern;
        if (list[k].address == REG_CTRL) begin
          sent[0] = 1'b0;
        end
        list[k].value = sent & list[k].mask;
        reg_write(list[k].address, sent);
      end
      foreach (spare[k]) begin
        reg_write(spare[k], scramble(spare[k]));
      end
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_CHIRP_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_LANE_LEVEL + 16'(4 * pass), 32'hFFFF_FFFF);
      foreach (list[k]) begin
        reg_expect(list[k].address, list[k].value, 32'hFFFF_FFFF, $sformatf("read-back pass %0d", pass));
      end
      foreach (spare[k]) begin
        reg_expect(spare[k], 32'h0, 32'hFFFF_FFFF, "unmapped address");
      end
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
      reg_expect(REG_CHIRP_COUNT, 32'h0, 32'hFFFF_FFFF, "CHIRP_COUNT after a write");
      reg_expect(REG_LANE_LEVEL + 16'(4 * pass), 32'h0, 32'hFFFF_FFFF, "LANE_LEVEL after a write");
      reg_expect(REG_WIN_CMD, 32'h0, 32'hFFFF_FFFF, "WIN_CMD");
      reg_expect(REG_LK_CMD, 32'h0, 32'hFFFF_FFFF, "LK_CMD");
      reg_expect(REG_LANE_MASK | 16'h3, list[1].value, 32'hFFFF_FFFF, "address bits 1:0 ignored");
    end

    // every bit set and then rst_cfg_n of the stated minimum length clears every register
    u_axil.channel_lead = 2;
    foreach (list[k]) begin
      reg_write(list[k].address, list[k].address == REG_CTRL ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
    end
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    cycles(rst_cfg_min);
    rst_cfg_n = 1'b1;
    foreach (list[k]) begin
      list[k].value = list[k].address == REG_LANE_MASK ? 32'hFF : 32'h0;
      reg_expect(list[k].address, list[k].value, 32'hFFFF_FFFF, "reset value after rst_cfg_n");
    end
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "reset value after rst_cfg_n");
    reg_expect(REG_LANE_EVENTS, 32'h0, 32'hFFFF_FFFF, "reset value after rst_cfg_n");

    // one byte lane at a time
    value = list[3].value;
    reg_write_bytes(REG_PROF_A, 32'hFFFF_FFFF, 4'b0100);
    reg_expect(REG_PROF_A, {value[31:24], 8'hFF, value[15:0]} & 32'h03FF_FF01, 32'hFFFF_FFFF, "PROF_A[0] written by byte 2");
    reg_write_bytes(REG_PROF_A, 32'h0, 4'b1001);
    reg_expect(REG_PROF_A, {8'h00, 8'hFF, value[15:8], 8'h00} & 32'h03FF_FF01, 32'hFFFF_FFFF, "PROF_A[0] written by bytes 3 and 0");
    for (int i = 0; i < 2; i++) begin
      value = list[19 + i].value;
      reg_write_bytes(REG_SEQ + 16'(4 * i), 32'hFFFF_FFFF, i == 0 ? 4'b0001 : 4'b0010);
      reg_expect(REG_SEQ + 16'(4 * i), i == 0 ? {value[31:3], 3'b111} : {value[31:9], 1'b1, value[7:0]}, 32'hFFFF_FFFF,
                 $sformatf("SEQ[%0d] written by one byte", i));
    end
    value = list[1].value;
    reg_write_bytes(REG_LANE_MASK, ~value, 4'b1110);
    reg_expect(REG_LANE_MASK, value, 32'hFFFF_FFFF, "LANE_MASK written without its byte");

    // the run itself needs its own profiles, an open lane mask and no interrupt
    u_axil.channel_lead = 0;
    for (int i = 0; i + 1 < case_writes.size(); i += 2) begin
      reg_write(case_writes[i][15:0], case_writes[i + 1]);
    end
    reg_write(REG_LANE_MASK, 32'hFF);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    next_entry = 0;
  endtask

  // window and template words written and read back while idle and while a sequence runs, then
  // full-scale samples and the frames of zeros of a lane that sits out
  task automatic tables();
    int c;
    int count;
    logic [127:0] value;
    logic [127:0] fresh;
    int address;

    use_case("unit256", 0);
    use_case("fullscale", 5);
    use_case("fullscale", 6);
    start_run(100000);
    register_readback();
    check_tables(4, 1, "idle read-back");

    // profile 0 runs while words of profile 4 are written and words of profile 0 are read
    set_run(1'b1);
    queue_sequence(0, 6);
    c = chirps.size();
    for (int i = 0; i < 6; i++) begin
      void'(send_chirp(0));
    end
    wait_chirp(c, 8'hFF, 12000, "tables");
    for (int memory = 0; memory < 3; memory++) begin
      for (int word = 0; word < 4; word++) begin
        address = 32 * 4 + 7 * word + memory;
        fresh = {$urandom, $urandom, $urandom, $urandom};
        memory_write(memory, address, fresh);
        memory_read(memory, address, value);
        expect_true(value === fresh, $sformatf("word %0d of memory %0d written during a sequence reads %h, written %h", address, memory, value, fresh));
        address = 9 * word + memory;
        memory_read(memory, address, value);
        expect_true(value === table_word(memory, address),
                    $sformatf("word %0d of memory %0d in use reads %h during a sequence, holds %h", address, memory, value, table_word(memory, address)));
        memory_write(memory, address, table_word(memory, address));
      end
    end
    wait_chirp(c + 5, 8'hFF, 12000, "tables");
    wait_idle(8000, "tables");
    expect_frames(EXPECT_CLEAN, c, c + 5, 8'hFF, "sequence with table accesses");
    check_tables(8, 1, "read-back after the sequence");

    // full-scale samples, unscaled so that every rotation of every lane saturates, then scaled
    queue_list('{5, 6});
    c = chirps.size();
    void'(send_chirp(5));
    void'(send_chirp(6));
    wait_chirp(c + 1, 8'hFF, 12000, "full scale");
    wait_idle(8000, "full scale");
    expect_frames(EXPECT_CLEAN, c, c + 1, 8'hFF, "full-scale samples");

    // lane 0 sits out two chirps: 11 words late at a fresh start, with its marker at the head when
    // the start comes, and then with a lone marker word ahead of the next chirp's marker, so that
    // start finds a marker behind the head. Profile 5 is used because its window is flat, so one
    // stray point would reach every bin, where the window of profile 0 is zero at point 0.
    clear_events();
    queue_list('{5, 5, 5});
    c = send_chirp_lanes(5, 8'hFE, 8'h01);
    chirps[c].lanes = 8'hFF;
    count = link_count[5][0][pattern_of(c, 0)];
    u_link.send_gap(0, skew_window / 2 + 3);
    u_link.send(0, 5, pattern_of(c, 0), 0, count - skew_window / 2 - 3, 1'b1);
    void'(send_chirp_lanes(5, 8'hFE, 8'h01));
    chirps[c + 1].lanes = 8'hFF;
    u_link.send(0, 5, pattern_of(c + 1, 0), 0, 1, 1'b1);
    u_link.send(0, 5, pattern_of(c + 1, 0), 0, link_count[5][0][pattern_of(c + 1, 0)], 1'b1);
    void'(send_chirp(5));
    wait_chirp(c + 2, 8'hFF, 12000, "lane 0 sat out");
    wait_idle(8000, "lane 0 sat out");
    expect_frames(EXPECT_ZEROS, c, c, 8'h01, "lane 0 11 words late at a fresh start");
    expect_frames(EXPECT_ZEROS, c + 1, c + 1, 8'h01, "lane 0 with a lone marker word at a start");
    expect_frames(EXPECT_CLEAN, c, c + 2, 8'hFE, "lane 0 sat out, other lanes");
    expect_frames(EXPECT_CLEAN, c + 2, c + 2, 8'h01, "lane 0 rejoined");
    expect_events(32'h0000_0001, 32'hFFFF_FFFF, 6'h02, 6'h3E, "lane 0 sat out");
    set_run(1'b0);
  endtask

  // one-cycle events give one interrupt each, a command acts once, and the saturating template
  task automatic irq_leaksat();
    int c;
    int rises;
    logic [7:0] late;
    logic [31:0] value;
    logic [127:0] word;

    use_case("leaksat", 3);
    start_run(80000);
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    expect_true(irq_rises == 0, "irq rose with every status bit clear");

    // leakage subtraction past the 16-bit limit, then the sequence-done event
    set_run(1'b1);
    queue_sequence(3, 3);
    c = chirps.size();
    for (int i = 0; i < 3; i++) begin
      void'(send_chirp(3));
    end
    wait_chirp(c + 2, 8'hFF, 12000, "leaksat");
    wait_idle(8000, "leaksat");
    expect_frames(EXPECT_CLEAN, c, c + 2, 8'hFF, "saturating template");
    expect_true(irq_rises == 1, $sformatf("sequence done: irq rose %0d times", irq_rises));
    expect_true(irq === 1'b0, "irq still high after IRQ_STATUS.done was cleared");
    expect_events(32'h0, 32'hFFFF_FFFF, 6'h00, 6'h3F, "sequence done");

    // lane 4 stalls in the middle of a chirp and drops the tail, so it underflows once
    rises = irq_rises;
    queue_sequence(3, 2);
    c = send_chirp_lanes(3, 8'hEF, 8'h10);
    u_link.send(4, 3, pattern_of(c, 4), 0, 200, 1'b1);
    u_link.send_gap(4, 40);
    u_link.send(4, 3, pattern_of(c, 4), 200, link_count[3][4][pattern_of(c, 4)] - 240, 1'b1);
    void'(send_chirp(3));
    wait_chirp(c + 1, 8'hFF, 12000, "underflow");
    wait_idle(8000, "underflow");
    expect_frames(EXPECT_FLAGGED, c, c, 8'h10, "underflow");
    expect_frames(EXPECT_CLEAN, c, c + 1, 8'hEF, "underflow, other lanes");
    expect_frames(EXPECT_CLEAN, c + 1, c + 1, 8'h10, "underflow, next chirp");
    expect_events(32'h0010_0000, 32'hFFFF_FFFF, 6'h09, 6'h3F, "underflow");
    expect_true(irq_rises == rises + 1, $sformatf("underflow and sequence done: irq rose %0d times", irq_rises - rises));
    clear_events();
    cycles(20);

    // a write command performed once: a later change of WIN_ADDR and WIN_DATA writes nothing
    memory_write(WINDOW, 200, 128'h1111_2222_3333_4444_5555_6666_7777_8888);
    memory_write(WINDOW, 201, 128'h9999_aaaa_bbbb_cccc_dddd_eeee_ffff_0000);
    reg_write(REG_WIN_ADDR, 32'd201);
    reg_write(REG_WIN_DATA, 32'h0bad_0bad);
    cycles(100);
    memory_read(WINDOW, 201, word);
    expect_true(word === 128'h9999_aaaa_bbbb_cccc_dddd_eeee_ffff_0000, $sformatf("window word 201 reads %h after one command", word));
    memory_read(WINDOW, 200, word);
    expect_true(word === 128'h1111_2222_3333_4444_5555_6666_7777_8888, $sformatf("window word 200 reads %h after one command", word));

    // the odd lanes and then the even lanes send the marker of a chirp in its second half: each
    // sits out, keeps that marker at its head and overflows once, and after the overflow the
    // marker of the damaged chirp is discarded, so the lane joins the next chirp clean
    clear_events();
    cycles(20);
    expect_true(irq === 1'b0, "irq high with every status bit clear");
    rises = irq_rises;
    queue_sequence(3, 5);
    void'(send_chirp(3));
    for (int round = 0; round < 2; round++) begin
      late = round == 0 ? 8'hAA : 8'h55;
      c = send_chirp_lanes(3, ~late, late);
      chirps[c].lanes = 8'hFF;
      for (int lane = 0; lane < NLANE; lane++) begin
        if (late[lane]) begin
          u_link.send_gap(lane, 300);
          u_link.send(lane, 3, pattern_of(c, lane), 0, link_count[3][lane][pattern_of(c, lane)] - 300, 1'b1);
        end
      end
      void'(send_chirp(3));
    end
    wait_chirp(c + 1, 8'hFF, 12000, "overflow");
    wait_idle(8000, "overflow");
    expect_frames(EXPECT_ZEROS, c - 2, c - 2, 8'hAA, "lane sat out for a marker in the second half");
    expect_frames(EXPECT_ZEROS, c, c, 8'h55, "lane sat out for a marker in the second half");
    expect_frames(EXPECT_CLEAN, c - 2, c - 2, 8'h55, "overflow, other lanes");
    expect_frames(EXPECT_CLEAN, c, c, 8'hAA, "overflow, other lanes");
    expect_frames(EXPECT_CLEAN, c - 3, c - 3, 8'hFF, "before the overflows");
    expect_frames(EXPECT_CLEAN, c - 1, c - 1, 8'hFF, "chirp after an overflow");
    expect_frames(EXPECT_CLEAN, c + 1, c + 1, 8'hFF, "chirp after an overflow");
    reg_expect(REG_LANE_EVENTS, 32'h0000_FFFF, 32'hFFFF_FFFF, "one missed chirp and one overflow on every lane");
    expect_true(irq_rises == rises + 1, $sformatf("overflows and missed chirps: irq rose %0d times", irq_rises - rises));
    reg_expect(REG_IRQ_STATUS, 32'h06, 32'h3F, "overflows and missed chirps");
    clear_events();
    cycles(200);
    expect_true(irq === 1'b0 && irq_rises == rises + 1, "irq raised again after the events were cleared");
    reg_read(REG_CHIRP_COUNT, value);
    expect_true(value == 32'd10, $sformatf("CHIRP_COUNT is %0d after 10 chirps", value));
    set_run(1'b0);
  endtask

  // every third entry ends a sequence, so a sequence is three chirps from any entry the walk starts at
  task automatic queue_threes(input int profile);
    for (int i = 0; i < 63; i++) begin
      reg_write(REG_SEQ + 16'(4 * i), 32'(profile) | ((i % 3 == 2) ? 32'h100 : 32'h0));
    end
    next_entry = 0;
  endtask

  // five chirps c..c+4 of which c+1 meets a reset: the walk takes the next three chirps that
  // start, so c+3 is always delivered clean and c+4 may come after the sequence has ended
  function automatic int reset_burst(input logic [7:0] spoiled);
    int c;

    c = chirps.size();
    renumber(c);
    for (int i = 0; i < 5; i++) begin
      void'(send_chirp_lanes(0, 8'hFF, i == 1 ? spoiled : 8'h00));
    end
    return c;
  endfunction

  function automatic void expect_burst(input int c, input string what);
    expect_frames(EXPECT_CLEAN, c + 3, c + 3, 8'hFF, what);
    expect_frames(EXPECT_CLEAN_IF_ANY, c + 4, c + 4, 8'hFF, what);
  endfunction

  task automatic pulse_core_reset(input int length);
    rst_core_n = 1'b0;
    cycles(length);
    rst_core_n = 1'b1;
  endtask

  // rst_core_n alone: mid-traffic with a marker right after the release, a chirp once the links
  // are quiet, across a memory access, and at each cycle of the crossing of a link word
  task automatic reset_core();
    int c;
    int ticket;
    logic [31:0] value;
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] word;
    longint start;

    use_case("unit256", 0);
    start_run(160000);
    queue_threes(0);
    set_run(1'b1);

    // released just before the marker of chirp c + 1, which the lanes must not take: after the
    // release a lane takes no word on the first three clk_if edges; the reset is long enough for
    // two register reads
    c = reset_burst(8'h00);
    wait_chirp_edge(c + 1, -10);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    start = cycle;
    reg_read(REG_ID, value);
    expect_true(value == ID_VALUE, "ID read while rst_core_n is asserted");
    reg_read(REG_CTRL, value);
    expect_true(value == 32'h1, "CTRL changed while rst_core_n alone is asserted");
    wait_chirp_edge(c + 1, -1);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    note($sformatf("rst_core_n low for %0d cycles, released with the marker of chirp %0d on the next clk_if edge", cycle - start, c + 1));
    expect_true(cycle - start >= longint'(rst_core_min), "rst_core_n pulse shorter than the stated minimum");
    expect_frames(EXPECT_ABSENT, c + 1, c + 1, 8'hFF, "chirp whose marker came in the first cycle after the core reset");
    expect_burst(c, "after a core reset in mid-traffic");
    wait_chirp(c + 3, 8'hFF, 12000, "core reset");
    wait_idle(8000, "core reset");

    // with the links quiet, a chirp sent once the sequencer has woken after the reset starts clean
    pulse_core_reset(rst_core_min);
    cycles(wake_cycles);
    c = chirps.size();
    renumber(c);
    for (int i = 0; i < 3; i++) begin
      void'(send_chirp(0));
    end
    expect_frames(EXPECT_CLEAN, c, c + 2, 8'hFF, "first chirps after a core reset with the links quiet");
    wait_chirp(c + 2, 8'hFF, 12000, "core reset, links quiet");
    wait_idle(8000, "core reset, links quiet");

    // across a window write handed over to clk_core: the access is served after the reset
    for (int i = 0; i < 14; i++) begin
      memory_read(WINDOW, 160 + i, old_word);
      new_word = {$urandom, $urandom, $urandom, $urandom};
      reg_write(REG_WIN_ADDR, 32'(160 + i));
      for (int j = 0; j < 4; j++) begin
        reg_write(REG_WIN_DATA + 16'(4 * j), new_word[32 * j +: 32]);
      end
      ticket = u_axil.submit(1'b1, REG_WIN_CMD, 32'd1);
      cycles(i);
      pulse_core_reset(rst_core_min);
      while (u_axil.finished <= ticket) begin
        @(u_axil.done_event);
      end
      expect_true(u_axil.take_ok(ticket), $sformatf("WIN_CMD write across a core reset at offset %0d was not answered", i));
      void'(u_axil.take_data(ticket));
      wait_access(WINDOW, 1'b0, $sformatf("window write across a core reset at offset %0d", i));
      memory_read(WINDOW, 160 + i, word);
      expect_true(word === new_word, $sformatf("window word written across a core reset at offset %0d reads %h, written %h, before %h",
                                               i, word, new_word, old_word));
    end
    cycles(wake_cycles);

    // at each clk_core cycle of the crossing of the first word of a chirp
    for (int j = 0; j < 4; j++) begin
      c = reset_burst(8'h00);
      wait_chirp_edge(c + 1, 0);
      cycles(j);
      resync_chirp = c + 1;
      pulse_core_reset(rst_core_min);
      expect_burst(c, $sformatf("after a core reset at offset %0d of a link word", j));
      wait_chirp(c + 3, 8'hFF, 12000, "core reset sweep");
      wait_idle(8000, "core reset sweep");
    end
    set_run(1'b0);
  endtask

  // rst_if_n alone: mid-traffic with a first word in the cycle after the release, and at each
  // cycle of the crossing of a link word
  task automatic reset_if();
    int c;
    int ticket;
    int edge_count;
    int length;
    logic [31:0] value;

    use_case("unit256", 0);
    start_run(160000);
    queue_threes(0);
    overflow_then_link_reset();

    // the tail of chirp c is sent during the link reset, and the marker of c + 1 on the third
    // clk_if edge after it, which no lane takes, or on the fourth, which every lane takes; the
    // reset lasts the stated minimum, and a cycle less in the last round, after which the link
    // takes words no earlier
    for (int round = 0; round < 3; round++) begin
      edge_count = round == 1 ? if_reset_blind + 1 : if_reset_blind;
      length = round == 2 ? rst_if_min - 1 : rst_if_min;
      c = chirps.size();
      renumber(c);
      for (int i = 0; i < (edge_count == if_reset_blind ? 4 : 3); i++) begin
        void'(send_chirp_lanes(0, 8'hFF, i == 0 ? 8'hFF : 8'h00));
      end
      wait_chirp_edge(c + 1, -edge_count - length);
      @(negedge clk_core);
      rst_if_n = 1'b0;
      ticket = u_axil.submit(1'b0, REG_ID, 32'h0);
      wait_chirp_edge(c + 1, -edge_count);
      @(negedge clk_core);
      rst_if_n = 1'b1;
      while (u_axil.finished <= ticket) begin
        @(u_axil.done_event);
      end
      expect_true(u_axil.take_ok(ticket), "read sent while rst_if_n is asserted was not answered");
      value = u_axil.take_data(ticket);
      expect_true(value == ID_VALUE, $sformatf("ID reads %h when read while rst_if_n is asserted", value));
      expect_frames(EXPECT_NOT_CLEAN, c, c, 8'hFF, "chirp cut by the link reset");
      if (edge_count == if_reset_blind) begin
        expect_frames(EXPECT_ABSENT, c + 1, c + 1, 8'hFF, $sformatf("chirp whose marker came on clk_if edge %0d after a link reset of %0d cycles",
                                                                  edge_count, length));
        expect_frames(EXPECT_CLEAN, c + 2, c + 3, 8'hFF, "after a link reset in mid-traffic");
      end else begin
        expect_frames(EXPECT_CLEAN, c + 1, c + 2, 8'hFF, $sformatf("chirp whose marker came on clk_if edge %0d after a link reset of %0d cycles",
                                                                 edge_count, length));
      end
      wait_chirp(chirps.size() - 1, 8'hFF, 12000, "link reset");
      wait_idle(8000, "link reset");
    end

    // at each clk_core cycle of the crossing of the first word of a chirp, counted from its sampling edge
    for (int j = 0; j < 4; j++) begin
      c = reset_burst(8'hFF);
      wait_chirp_edge(c + 1, 0);
      cycles(j);
      rst_if_n = 1'b0;
      if_cycles(rst_if_min);
      rst_if_n = 1'b1;
      expect_frames(EXPECT_NOT_CLEAN, c + 1, c + 1, 8'hFF, $sformatf("chirp cut by a link reset at offset %0d", j));
      expect_burst(c, $sformatf("after a link reset at offset %0d of a link word", j));
      wait_chirp(c + 3, 8'hFF, 12000, "link reset sweep");
      wait_idle(8000, "link reset sweep");
    end
    set_run(1'b0);
    last_pop_sweep(last_pop_offset - 2, 5);
  endtask

  // Every lane overflows once while the sequencer is idle, so the write side's overflow toggle is
  // left set. A link reset in the next sequence then clears the toggle, which is no overflow and
  // must raise no event. The reset is asserted in a clk_core cycle in which clk_if rises, so the
  // cleared toggle can reach the read side before the synchronized reset does.
  task automatic overflow_then_link_reset();
    for (int lane = 0; lane < NLANE; lane++) begin
      u_link.send(lane, 0, lane % PATTERNS, 0, 40, 1'b1);
    end
    wait_links(200);
    cycles(40);
    set_run(1'b1);
    clear_events();

    do begin
      @(posedge clk_core);
      #(0.01 * period_ns);
    end while (clk_if !== 1'b0 || if_edge_time + if_period_ns / 2.0 > $realtime + 0.98 * period_ns);
    rst_if_n = 1'b0;
    if_cycles(rst_if_min);
    rst_if_n = 1'b1;
    cycles(40);
    expect_events(32'h0, 32'hFFFF_FFFF, 6'h00, 6'h3E, "link reset after an overflow, with no word lost");
    clear_events();
  endtask

  // A link reset is sent a cycle later in each of rounds chirps, around the chirp's last pop. A
  // chirp still joined when the read side sees the reset is flagged, and one that has made its
  // last pop is clean, so the flagged chirps come first. With steps of one cycle the last flagged
  // chirp saw the reset in the cycle of its last pop, whose empty FIFO is an underflow, and the
  // clean chirp after it shows that the lane joins again. A fresh start pops its first point at a
  // level of 12 words, so the last pop comes about 24 cycles after the last link word, and the
  // read side sees a link reset a few cycles after it is asserted.
  task automatic last_pop_sweep(input int first_offset, input int rounds);
    int c;
    int index;
    int flagged;
    int words;
    bit flag;
    bit clean_seen;

    // a link reset while idle, so that an overflow left by the earlier sequences raises no event
    // in this one (see overflow_then_link_reset)
    cycles(100);
    rst_if_n = 1'b0;
    if_cycles(rst_if_min);
    rst_if_n = 1'b1;
    cycles(40);
    clear_events();

    queue_sequence(0, rounds);
    set_run(1'b1);
    c = chirps.size();
    for (int i = 0; i < rounds; i++) begin
      void'(send_chirp(0));
      send_gap(8'hFF, 40);
    end
    for (int round = 0; round < rounds; round++) begin
      words = link_count[0][0][pattern_of(c + round, 0)];
      wait_chirp_edge(c + round, words - 1);
      cycles(first_offset + round);
      rst_if_n = 1'b0;
      if_cycles(rst_if_min);
      rst_if_n = 1'b1;
    end
    wait_chirp(c + rounds - 1, 8'hFF, 12000, "last pop sweep");
    wait_idle(8000, "last pop sweep");

    flagged = 0;
    clean_seen = 1'b0;
    for (int round = 0; round < rounds; round++) begin
      index = find_frame(0, c + round);
      flag = index >= 0 && frames[0][index].err;
      for (int lane = 0; lane < NLANE; lane++) begin
        index = find_frame(lane, c + round);
        if (index < 0) begin
          fail($sformatf("last pop sweep: lane %0d delivered no frame for chirp %0d", lane, c + round));
        end else begin
          expect_true(frames[lane][index].err == flag, $sformatf("last pop sweep: lane %0d flags chirp %0d as %0d, lane 0 as %0d",
                                                               lane, c + round, frames[lane][index].err, flag));
          expect_true(frames[lane][index].err || frames[lane][index].data_ok,
                      $sformatf("last pop sweep: lane %0d chirp %0d clean but unlike the model", lane, c + round));
        end
      end
      expect_true(!(flag && clean_seen), $sformatf("last pop sweep: chirp %0d flagged after a clean chirp with an earlier reset", c + round));
      clean_seen = clean_seen || !flag;
      flagged += flag;
      note($sformatf("last pop sweep: link reset %0d cycles after the last link word, chirp %s", first_offset + round, flag ? "flagged" : "clean"));
    end
    expect_true(flagged > 0 && flagged < rounds, $sformatf("last pop sweep: %0d of %0d chirps flagged, so the sweep missed the last pop", flagged, rounds));
    expect_events(32'h00FF_0000, 32'hFFFF_FFFF, 6'h08, 6'h3E, "last pop sweep");
    clear_events();
    set_run(1'b0);
  endtask

  // after rst_cfg_n the profiles are written again and the table walk starts at entry 0
  task automatic program_run();
    next_entry = 0;
    for (int i = 0; i + 1 < case_writes.size(); i += 2) begin
      reg_write(case_writes[i][15:0], case_writes[i + 1]);
    end
    reg_write(REG_LANE_MASK, 32'hFF);
  endtask

  // rst_cfg_n alone: mid-traffic with an access right after the release, and across a handed-over write
  task automatic reset_cfg();
    int c;
    int ticket;
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] word;
    longint start;

    use_case("unit256", 0);
    start_run(140000);
    queue_sequence(0, 8);
    set_run(1'b1);
    for (int i = 0; i < 8; i++) begin
      void'(send_chirp(0));
    end
    wait_chirp_edge(2, 200);
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    start = cycle;
    cycles(rst_cfg_min);
    rst_cfg_n = 1'b1;
    ticket = u_axil.submit(1'b1, REG_IRQ_ENABLE, 32'h15);
    while (u_axil.finished <= ticket) begin
      @(u_axil.done_event);
    end
    expect_true(u_axil.take_ok(ticket), "write issued in the first cycle after rst_cfg_n was not answered");
    void'(u_axil.take_data(ticket));
    note($sformatf("first write after rst_cfg_n answered %0d cycles after the release", cycle - start - rst_cfg_min));
    reg_expect(REG_IRQ_ENABLE, 32'h15, 32'h3F, "write in the first cycle after rst_cfg_n");
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_cfg_n");
    reg_expect(REG_LANE_MASK, 32'hFF, 32'hFFFF_FFFF, "LANE_MASK after rst_cfg_n");
    reg_expect(REG_PROF_A, 32'h0, 32'hFFFF_FFFF, "PROF_A[0] after rst_cfg_n");
    reg_expect(REG_SEQ, 32'h0, 32'hFFFF_FFFF, "SEQ[0] after rst_cfg_n");
    expect_frames(EXPECT_CLEAN, 0, 1, 8'hFF, "before the configuration reset");
    wait_links(12000);
    wait_idle(12000, "configuration reset");

    // across a window command handed over to clk_core: the word is old or new, never mixed
    for (int i = 0; i < 14; i++) begin
      memory_read(WINDOW, 160 + i, old_word);
      new_word = {$urandom, $urandom, $urandom, $urandom};
      reg_write(REG_WIN_ADDR, 32'(160 + i));
      for (int j = 0; j < 4; j++) begin
        reg_write(REG_WIN_DATA + 16'(4 * j), new_word[32 * j +: 32]);
      end
      ticket = u_axil.submit(1'b1, REG_WIN_CMD, 32'd1);
      cycles(i);
      rst_cfg_n = 1'b0;
      cycles(rst_cfg_min);
      rst_cfg_n = 1'b1;
      while (u_axil.finished <= ticket) begin
        @(u_axil.done_event);
      end
      void'(u_axil.take_ok(ticket));
      void'(u_axil.take_data(ticket));
      reg_expect(REG_STATUS, 32'h0, 32'h6, $sformatf("access pending after a configuration reset at offset %0d", i));
      memory_read(WINDOW, 160 + i, word);
      expect_true(word === new_word || word === old_word,
                  $sformatf("window word across a configuration reset at offset %0d reads %h, written %h, before %h", i, word, new_word, old_word));
    end

    // across a LANE_MASK write: after the reset the core takes every lane again
    for (int i = 0; i < 10; i++) begin
      ticket = u_axil.submit(1'b1, REG_LANE_MASK, 32'h0F);
      cycles(i);
      rst_cfg_n = 1'b0;
      cycles(rst_cfg_min);
      rst_cfg_n = 1'b1;
      while (u_axil.finished <= ticket) begin
        @(u_axil.done_event);
      end
      void'(u_axil.take_ok(ticket));
      void'(u_axil.take_data(ticket));
    end
    reg_expect(REG_LANE_MASK, 32'hFF, 32'hFFFF_FFFF, "LANE_MASK after the last reset");

    program_run();
    queue_sequence(0, 3);
    set_run(1'b1);
    c = chirps.size();
    for (int i = 0; i < 3; i++) begin
      void'(send_chirp(0));
    end
    wait_chirp(c + 2, 8'hFF, 12000, "after the configuration resets");
    wait_idle(8000, "after the configuration resets");
    expect_frames(EXPECT_CLEAN, c, c + 2, 8'hFF, "after the configuration resets");
    set_run(1'b0);
  endtask

  // every reset together from a random state, then a first access on every port
  task automatic reset_all();
    int c;
    int length;
    int ticket;
    logic [31:0] value;

    use_case("unit256", 0);
    start_run(140000);
    length = rst_core_min > rst_cfg_min ? rst_core_min : rst_cfg_min;
    length = length > 2 * rst_if_min ? length : 2 * rst_if_min;
    for (int round = 0; round < 3; round++) begin

      // random traffic, random register writes and a random out_ready
      ignore_frames = 1'b1;
      queue_sequence(0, 4);
      set_run(1'b1);
      for (int i = 0; i < 3; i++) begin
        void'(send_chirp_lanes(0, 8'($urandom), 8'hFF));
      end
      for (int lane = 0; lane < NLANE; lane++) begin
        u_link.send(lane, 0, $urandom_range(0, 3), $urandom_range(0, 500), $urandom_range(1, 60), 1'($urandom));
      end
      u_sink.stall_repeat_from = cycle;
      u_sink.stall_repeat_to = cycle + 6000;
      u_sink.stall_every = 37 + round;
      u_sink.stall_length = 5 + 3 * round;
      reg_write(REG_IRQ_ENABLE, $urandom);
      reg_write(REG_PROF_A + 16'h8 * 16'($urandom_range(4, 7)), $urandom);
      reg_write(REG_LANE_MASK, 32'($urandom) | 32'h1);
      reg_write(REG_WIN_ADDR, 32'($urandom_range(224, 255)));
      void'(u_axil.submit(1'b1, REG_WIN_CMD, 32'd1));
      cycles($urandom_range(1000, 3000));

      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
      rst_if_n = 1'b0;
      cycles(length);
      u_sink.stall_repeat_to = 0;
      u_link.flush_all();
      ignore_frames = 1'b0;
      rst_if_n = 1'b1;
      rst_cfg_n = 1'b1;
      rst_core_n = 1'b1;
      ticket = u_axil.submit(1'b0, REG_ID, 32'h0);
      while (u_axil.finished <= ticket) begin
        @(u_axil.done_event);
      end
      expect_true(u_axil.take_ok(ticket), "read in the first cycle after every reset was not answered");
      value = u_axil.take_data(ticket);
      expect_true(value == ID_VALUE, $sformatf("ID reads %h right after every reset", value));
      while (u_axil.finished < u_axil.issued) begin
        @(u_axil.done_event);
      end
      reg_expect(REG_STATUS, 32'h0, 32'h7, "STATUS after every reset");
      reg_expect(REG_CHIRP_COUNT, 32'h0, 32'hFFFF_FFFF, "CHIRP_COUNT after every reset");

      // normal output from a chirp sent right after the reset
      program_run();
      clear_events();
      queue_sequence(0, 3);
      set_run(1'b1);
      c = chirps.size();
      for (int i = 0; i < 3; i++) begin
        void'(send_chirp(0));
      end
      wait_chirp(c + 2, 8'hFF, 12000, "after every reset");
      wait_idle(8000, "after every reset");
      expect_frames(EXPECT_CLEAN, c, c + 2, 8'hFF, $sformatf("after every reset, round %0d", round));
      expect_events(32'h0, 32'hFFFF_FFFF, 6'h01, 6'h3F, "after every reset");
      set_run(1'b0);
    end
  endtask

  initial begin
    #(0.2);
    if (test_name == "reset_core") begin
      reset_core();
      finish_run();
    end
  end

  initial begin
    #(0.2);
    if (test_name == "reset_if") begin
      reset_if();
      finish_run();
    end
  end

  initial begin
    #(0.2);
    if (test_name == "reset_cfg") begin
      reset_cfg();
      finish_run();
    end
  end

  initial begin
    #(0.2);
    if (test_name == "reset_all") begin
      reset_all();
      finish_run();
    end
  end

  // one process per test keeps the generated code of each apart
  localparam int TEST_COUNT = 12;
  string test_names [TEST_COUNT] = '{"workload", "workload_fast", "reset_core", "reset_cfg", "reset_if", "reset_all",
                                     "markers", "stall", "lengths", "pause", "tables", "irq"};

  initial begin
    bit known;

    #(0.1);
    known = 1'b0;
    foreach (test_names[i]) begin
      known = known || test_names[i] == test_name;
    end
    note($sformatf("seed %0d, clk_core %0.3f ns, clk_if %0.6f ns, clk_if phase %0.3f ns", seed, period_ns, if_period_ns, if_phase_ns));
    if (!known) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  end

  initial begin
    #(0.2);
    if (test_name == "workload" || test_name == "workload_fast") begin
      workload();
      finish_run();
    end
  end

  initial begin
    #(0.2);
    if (test_name == "markers") begin
      markers();
      finish_run();
    end
  end

  initial begin
    #(0.2);
    if (test_name == "stall") begin
      stall();
      finish_run();
    end
  end

  initial begin
    #(0.2);
    if (test_name == "lengths") begin
      lengths();
      finish_run();
    end
  end

  initial begin
    #(0.2);
    if (test_name == "pause") begin
      pause();
      finish_run();
    end
  end

  initial begin
    #(0.2);
    if (test_name == "tables") begin
      tables();
      finish_run();
    end
  end

  initial begin
    #(0.2);
    if (test_name == "irq") begin
      irq_leaksat();
      finish_run();
    end
  end

endmodule
