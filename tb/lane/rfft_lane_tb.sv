`timescale 1ns/1ps

module rfft_lane_tb;

  localparam int MAX_GROUPS = 1024;
  localparam int MAX_WORDS = 1024;
  localparam int MAX_SAMPLES = 1024;

  // figures of the specification that the run depends on
  int rst_core_min = 4;
  int rst_if_min = 4;
  int if_reset_blind = 3;
  int status_delay = 12;
  int ready_limit = 400;
  int drain_limit = 400;

  // run settings
  string  test_name = "taps";
  string  folder = "tests/cases/lane_taps/";
  int     seed = 1;
  real    period_ns = 1.0;
  real    if_phase_ns = 0.37;
  longint watchdog_cycles = 20000;

  int     errors = 0;
  int     checks = 0;
  int     samples_seen = 0;
  longint cycle = 0;

  // clocks, resets and static inputs
  logic clk_core = 1'b0;
  logic clk_if = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_if_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  logic [47:0] link_data = '0;
  logic        link_valid = 1'b0;
  logic        link_marker = 1'b0;

  logic        ctl_grp = 1'b0;
  logic        ctl_start = 1'b0;
  logic        ctl_join = 1'b0;
  logic [9:0]  ctl_npts = '0;
  logic        ctl_pop = 1'b0;
  logic        ctl_pop_zero = 1'b0;
  logic        ctl_pop_par = 1'b0;
  logic        ctl_emit = 1'b0;
  logic        ctl_emit_par = 1'b0;
  logic        ctl_fill = 1'b0;
  logic        ctl_first = 1'b0;
  logic        ctl_len256 = 1'b0;
  logic [7:0]  ctl_scale = '0;
  logic [9:0]  ctl_mu = '0;
  logic [15:0] ctl_coef = '0;

  logic        sts_ready;
  logic        sts_head_marker;
  logic        sts_overflow;
  logic        sts_underflow;
  logic [5:0]  sts_level;

  logic [31:0] res_data;
  logic        res_valid;
  logic        res_first;
  logic        res_len256;
  logic        res_err;

  rfft_lane dut (
    .clk_core(clk_core),
    .clk_if(clk_if),
    .rst_core_n(rst_core_n),
    .rst_if_n(rst_if_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_marker(link_marker),
    .ctl_grp(ctl_grp),
    .ctl_start(ctl_start),
    .ctl_join(ctl_join),
    .ctl_npts(ctl_npts),
    .ctl_pop(ctl_pop),
    .ctl_pop_zero(ctl_pop_zero),
    .ctl_pop_par(ctl_pop_par),
    .ctl_emit(ctl_emit),
    .ctl_emit_par(ctl_emit_par),
    .ctl_fill(ctl_fill),
    .ctl_first(ctl_first),
    .ctl_len256(ctl_len256),
    .ctl_scale(ctl_scale),
    .ctl_mu(ctl_mu),
    .ctl_coef(ctl_coef),
    .sts_ready(sts_ready),
    .sts_head_marker(sts_head_marker),
    .sts_overflow(sts_overflow),
    .sts_underflow(sts_underflow),
    .sts_level(sts_level),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_len256(res_len256),
    .res_err(res_err)
  );

  // clock generation
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    if_phase_ns = period_ns * (0.13 + 0.61 * real'($urandom_range(0, 999)) / 1000.0);
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = !clk_core;
      end
      begin
        #(if_phase_ns);
        forever begin
          #(period_ns);
          clk_if = !clk_if;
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

  event finish_request;

  task automatic finish_run();
    -> finish_request;
    forever begin
      @(posedge clk_core);
    end
  endtask

  initial begin
    @(finish_request);
    $display("%s: %0d checks, %0d samples, %0d errors", test_name, checks, samples_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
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

  // case files
  logic [63:0] file_values [$];

  task automatic read_hex(input string name);
    int handle;
    int got;
    logic [63:0] value;

    file_values.delete();
    handle = $fopen({folder, name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s%s", folder, name));
      return;
    end
    forever begin
      value = '0;
      got = $fscanf(handle, "%h", value);
      if (got != 1) begin
        break;
      end
      file_values.push_back(value);
    end
    $fclose(handle);
  endtask

  // link source, one word on each clk_if edge while words are queued
  logic [48:0] link_words [$];

  always @(negedge clk_if) begin
    if (link_words.size() != 0) begin
      link_valid <= 1'b1;
      link_marker <= link_words[0][48];
      link_data <= link_words[0][47:0];
      void'(link_words.pop_front());
    end else begin
      link_valid <= 1'b0;
      link_marker <= $urandom_range(0, 1);
      link_data <= {$urandom(), $urandom()};
    end
  end

  task automatic queue_chirp(input string name);
    read_hex(name);
    if (file_values.size() < 2 || file_values.size() > MAX_WORDS || !file_values[0][48]) begin
      fail($sformatf("%s: %0d link words, or no marker on the first", name, file_values.size()));
    end
    foreach (file_values[i]) begin
      link_words.push_back(file_values[i][48:0]);
    end
  endtask

  // result checker, the frame's samples in FFT output order
  logic [31:0] expect_data [MAX_SAMPLES];
  int          expect_count = 0;
  int          expect_index = 0;
  bit          expect_len256 = 1'b0;
  string       frame_name = "";
  task automatic expect_frame(input string name, input bit len256);
    read_hex({"expect_", name, ".hex"});
    if (file_values.size() != (len256 ? 1024 : 512)) begin
      fail($sformatf("expect_%s.hex holds %0d samples", name, file_values.size()));
    end
    foreach (file_values[i]) begin
      if (i < MAX_SAMPLES) begin
        expect_data[i] = file_values[i][31:0];
      end
    end
    frame_name = name;
    expect_len256 = len256;
    expect_index = 0;
    expect_count = file_values.size();
  endtask

  always @(negedge clk_core) begin
    if (rst_core_n && sts_overflow) begin
      fail("sts_overflow pulsed");
    end
    if (rst_core_n && sts_underflow) begin
      fail("sts_underflow pulsed");
    end
    if (res_valid) begin
      samples_seen++;
      if (expect_index >= expect_count) begin
        fail($sformatf("res_valid with no frame expected (data %08h)", res_data));
      end else begin
        checks++;
        if (res_data !== expect_data[expect_index]) begin
          fail($sformatf("frame %s sample %0d (bin %0d channel %0d): res_data %08h, expected %08h",
                         frame_name, expect_index, expect_index >> 2, expect_index & 3, res_data,
                         expect_data[expect_index]));
        end
        if (res_first !== (expect_index == 0) || res_len256 !== expect_len256 || res_err !== 1'b0) begin
          fail($sformatf("frame %s sample %0d: first %b, len256 %b, err %b", frame_name, expect_index,
                         res_first, res_len256, res_err));
        end
        expect_index++;
      end
    end
  end

  // command groups, one every four cycles, with the fields that no strobe selects at random
  logic [63:0] group_words [MAX_GROUPS];
  int          group_count = 0;
  bit          core_reset_seen = 1'b0;
  int          pops_since_reset = 0;
  logic [3:0]  early_emits = '0;

  task automatic scramble_commands();
    ctl_grp = 1'b0;
    ctl_start = 1'($urandom());
    ctl_join = 1'($urandom());
    ctl_npts = 10'($urandom());
    ctl_pop = 1'($urandom());
    ctl_pop_zero = 1'($urandom());
    ctl_pop_par = 1'($urandom());
    ctl_emit = 1'($urandom());
    ctl_emit_par = 1'($urandom());
    ctl_fill = 1'($urandom());
    ctl_first = 1'($urandom());
    ctl_len256 = 1'($urandom());
    ctl_scale = 8'($urandom());
    ctl_mu = 10'($urandom());
    ctl_coef = 16'($urandom());
  endtask

  task automatic drive_group(input logic [63:0] word);
    scramble_commands();
    ctl_grp = 1'b1;
    ctl_start = word[0];
    ctl_pop = word[12];
    ctl_emit = word[15];
    if (word[0]) begin
      ctl_join = word[1];
      ctl_npts = word[11:2];
    end
    if (word[12]) begin
      ctl_pop_zero = word[13];
      ctl_pop_par = word[14];
    end
    if (word[15]) begin
      ctl_emit_par = word[16];
      ctl_fill = word[17];
      ctl_first = word[18];
      ctl_len256 = word[19];
      ctl_scale = word[27:20];
      ctl_mu = word[37:28];
      ctl_coef = word[53:38];
    end

    // the case under test: an emit that reads taps not loaded since the core reset
    if (word[12]) begin
      pops_since_reset++;
    end
    if (core_reset_seen && word[15] && !word[17] && word[37:28] != 0 && pops_since_reset <= 3) begin
      early_emits[pops_since_reset] = 1'b1;
      note($sformatf("emit with mu %0d after %0d pops since the core reset", word[37:28], pops_since_reset));
    end
  endtask

  task automatic play_groups(input string name);
    int waited;

    read_hex({"groups_", name, ".hex"});
    group_count = file_values.size();
    if (group_count == 0 || group_count > MAX_GROUPS) begin
      fail($sformatf("groups_%s.hex: %0d groups", name, group_count));
      return;
    end
    foreach (file_values[i]) begin
      group_words[i] = file_values[i];
    end

    for (int g = 0; g < group_count; g++) begin
      // a start waits for the lane's ready, read no sooner than the status delay after a command
      if (group_words[g][0]) begin
        if (g != 0) begin
          cycles(status_delay);
        end
        waited = 0;
        while (!sts_ready && waited < ready_limit) begin
          cycles(1);
          waited++;
        end
        expect_true(sts_ready, $sformatf("chirp %s: sts_ready not seen within %0d cycles", name, ready_limit));
        expect_true(sts_head_marker, $sformatf("chirp %s: sts_ready without sts_head_marker", name));
      end

      drive_group(group_words[g]);
      cycles(1);
      repeat (3) begin
        scramble_commands();
        cycles(1);
      end
    end
  endtask

  task automatic wait_frame();
    int waited;

    waited = 0;
    while (expect_index < expect_count && waited < drain_limit) begin
      cycles(1);
      waited++;
    end
    cycles(20);
    expect_true(expect_index == expect_count,
                $sformatf("frame %s: %0d of %0d samples", frame_name, expect_index, expect_count));
    note($sformatf("frame %s: %0d samples checked", frame_name, expect_index));
    expect_count = 0;
    expect_index = 0;
  endtask

  // resets
  task automatic reset_all();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_if_n = 1'b0;
    if_cycles(rst_if_min);
    cycles(rst_core_min);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_if_n = 1'b1;
  endtask

  task automatic reset_core();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    cycles(rst_core_min);
    rst_core_n = 1'b1;
    core_reset_seen = 1'b1;
    pops_since_reset = 0;
  endtask

  // the run
  initial begin
    scramble_commands();
    cycles(2);
    if (test_name != "taps") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    // chirp A after a fresh reset, as the sequencer's first chirp
    reset_all();
    if_cycles(if_reset_blind + 2);
    queue_chirp("link_a.hex");
    expect_frame("a", 1'b1);
    play_groups("a");
    wait_frame();

    // A core reset alone, with the taps holding chirp A's last points, then chirp B of the same
    // parity, whose first emits come after 0 to 3 pops with a nonzero mu and must read zeros
    // in place of the taps that were loaded before the reset.
    reset_core();
    if_cycles(if_reset_blind + 2);
    queue_chirp("link_b.hex");
    expect_frame("b", 1'b0);
    play_groups("b");
    wait_frame();

    expect_true(early_emits == 4'b1111, $sformatf("emits with nonzero mu after 3 to 0 pops since the core reset: %b", early_emits));
    expect_true(link_words.size() == 0, $sformatf("%0d link words were not sent", link_words.size()));
    finish_run();
  end

endmodule
