`timescale 1ns/1ps

module sfb_tb;

  // LIMITS

  localparam int WRITES_MAX = 512;
  localparam int WORDS_MAX = 8192;
  localparam int SAMPLES_MAX = 64000;
  localparam int STEPS_MAX = 4096;
  localparam int MISMATCH_PRINT_LIMIT = 40;
  localparam int RING_TIMEOUT = 250;
  localparam int START_LATENCY = 112;
  localparam int INHIBIT_LEAD = 68;

  // REGISTERS

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CLK_SEL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_LOOP = 8'h03;
  localparam logic [7:0] ADDR_TX_CTRL = 8'h04;
  localparam logic [7:0] ADDR_CNT_FULL = 8'h08;
  localparam logic [7:0] ADDR_CNT_BAD = 8'h09;
  localparam logic [7:0] ADDR_CNT_DISABLED = 8'h0A;
  localparam logic [7:0] ADDR_CNT_CUT = 8'h0B;
  localparam logic [7:0] ADDR_CNT_UNDERFLOW = 8'h0C;
  localparam logic [7:0] ADDR_CNT_ALIGN = 8'h0D;
  localparam logic [7:0] ADDR_CFG = 8'h40;
  localparam logic [7:0] ADDR_RATE = 8'h60;
  localparam logic [7:0] ADDR_FINE = 8'h80;
  localparam logic [7:0] ADDR_STATE = 8'hA0;

  localparam logic [31:0] ID_VALUE = 32'h5FB0_0026;
  localparam logic [31:0] LOOP_RESET = 32'h0000_0018;

  localparam logic [3:0] STATUS_SOURCE = 4'b0001;
  localparam logic [3:0] STATUS_RUNNING = 4'b0010;
  localparam logic [3:0] STATUS_SWITCHING = 4'b0100;
  localparam logic [3:0] STATUS_WAITING = 4'b1000;

  // CASE STEPS

  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_WRITE_ERROR = 8'h03;
  localparam logic [7:0] OP_READ_ERROR = 8'h04;
  localparam logic [7:0] OP_WAIT_FRAME = 8'h05;
  localparam logic [7:0] OP_PREFILL = 8'h06;
  localparam logic [7:0] OP_BARRIER = 8'h07;
  localparam logic [7:0] OP_START = 8'h08;
  localparam logic [7:0] OP_FINISH = 8'h09;
  localparam logic [7:0] OP_ALIGN = 8'h0A;
  localparam logic [7:0] OP_DEADLINE = 8'h0B;
  localparam logic [7:0] OP_HOOK = 8'h0C;
  localparam logic [7:0] OP_SWITCH = 8'h0D;
  localparam logic [7:0] OP_FIGURE = 8'h0E;
  localparam logic [7:0] OP_WAIT_FRAMES = 8'h0F;
  localparam logic [7:0] OP_SKIP = 8'h10;
  localparam logic [7:0] OP_INHIBIT = 8'h11;
  localparam logic [7:0] OP_INHIBIT_AIMED = 8'h12;
  localparam logic [7:0] OP_INHIBIT_HELD = 8'h13;

  // PACKET WORD FLAGS
  localparam int W_LAST = 32;
  localparam int W_FIRST = 33;
  localparam int W_BARRIER = 40;
  localparam int W_QUIET = 41;
  localparam int W_RESET_AFTER = 42;

  // SETTINGS

  string test_name = "workload";
  string reset_name = "core";
  int unsigned seed = 1;
  int sweep_steps = 96;
  bit trace_packets = 1'b0;
  real period_a = 9.042;
  real period_b = 10.850;
  real period_pkt = 16.0;
  real period_ring = 40.0;
  real period_scan = 40.0;
  real watchdog_us = 4000.0;
  bit reset_exact = 1'b0;
  string later_cases[$];          // cases run after a core reset, in the same run

  // CLOCKS

  logic samp_a = 1'b0;
  logic samp_b = 1'b0;
  logic pkt_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit clocks_go = 1'b0;
  bit clocks_on = 1'b1;
  bit samples_on = 1'b1;
  bit scan_follows_ring = 1'b0;
  real phase_a;
  real phase_b;
  real phase_pkt;
  real phase_ring;
  real phase_scan;

  initial begin
    wait (clocks_go);
    #(phase_a);
    while (clocks_on) begin
      samp_a = samples_on ? ~samp_a : 1'b0;
      #(period_a / 2.0);
    end
  end

  initial begin
    wait (clocks_go);
    #(phase_b);
    while (clocks_on) begin
      samp_b = samples_on ? ~samp_b : 1'b0;
      #(period_b / 2.0);
    end
  end

  initial begin
    wait (clocks_go);
    #(phase_pkt);
    while (clocks_on) begin
      pkt_clk = ~pkt_clk;
      #(period_pkt / 2.0);
    end
  end

  initial begin
    wait (clocks_go);
    #(phase_ring);
    while (clocks_on) begin
      ring_clk = ~ring_clk;
      if (scan_follows_ring)
        scan_clk = ring_clk;
      #(period_ring / 2.0);
    end
  end

  initial begin
    wait (clocks_go);
    #(phase_scan);
    while (clocks_on) begin
      if (!scan_follows_ring)
        scan_clk = ~scan_clk;
      #(period_scan / 2.0);
    end
  end

  // RANDOM NUMBERS

  // Own generators, so that a run repeats under any simulator and any seeding of $urandom. The
  // framer draws from a stream of its own, so that the order in which processes wake at one time
  // step does not move the numbers that the sequences draw.
  int unsigned rng_state = 32'h9E37_79B9;
  int unsigned framer_rng_state = 32'h2545_F491;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random32();
    return next_random(rng_state);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random32() % 32'd1000000) / 1000000.0;
  endfunction

  // DESIGN

  logic [31:0] ing_data = '0;
  logic        ing_valid = 1'b0;
  logic        ing_first = 1'b0;
  logic        ing_last = 1'b0;
  logic        ing_ready;
  logic [15:0] if_i;
  logic [15:0] if_q;
  logic        if_valid;
  logic        if_frame;
  logic        frame_strobe = 1'b0;
  logic [7:0]  ring_din = '0;
  logic        ring_din_strobe = 1'b0;
  logic [7:0]  ring_dout;
  logic        ring_dout_strobe;
  logic        core_rst_n = 1'b1;
  logic        pkt_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sfb dut (
    .samp_a           (samp_a),
    .samp_b           (samp_b),
    .pkt_clk          (pkt_clk),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .ing_data         (ing_data),
    .ing_valid        (ing_valid),
    .ing_first        (ing_first),
    .ing_last         (ing_last),
    .ing_ready        (ing_ready),
    .if_i             (if_i),
    .if_q             (if_q),
    .if_valid         (if_valid),
    .if_frame         (if_frame),
    .frame_strobe     (frame_strobe),
    .ring_din         (ring_din),
    .ring_din_strobe  (ring_din_strobe),
    .ring_dout        (ring_dout),
    .ring_dout_strobe (ring_dout_strobe),
    .core_rst_n       (core_rst_n),
    .pkt_rst_n        (pkt_rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // REPORTING

  int errors = 0;
  int checks = 0;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(input string what);
    errors++;
    if (errors <= MISMATCH_PRINT_LIMIT)
      $display("%s: MISMATCH %s", now(), what);
    else if (errors == MISMATCH_PRINT_LIMIT + 1)
      $display("%s: further mismatches not printed", now());
  endfunction

  function automatic void expect_equal(input logic [31:0] got, input logic [31:0] want, input string what);
    checks++;
    if (got !== want)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, want));
  endfunction

  task automatic finish_bench();
    clocks_on = 1'b0;
    #100;
    if (checks == 0)
      fail("the run checked nothing");
    $display("FIGURE cycles %0d", core_cycle);
    $display("%s: %0d checks, %0d mismatches", now(), checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    wait (clocks_go);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_bench();
  end

  // CASE DATA

  logic [39:0] write_mem [0:WRITES_MAX];
  logic [63:0] word_mem [0:WORDS_MAX];
  logic [31:0] expected_mem  [0:SAMPLES_MAX];
  logic [79:0] step_mem  [0:STEPS_MAX];
  int write_count;
  int word_count;
  int expected_count;
  int step_count;
  string case_name;
  string next_case = "";

  function automatic int file_count(input logic [63:0] head, input int limit, input string file);
    if ($isunknown(head) || head[63:32] != 32'h0 || head[31:0] > 32'(limit)) begin
      fail($sformatf("%s: missing, unreadable or too long", file));
      return 0;
    end
    return int'(head[31:0]);
  endfunction

  task automatic load_case(input string name);
    string base;
    case_name = name;
    base = {"tests/cases/", name};
    write_mem[0] = '1;
    word_mem[0] = '1;
    expected_mem[0] = '1;
    step_mem[0] = '1;
    $readmemh({base, "_writes.hex"}, write_mem);
    $readmemh({base, "_words.hex"}, word_mem);
    $readmemh({base, "_samples.hex"}, expected_mem);
    $readmemh({base, "_steps.hex"}, step_mem);
    write_count = file_count({24'h0, write_mem[0]}, WRITES_MAX, {base, "_writes.hex"});
    word_count = file_count(word_mem[0], WORDS_MAX, {base, "_words.hex"});
    expected_count = file_count({32'h0, expected_mem[0]}, SAMPLES_MAX, {base, "_samples.hex"});
    step_count = file_count(step_mem[0][63:0], STEPS_MAX, {base, "_steps.hex"});
    framer_clear();
    for (int i = 1; i <= word_count; i++)
      framer_queue.push_back(word_mem[i]);
    expected_index = 0;
    skip_first = -1;
    skip_last = -2;
    blank_starts.delete();
    blank_values.delete();
    $display("%s: case %s, %0d register writes, %0d packet words, %0d samples, %0d steps",
             now(), name, write_count, word_count, expected_count, step_count);
  endtask

  // CORE CLOCK TICKS

  // The bench sees the core clock only through its sources: it samples and drives on the falling
  // edge of the source it believes in use, and watches both sources while the mux may be moving.
  bit core_source = 1'b0;
  bit core_settled = 1'b1;
  longint core_cycle = 0;

  always @(negedge samp_a) begin
    if (!core_settled)
      pause_tick();
    else if (!core_source)
      core_tick();
  end

  always @(negedge samp_b) begin
    if (!core_settled)
      pause_tick();
    else if (core_source)
      core_tick();
  end

  function automatic void core_tick();
    core_cycle++;
    monitor_sample();
    strobe_drive();
  endfunction

  // FRAME STROBE

  bit strobe_on = 1'b0;
  int strobe_wait = 0;
  int strobes_sent = 0;
  longint strobe_start_cycle = -1;
  int align_pending = 0;
  int align_offset = 0;
  int align_count = 0;
  longint strobe_cycle = -1;

  function automatic void strobe_drive();
    frame_strobe = 1'b0;
    if (!strobe_on)
      return;
    if (strobe_wait == 0) begin
      frame_strobe = 1'b1;
      strobe_cycle = core_cycle;
      if (strobes_sent == 0)
        strobe_start_cycle = core_cycle;
      strobes_sent++;
      strobe_wait = 31;
      if (align_pending != 0) begin
        align_pending = 0;
        align_count = align_offset;
      end
    end else begin
      strobe_wait--;
      if (align_count != 0) begin
        align_count--;
        if (align_count == 0)
          frame_strobe = 1'b1;
      end
    end
  endfunction

  task automatic strobes_begin(input bit source);
    core_source = source;
    strobe_wait = random_range(3, 45);
    strobes_sent = 0;
    strobe_start_cycle = -1;
    strobe_on = 1'b1;
  endtask

  // OUTPUT MONITOR

  bit monitor_on = 1'b0;
  bit output_on = 1'b1;
  bit expected_on = 1'b0;
  bit out_expect_low = 1'b1;
  bit out_running = 1'b0;
  bit drop_ok = 1'b0;
  bit out_paused = 1'b0;
  int expected_index = 0;
  int skip_first = -1;
  int skip_last = -2;
  int sample_misses = 0;
  int first_miss = -1;
  int last_miss = -1;
  int out_samples = 0;
  int start_latency = -1;
  longint first_valid_cycle = 0;
  longint last_valid_cycle = 0;
  int run_valid = 0;
  bit run_count_on = 1'b0;
  real output_start_ns = 0.0;
  real output_end_ns = 0.0;

  // TX_CTRL changes that the bench places at run time. Each starts at the sample that the
  // model's write_sample gives, and the case holds the unblanked samples.
  int blank_starts [$];
  bit blank_values [$];
  int frame_sample = -1;
  realtime frame_rise = 0.0;
  int watch_sample = -1;
  longint watch_cycle = -1;

  function automatic bit blank_expected(input int sample);
    bit value;
    value = 1'b0;
    for (int i = 0; i < blank_starts.size(); i++)
      if (blank_starts[i] <= sample - sample % 32)
        value = blank_values[i];
    return value;
  endfunction

  function automatic int out_frame();
    return out_samples / 32;
  endfunction

  // data path frame from the output
  function automatic int path_frame();
    longint cycle;
    if (out_running)
      cycle = longint'(out_samples + start_latency) - 2;
    else if (strobe_on && strobe_start_cycle >= 0)
      cycle = core_cycle - strobe_start_cycle - 2;
    else
      cycle = 0;
    return cycle < 0 ? 0 : int'(cycle / 32);
  endfunction

  function automatic void monitor_sample();
    logic [31:0] want;
    bit skipped;
    if (!monitor_on || !output_on)
      return;
    if ($isunknown(if_valid) || $isunknown(if_frame)) begin
      fail("if_valid or if_frame unknown");
      return;
    end

    // valid sample
    if (if_valid) begin
      if (out_expect_low)
        fail("if_valid high while the data path should wait for a strobe");
      if (!out_running) begin
        out_running = 1'b1;
        start_latency = int'(core_cycle - strobe_start_cycle) - 1;
        $display("%s: output started, %0d core cycles after the registered strobe", now(), start_latency);
        checks++;
        if (start_latency != START_LATENCY)
          fail($sformatf("start latency %0d core cycles, expected %0d", start_latency, START_LATENCY));
      end
      if (out_paused) begin
        out_paused = 1'b0;
        $display("%s: output resumed at sample %0d, %0d core cycles after the strobe", now(), out_samples,
                 core_cycle - strobe_cycle);
      end
      if (expected_on && expected_index < expected_count) begin
        want = blank_expected(expected_index) ? 32'h0 : expected_mem[expected_index + 1];
        if (if_frame === 1'b1) begin
          frame_sample = expected_index;
          frame_rise = core_source ? rise_b : rise_a;
          if (expected_index == watch_sample)
            watch_cycle = core_cycle;
        end
        skipped = expected_index / 32 >= skip_first && expected_index / 32 <= skip_last;
        if (!skipped)
          checks++;
        if (!skipped && {if_i, if_q} !== want) begin
          if (sample_misses == 0)
            first_miss = expected_index;
          last_miss = expected_index;
          sample_misses++;
          fail($sformatf("case %s sample %0d (frame %0d, n %0d): if_i %0d if_q %0d, expected %0d %0d",
                         case_name, expected_index, expected_index / 32, expected_index % 32,
                         $signed(if_i), $signed(if_q), $signed(want[31:16]), $signed(want[15:0])));
        end
        if (if_frame !== (expected_index % 32 == 0))
          fail($sformatf("case %s sample %0d: if_frame %0b", case_name, expected_index, if_frame));
        expected_index++;
        if (expected_index == expected_count && skip_last >= skip_first)
          $display("%s: case %s, all %0d samples compared but frames %0d to %0d, %0d differ (first %0d, last %0d)",
                   now(), case_name, expected_count, skip_first, skip_last, sample_misses, first_miss, last_miss);
        else if (expected_index == expected_count)
          $display("%s: case %s, all %0d samples compared, %0d differ (first %0d, last %0d)", now(), case_name,
                   expected_count, sample_misses, first_miss, last_miss);
      end else if (if_frame !== (out_samples % 32 == 0)) begin
        fail($sformatf("sample %0d: if_frame %0b out of step", out_samples, if_frame));
      end
      out_samples++;
      if (run_count_on) begin
        if (run_valid == 0) begin
          first_valid_cycle = core_cycle;
          output_start_ns = $realtime;
        end
        last_valid_cycle = core_cycle;
        output_end_ns = $realtime;
        run_valid++;
      end
    end else begin
      // idle cycle
      if (if_i !== 16'h0 || if_q !== 16'h0 || if_frame !== 1'b0)
        fail($sformatf("idle output not zero: if_i %h if_q %h if_frame %b", if_i, if_q, if_frame));
      if (out_running && !out_paused) begin
        if (drop_ok) begin
          out_paused = 1'b1;
          strobe_on = 1'b0;
          $display("%s: output paused after sample %0d", now(), out_samples);
        end else if (expected_on && expected_index < expected_count) begin
          fail($sformatf("case %s: if_valid fell at sample %0d", case_name, expected_index));
        end
      end
    end
  endfunction

  function automatic void pause_tick();
    if (!monitor_on)
      return;
    if ($isunknown(if_valid) || if_valid !== 1'b0)
      fail($sformatf("if_valid %b while the core clock is being switched", if_valid));
  endfunction

  task automatic monitor_restart();
    if (expected_on && expected_index < expected_count)
      $display("%s: case %s stopped after %0d samples, %0d differ (first %0d, last %0d)", now(), case_name,
               expected_index, sample_misses, first_miss, last_miss);
    expected_on = 1'b0;
    out_running = 1'b0;
    out_paused = 1'b0;
    out_expect_low = 1'b1;
    drop_ok = 1'b0;
    out_samples = 0;
    expected_index = 0;
    sample_misses = 0;
    first_miss = -1;
    last_miss = -1;
  endtask

  // CORE CLOCK ASSERTIONS

  // The IF outputs are core registers and the simulation has no delays, so each of their changes
  // falls in the time step of a rising edge of the source that drives the core. The check waits
  // 1 ps because the edge times of that step may be recorded after the change.
  realtime rise_a = -1.0;
  realtime rise_b = -1.0;

  always @(posedge samp_a) rise_a = $realtime;
  always @(posedge samp_b) rise_b = $realtime;

  realtime rise_pkt = -1.0;

  always @(posedge pkt_clk) rise_pkt = $realtime;

  always @(if_valid or if_frame or if_i or if_q) begin : output_change
    realtime changed;
    changed = $realtime;
    #0.001;
    output_change_check(changed);
  end

  function automatic void output_change_check(input realtime changed);
    bit held;
    realtime source_rise;
    if (!monitor_on || !output_on || test_mode || core_rst_n !== 1'b1)
      return;
    held = out_paused && !strobe_on;
    source_rise = core_source ? rise_b : rise_a;
    switch_output_quiet: assert (!held)
      else fail($sformatf("switch_output_quiet: IF output changed at %0.3f ns, data path held for a clock switch",
                          changed));
    core_source_steady: assert (!core_settled || changed == source_rise)
      else fail($sformatf("core_source_steady: IF output changed at %0.3f ns, off the rising edges of %s",
                          changed, core_source ? "samp_b" : "samp_a"));
  endfunction

  // FRAMER

  logic [63:0] framer_queue [$];
  bit framer_on = 1'b0;
  bit framer_taken = 1'b0;
  bit framer_in_packet = 1'b0;
  int framer_gate = 0;
  int framer_idle = 0;
  int framer_gap_percent = 10;
  int framer_words = 0;
  int framer_reset_marks = 0;
  longint pkt_cycle = 0;
  longint framer_last_take = 0;
  logic [63:0] framer_word;

  always @(negedge pkt_clk) framer_tick();

  // A quiet word waits for 48 idle cycles, so that the words before it have left the FIFO.
  function automatic bit framer_ready();
    logic [63:0] word;
    if (!framer_on || framer_queue.size() == 0 || framer_reset_marks != 0)
      return 1'b0;
    word = framer_queue[0];
    if (word[W_QUIET] && framer_idle < 48)
      return 1'b0;
    if (word[W_BARRIER] && framer_gate == 0)
      return 1'b0;
    if (int'(word[63:48]) > path_frame())
      return 1'b0;
    return next_random(framer_rng_state) % 100 >= 32'(framer_gap_percent);
  endfunction

  function automatic void framer_tick();
    pkt_cycle++;
    if (monitor_on && pkt_rst_n && $isunknown(ing_ready))
      fail("ing_ready unknown");
    if (!pkt_rst_n) begin
      if (monitor_on && ing_ready !== 1'b0)
        fail("ing_ready high during the ingress reset");
      ing_valid = 1'b0;
      framer_taken = 1'b0;
      return;
    end
    if (framer_taken) begin
      framer_word = framer_queue.pop_front();
      framer_words++;
      framer_last_take = pkt_cycle;
      framer_in_packet = framer_word[W_FIRST] ? !framer_word[W_LAST] : (framer_in_packet && !framer_word[W_LAST]);
      if (framer_word[W_RESET_AFTER])
        framer_reset_marks++;
      if (trace_packets && framer_word[W_FIRST])
        $display("%s: header %08h taken in frame %0d", now(), framer_word[31:0], path_frame());
      ing_valid = 1'b0;
      ing_first = 1'b0;
      ing_last = 1'b0;
      framer_taken = 1'b0;
    end
    if (!ing_valid && framer_ready()) begin
      framer_word = framer_queue[0];
      if (framer_word[W_BARRIER])
        framer_gate--;
      ing_valid = 1'b1;
      ing_data = framer_word[31:0];
      ing_first = framer_word[W_FIRST];
      ing_last = framer_word[W_LAST];
    end
    framer_idle = ing_valid ? 0 : framer_idle + 1;
    framer_taken = ing_valid && ing_ready === 1'b1;
  endfunction

  function automatic void framer_clear();
    framer_queue.delete();
    ing_valid = 1'b0;
    ing_first = 1'b0;
    ing_last = 1'b0;
    framer_taken = 1'b0;
    framer_in_packet = 1'b0;
    framer_gate = 0;
    framer_reset_marks = 0;
  endfunction

  // skip to the next header
  function automatic void framer_skip_packet();
    ing_valid = 1'b0;
    framer_taken = 1'b0;
    while (framer_queue.size() > 0 && !framer_queue[0][W_FIRST])
      void'(framer_queue.pop_front());
    framer_in_packet = 1'b0;
  endfunction

  function automatic bit framer_blocked();
    if (framer_queue.size() == 0)
      return 1'b1;
    if (framer_reset_marks != 0)
      return 1'b1;
    if (framer_queue[0][W_BARRIER] && framer_gate == 0)
      return 1'b1;
    return int'(framer_queue[0][63:48]) > path_frame();
  endfunction

  // drain until blocked and quiet
  task automatic framer_drain();
    int quiet;
    quiet = 0;
    while (quiet < 64) begin
      @(negedge pkt_clk);
      if (framer_blocked() && !ing_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic framer_open_barrier();
    real limit;
    framer_gate++;
    limit = $realtime + 100000.0;
    while (framer_gate != 0 && $realtime < limit)
      @(negedge pkt_clk);
    if (framer_gate != 0)
      fail("the framer never reached the next barrier");
    framer_drain();
  endtask

  // RING MASTER

  logic [55:0] rx_frames [$];
  int rx_lengths [$];
  real rx_times [$];
  logic [55:0] rx_buffer;
  int rx_length = 0;
  real rx_start = 0.0;
  real tx_start = 0.0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      if (monitor_on && ring_dout_strobe !== 1'b0)
        fail("ring_dout_strobe high during the ring reset");
      rx_length = 0;
    end else if (monitor_on) begin
      if ($isunknown(ring_dout_strobe)) begin
        fail("ring_dout_strobe unknown");
      end else if (ring_dout_strobe) begin
        if (rx_length == 0) begin
          rx_start = $realtime;
          rx_buffer = '0;
        end
        if (rx_length < 7)
          rx_buffer[55 - 8 * rx_length -: 8] = ring_dout;
        rx_length++;
      end else if (rx_length != 0) begin
        rx_frames.push_back(rx_buffer);
        rx_lengths.push_back(rx_length);
        rx_times.push_back(rx_start);
        rx_length = 0;
      end
    end
  end

  task automatic ring_send(input logic [55:0] frame, output bit sent);
    sent = 1'b1;
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        ring_din_strobe = 1'b0;
        ring_din = '0;
        sent = 1'b0;
        return;
      end
      ring_din_strobe = 1'b1;
      ring_din = frame[55 - 8 * i -: 8];
      if (i == 0)
        tx_start = $realtime;
    end
    @(negedge ring_clk);
    ring_din_strobe = 1'b0;
    ring_din = '0;
  endtask

  task automatic ring_receive(output logic [55:0] frame, output int length, output real delay, output bit got,
                              input int timeout);
    int waited;
    waited = 0;
    got = 1'b0;
    frame = '0;
    length = 0;
    delay = 0.0;
    while (rx_frames.size() == 0 && waited < timeout && ring_rst_n) begin
      @(negedge ring_clk);
      waited++;
    end
    if (rx_frames.size() == 0)
      return;
    frame = rx_frames.pop_front();
    length = rx_lengths.pop_front();
    delay = (rx_times.pop_front() - tx_start) / period_ring;
    got = 1'b1;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error, output bit answered);
    logic [55:0] response;
    int length;
    real delay;
    bit sent;
    rx_frames.delete();
    rx_lengths.delete();
    rx_times.delete();
    rdata = '0;
    error = 1'b0;
    answered = 1'b0;
    ring_send({8'h00, write, 7'h00, address, wdata}, sent);
    if (!sent)
      return;
    ring_receive(response, length, delay, answered, RING_TIMEOUT);
    if (!answered)
      return;
    checks++;
    if (length != 7 || response[55:48] !== 8'h80 || response[47] !== write || response[46:41] !== 6'h0
        || response[39:32] !== address)
      fail($sformatf("ring response %014h (%0d bytes) to a request %014h", response, length,
                     {8'h00, write, 7'h00, address, wdata}));
    error = response[40];
    rdata = response[31:0];
    if (error && !write && rdata !== 32'h0)
      fail($sformatf("ring error response to a read of 0x%02h carries data 0x%08h", address, rdata));
    if (write && !error && rdata !== wdata)
      fail($sformatf("ring write response of 0x%02h carries 0x%08h, written 0x%08h", address, rdata, wdata));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit answered;
    ring_access(1'b1, address, value, rdata, error, answered);
    if (!answered)
      fail($sformatf("no ring response to a write of 0x%02h", address));
    else if (error)
      fail($sformatf("ring error on a write of 0x%02h", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit error;
    bit answered;
    ring_access(1'b0, address, 32'h0, value, error, answered);
    if (!answered)
      fail($sformatf("no ring response to a read of 0x%02h", address));
    else if (error)
      fail($sformatf("ring error on a read of 0x%02h", address));
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] got;
    reg_read(address, got);
    expect_equal(got & mask, value & mask, $sformatf("register 0x%02h", address));
  endtask

  task automatic reg_expect_error(input bit write, input logic [7:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit answered;
    ring_access(write, address, value, rdata, error, answered);
    checks++;
    if (!answered)
      fail($sformatf("no ring response to the request %014h", {8'h00, write, 7'h00, address, value}));
    else if (!error)
      fail($sformatf("no error bit in the response to %014h", {8'h00, write, 7'h00, address, value}));
  endtask

  // poll until waiting, not switching
  task automatic wait_status_settled(output logic [31:0] status);
    int polls;
    polls = 0;
    status = '0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while ((status[3:0] & (STATUS_WAITING | STATUS_SWITCHING)) != STATUS_WAITING && polls < 40);
    if (polls >= 40)
      fail($sformatf("clock switch not settled, STATUS 0x%08h", status));
  endtask

  // SEQUENCES

  task automatic wait_until(input real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_out_frame(input int frame);
    real limit;
    limit = $realtime + 2000.0 * period_b * real'(frame - out_frame() + 8);
    while (out_frame() < frame) begin
      @(negedge ring_clk);
      if ($realtime > limit) begin
        fail($sformatf("output stalled at frame %0d, waiting for frame %0d", out_frame(), frame));
        return;
      end
    end
  endtask

  task automatic power_release();
    for (int order = 0; order < 3; order++) begin
      #(random_real(0.0, 30.0));
      case ((order + int'(seed)) % 3)
        0: core_rst_n = 1'b1;
        1: pkt_rst_n = 1'b1;
        default: ring_rst_n = 1'b1;
      endcase
    end
  endtask

  // The simulator applies an asynchronous reset only on a falling edge, and flops behind the data
  // path's clock gates see no clock edge in reset. The resets therefore start high and fall a few
  // ns later, and fall a second time once the first release has set every reset synchroniser,
  // whose start value may already be low and then gives no edge. The clocks start only after the
  // first fall, so that no clock edge meets the state from before any reset.
  task automatic power_on();
    int waited;
    monitor_on = 1'b0;
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int pulse = 0; pulse < 2; pulse++) begin
      #(random_real(2.0, 6.0));
      core_rst_n = 1'b0;
      pkt_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      clocks_go = 1'b1;
      // shortest legal hold, all released together
      if (reset_exact) begin
        #320.0;
        core_rst_n = 1'b1;
        pkt_rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end else begin
        #(random_real(400.0, 520.0));
        power_release();
      end
      waited = 0;
      while (pulse == 0 && ing_ready !== 1'b1 && waited < 64) begin
        @(negedge pkt_clk);
        waited++;
      end
      if (pulse == 0 && ing_ready !== 1'b1)
        fail("ing_ready not high after the first power-on reset");
      wait_ring_cycles(pulse == 0 ? 8 : 20);
    end
    monitor_restart();
    monitor_on = 1'b1;
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, {28'h0, STATUS_WAITING});
    framer_on = 1'b1;
  endtask

  task automatic configure();
    for (int i = 1; i <= write_count; i++)
      reg_write(write_mem[i][39:32], write_mem[i][31:0]);
  endtask

  task automatic start_output(input bit source);
    monitor_restart();
    out_expect_low = 1'b0;
    expected_on = 1'b1;
    strobes_begin(source);
  endtask

  task automatic finish_output();
    real limit;
    limit = $realtime + 40.0 * period_b * real'(expected_count - expected_index + 4000);
    while (expected_index < expected_count) begin
      @(negedge ring_clk);
      if ($realtime > limit) begin
        fail($sformatf("case %s: output stopped at sample %0d of %0d", case_name, expected_index, expected_count));
        return;
      end
    end
  endtask

  task automatic wait_pause_state(input bit paused, input int cycles, output bit reached);
    real limit;
    limit = $realtime + real'(cycles) * period_b;
    while (out_paused != paused && $realtime < limit)
      @(negedge pkt_clk);
    reached = (out_paused == paused);
  endtask

  // clock switch, optionally requested back; inhibit writes TX_CTRL while the output is held, and pair
  // sets it there and clears it again in the first frame after the resume
  task automatic clock_switch(input bit target, input bit request_back, input bit inhibit, input bit value,
                              input bit pair);
    logic [31:0] status;
    bit source;
    bit reached;
    source = target;
    if (request_back)
      $display("%s: clock switch to %s, with a request back during the switch", now(), target ? "samp_b" : "samp_a");
    else
      $display("%s: clock switch to %s", now(), target ? "samp_b" : "samp_a");
    drop_ok = 1'b1;
    reg_write(ADDR_CLK_SEL, {31'h0, target});
    for (int leg = 0; leg < (request_back ? 2 : 1); leg++) begin
      // pause at a frame end
      wait_pause_state(1'b1, 400, reached);
      if (!reached) begin
        fail("output did not pause for the clock switch");
        drop_ok = 1'b0;
        return;
      end
      out_expect_low = 1'b1;
      core_settled = 1'b0;
      if (leg == 0 && request_back)
        reg_write(ADDR_CLK_SEL, {31'h0, !target});
      if (leg == 0 && (inhibit || pair))
        inhibit_held(pair ? 1'b1 : value);
      wait_status_settled(status);
      checks++;
      if (status[0] !== source)
        fail($sformatf("STATUS 0x%08h after the switch, expected source %0d", status, source));
      // STATUS[4] keeps the blanking of the frame that the hold cut
      checks++;
      if (expected_on && expected_index > 0 && status[4] !== blank_expected(expected_index - 1))
        fail($sformatf("STATUS 0x%08h while held after sample %0d, expected bit 4 = %0d", status,
                       expected_index - 1, blank_expected(expected_index - 1)));
      // resume on the new source
      core_source = source;
      core_settled = 1'b1;
      wait_ring_cycles(random_range(1, 6));
      if (leg == (request_back ? 1 : 0))
        drop_ok = 1'b0;
      out_expect_low = 1'b0;
      if (leg == 0 && pair) begin
        inhibit_pair_resume();
      end else begin
        strobe_wait = random_range(0, 40);
        strobes_sent = 1;
        strobe_on = 1'b1;
      end
      wait_pause_state(1'b0, 600, reached);
      if (!reached) begin
        fail("output did not resume after the clock switch");
        return;
      end
      source = !source;
    end
    wait_ring_cycles(4);
    reg_read(ADDR_STATUS, status);
    expect_equal(status & 32'h1F, {27'h0, blank_expected(expected_index), STATUS_RUNNING |
                                   (core_source ? STATUS_SOURCE : 4'h0)},
                 "STATUS after the switch");
    reg_check(ADDR_CLK_SEL, 32'hFFFF_FFFF, {31'h0, core_source});
  endtask

  // OPERATION LIST

  task automatic run_steps();
    logic [79:0] op;
    int deadline;
    deadline = -1;
    for (int i = 1; i <= step_count && next_case == ""; i++) begin
      op = step_mem[i];
      case (op[79:72])
        OP_READ: reg_check(op[71:64], op[63:32], op[31:0]);
        OP_WRITE: reg_write(op[71:64], op[31:0]);
        OP_WRITE_ERROR: reg_expect_error(1'b1, op[71:64], op[31:0]);
        OP_READ_ERROR: reg_expect_error(1'b0, op[71:64], 32'h0);
        OP_WAIT_FRAME: wait_out_frame(int'(op[31:0]));
        OP_WAIT_FRAMES: wait_out_frame(out_frame() + int'(op[31:0]));
        OP_SKIP: begin
          skip_first = int'(op[31:0]);
          skip_last = int'(op[63:32]);
        end
        OP_PREFILL: framer_drain();
        OP_BARRIER: framer_open_barrier();
        OP_START: start_output(op[0]);
        OP_FINISH: finish_output();
        OP_ALIGN: begin
          align_offset = int'(op[31:0]);
          align_pending = 1;
        end
        OP_DEADLINE: begin
          deadline_check(deadline);
          deadline = op[31:0] == 32'h0 ? -1 : int'(op[31:0]);
        end
        OP_HOOK: run_hook(int'(op[31:0]));
        OP_SWITCH: clock_switch(op[0], op[32], op[33], op[64], op[34]);
        OP_FIGURE: print_figures();
        OP_INHIBIT: inhibit_write(int'(op[31:0]), op[64]);
        OP_INHIBIT_AIMED: inhibit_aimed(op[64], int'(op[31:0]));
        OP_INHIBIT_HELD: inhibit_held(op[64]);
        default: fail($sformatf("case %s: unknown step %020h", case_name, op));
      endcase
    end
    if (next_case == "")
      deadline_check(deadline);
  endtask

  function automatic void deadline_check(input int deadline);
    if (deadline < 0)
      return;
    checks++;
    if (path_frame() > deadline)
      fail($sformatf("case %s: checks ran to frame %0d, past frame %0d where the expected values hold",
                     case_name, path_frame(), deadline));
  endfunction

  // The framer holds its words until the registers are written, so that no packet meets a
  // disabled carrier by accident.
  task automatic run_case(input string name);
    framer_on = 1'b0;
    load_case(name);
    configure();
    framer_on = 1'b1;
    run_steps();
  endtask

  task automatic print_figures();
    longint cycles;
    cycles = last_valid_cycle - first_valid_cycle + 1;
    checks++;
    if (run_valid < 2) begin
      fail("too few IF samples for the throughput figure");
      return;
    end
    $display("FIGURE if_samples_per_kcycle %0d", (longint'(run_valid) * 1000) / cycles);
    $display("FIGURE output_start_ns %0d", longint'(output_start_ns));
    $display("FIGURE output_end_ns %0d", longint'(output_end_ns));
  endtask

  // RESETS

  // resets with the agents following
  task automatic hold_resets(input bit core, input bit pkt, input bit ring, input real length);
    if (core) begin
      core_rst_n = 1'b0;
      strobe_on = 1'b0;
      frame_strobe = 1'b0;
      monitor_restart();
      core_source = 1'b0;
      core_settled = 1'b1;
    end
    if (pkt)
      pkt_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    if (pkt)
      framer_skip_packet();
    #(length);
    if (core)
      core_rst_n = 1'b1;
    if (pkt)
      pkt_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // A ring access in the first ring cycle after a release: it may be ignored, or refused while the
  // core is seen in reset, but any answer must be well formed and right.
  task automatic ring_first_access(input bit ring_was_reset, input bit core_was_reset);
    logic [31:0] rdata;
    bit error;
    bit answered;
    ring_access(1'b0, ADDR_LOOP, 32'h0, rdata, error, answered);
    if (!answered && !ring_was_reset)
      fail("no ring response to the first access after a reset");
    if (answered && error && !core_was_reset)
      fail("ring error on the first access after a reset");
    if (answered && !error)
      checks++;
  endtask

  // first ingress transfer after a release
  task automatic check_first_transfer(input longint released);
    int waited;
    waited = 0;
    while (framer_words == 0 && waited < 40) begin
      @(negedge pkt_clk);
      waited++;
    end
    checks++;
    if (framer_words == 0 || framer_last_take - released > 17)
      fail($sformatf("first ingress transfer after the reset not taken within 16 cycles (%0d)",
                     framer_words == 0 ? -1 : int'(framer_last_take - released)));
  endtask

  function automatic void probe_packet(input int carrier, input int payload);
    framer_queue.push_back({16'h0, 14'h0, 2'b10, 5'(carrier), 3'b101, 8'h0, 16'h0});
    for (int i = 0; i < payload; i++)
      framer_queue.push_back({16'h0, 14'h0, 1'b0, i == payload - 1, random32()});
  endfunction

  // keep only the packet in flight
  function automatic void framer_keep_packet();
    int keep;
    keep = 0;
    while (keep < framer_queue.size() && !(keep > 0 && framer_queue[keep][W_FIRST])) begin
      framer_queue[keep] = {16'h0, framer_queue[keep][47:0]};
      keep++;
    end
    while (framer_queue.size() > keep)
      void'(framer_queue.pop_back());
    framer_reset_marks = 0;
  endfunction

  // The case that follows the reset is run by the caller, as tasks here do not recurse.
  task automatic core_reset_restart(input string following, input bit in_mode_b);
    longint released;
    int waited;
    waited = 0;
    while (!(framer_in_packet && ing_valid) && waited < 4000) begin
      @(negedge pkt_clk);
      waited++;
    end
    // packet in flight
    checks++;
    if (!(framer_in_packet && ing_valid))
      fail("no packet in flight for the core reset");
    #(random_real(0.0, 16.0));
    $display("%s: core reset in mode %s", now(), in_mode_b ? "B" : "A");
    // Long enough that the refused access below is decided inside the reset.
    fork
      hold_resets(1'b1, 1'b0, 1'b0, random_real(700.0, 800.0));
      begin
        repeat (4) @(negedge pkt_clk);
        checks++;
        if (ing_ready !== 1'b0)
          fail("ing_ready high while the core is in reset");
        reg_expect_error(1'b0, ADDR_LOOP, 32'h0);
      end
    join
    // first cycle after the release
    framer_keep_packet();
    probe_packet(3, 2);
    released = pkt_cycle;
    framer_words = 0;
    fork
      check_first_transfer(released);
      ring_first_access(1'b0, 1'b1);
    join

    // state after the reset
    wait_ring_cycles(16);
    framer_drain();
    reg_check(ADDR_LOOP, 32'hFFFF_FFFF, LOOP_RESET);
    reg_check(ADDR_CLK_SEL, 32'hFFFF_FFFF, 32'h0);
    reg_check(ADDR_STATUS, 32'h1F, {28'h0, STATUS_WAITING});
    reg_check(ADDR_CNT_DISABLED, 32'hFFFF_FFFF, 32'h1);
    reg_check(ADDR_CNT_CUT, 32'hFFFF_FFFF, 32'h0);
    reg_check(ADDR_CNT_BAD, 32'hFFFF_FFFF, 32'h0);
    reg_write(ADDR_CNT_DISABLED, 32'h0);
    next_case = following;
  endtask

  // A core reset between cases with nothing in flight.
  task automatic restart_into(input string following);
    hold_resets(1'b1, 1'b0, 1'b0, random_real(320.0, 480.0));
    wait_ring_cycles(16);
    framer_clear();
    next_case = following;
  endtask

  task automatic pkt_reset_at_mark();
    longint released;
    logic [63:0] next;
    real limit;
    limit = $realtime + 200000.0;
    while (framer_reset_marks == 0 && $realtime < limit)
      @(negedge pkt_clk);
    if (framer_reset_marks == 0) begin
      fail("the packet marked for the ingress reset was never sent");
      return;
    end
    if (framer_in_packet)
      repeat (random_range(0, 2)) @(negedge pkt_clk);
    else
      repeat (48) @(negedge pkt_clk);
    #(random_real(0.0, 16.0));
    if (framer_in_packet)
      $display("%s: ingress reset in a packet", now());
    else
      $display("%s: ingress reset between packets", now());
    fork
      hold_resets(1'b0, 1'b1, 1'b0, random_real(320.0, 480.0));
      begin
        #1;
        checks++;
        if (ing_ready !== 1'b0)
          fail("ing_ready high at once after the ingress reset");
      end
    join
    framer_reset_marks = 0;
    framer_in_packet = 1'b0;
    released = pkt_cycle;
    framer_words = 0;
    if (framer_queue.size() > 0) begin
      next = framer_queue[0];
      framer_queue[0] = {16'h0, next[47:0]};
    end
    fork
      check_first_transfer(released);
      ring_first_access(1'b0, 1'b0);
    join
  endtask

  task automatic ring_reset_in_flight(input bit write);
    logic [31:0] rdata;
    logic [31:0] loop_value;
    bit error;
    bit answered;
    real offset;
    offset = random_real(0.0, 900.0);
    if (write)
      $display("%s: ring reset %0.1f ns into a write", now(), offset);
    else
      $display("%s: ring reset %0.1f ns into a read", now(), offset);
    fork
      ring_access(write, write ? ADDR_LOOP : ADDR_STATUS, 32'h0076_5A1C, rdata, error, answered);
      begin
        #(offset);
        hold_resets(1'b0, 1'b0, 1'b1, random_real(320.0, 480.0));
      end
    join
    ring_first_access(1'b1, 1'b0);
    wait_ring_cycles(16);
    reg_read(ADDR_LOOP, loop_value);
    checks++;
    if (loop_value !== LOOP_RESET && loop_value !== 32'h0076_5A1C)
      fail($sformatf("LOOP 0x%08h after a ring reset in a write", loop_value));
    if (loop_value !== LOOP_RESET)
      reg_write(ADDR_LOOP, LOOP_RESET);
  endtask

  // TRANSMIT INHIBIT

  // A TX_CTRL write applies from the first frame whose sample 0 comes two or more core cycles
  // after its execute. The request is started INHIBIT_LEAD samples ahead of the frame's sample 0,
  // which places the execute near the middle of the frame before, clear of the ring's jitter.
  task automatic inhibit_write(input int frame, input bit value);
    int target;
    int begun;
    int answered;
    target = 32 * frame - INHIBIT_LEAD;
    checks++;
    if (!out_running || expected_index > target)
      fail($sformatf("case %s: TX_CTRL write for frame %0d begun at sample %0d, after sample %0d",
                     case_name, frame, expected_index, target));
    while (out_running && expected_index < target)
      @(negedge samp_a or negedge samp_b);
    begun = expected_index;
    reg_write(ADDR_TX_CTRL, {31'h0, value});
    answered = expected_index;
    $display("%s: INHIBIT %0d for frame %0d, request at sample %0d, answered at sample %0d", now(), value,
             frame, begun, answered);
  endtask

  // A request started at a falling ring edge has its byte 6 sampled 7.5 ring periods later, and
  // the node raises its request to the core 3 periods after that. The write is executed in the
  // core cycle that begins with the fourth core edge after the request. The bench starts the
  // request at the first ring edge that puts the execute the wanted number of cycles ahead of a
  // sample 0. It passes over edges whose request falls within 0.1 ns of a core edge, because
  // those may take one cycle more.
  task automatic inhibit_aimed(input bit value, input int lead);
    realtime period;
    realtime request;
    real since;
    longint cycle;
    int change;
    bit found;
    period = core_source ? period_b : period_a;
    checks++;
    found = 1'b0;
    for (int edges = 0; edges < 400 && !found; edges++) begin
      @(negedge ring_clk);
      if (!out_running || out_paused || !core_settled || frame_sample < 0)
        continue;
      request = $realtime + 10.5 * period_ring;
      since = (request - frame_rise) / period;
      if ((since - $floor(since)) * period < 0.1 || ($floor(since) + 1.0 - since) * period < 0.1)
        continue;
      cycle = longint'($floor(since)) + 4;
      found = lead > 31 || (32 - cycle % 32) % 32 == lead;
    end
    if (!found) begin
      fail($sformatf("case %s: no ring edge places a TX_CTRL write %0d cycles ahead of a sample 0", case_name,
                     lead));
      return;
    end

    // the model's write_sample
    change = frame_sample + int'(cycle) + 2;
    if (change / 32 + 2 > expected_count / 32)
      fail($sformatf("case %s: TX_CTRL write for frame %0d, past the case", case_name, (change + 31) / 32));
    blank_starts.push_back(change);
    blank_values.push_back(value);
    $display("%s: INHIBIT %0d executed %0d cycles ahead of sample %0d, from frame %0d", now(), value,
             (32 - cycle % 32) % 32, frame_sample + int'(cycle + (32 - cycle % 32) % 32), (change + 31) / 32);
    reg_write(ADDR_TX_CTRL, {31'h0, value});
  endtask

  // A write while the data path waits or is held applies from the next sample 0. The output
  // of a clock switch pauses within a frame, because the data path stops at its own frame end.
  task automatic inhibit_held(input bit value);
    int change;
    checks++;
    if (out_running && !out_paused) begin
      fail($sformatf("case %s: TX_CTRL write at sample %0d, not held", case_name, expected_index));
      return;
    end
    change = (expected_index + 31) / 32 * 32;
    blank_starts.push_back(change);
    blank_values.push_back(value);
    $display("%s: INHIBIT %0d while held after sample %0d, from frame %0d", now(), value, expected_index,
             change / 32);
    reg_write(ADDR_TX_CTRL, {31'h0, value});
    checks++;
    if (out_running && !out_paused)
      fail($sformatf("case %s: the output resumed before the TX_CTRL write was answered", case_name));
  endtask

  // A set written while the output is held for a clock switch applies at the first sample 0 after the
  // resume, and the clear is executed PAIR_AIM cycles after that sample 0, so that exactly that one
  // frame is blanked: a set and a clear in consecutive frames. While the output runs, two ring writes
  // are executed at least about 24 ring periods apart (106 core cycles in mode A, 88 in mode B), more
  // than the 63 cycles by which the two writes of a one-frame blanking can lie apart at most. The
  // bench drives the resuming strobe, so it places that sample 0 ahead of the clear's execute,
  // counted as in inhibit_aimed: the execute comes with the fourth core edge after the request, and
  // the first resumed sample RESUME_LEAD core cycles after the strobe.
  localparam int RESUME_LEAD = 3;
  localparam int PAIR_AIM = 14;

  task automatic inhibit_pair_resume();
    realtime period;
    realtime request;
    realtime rise;
    real since;
    longint tick_after_rise;
    longint exec_cycle;
    longint frame_cycle;
    longint want_strobe;
    int gap;
    int first;
    int lead;
    int change;
    bit armed;
    bit found;
    period = core_source ? period_b : period_a;
    gap = (32 - expected_index % 32) % 32;
    first = expected_index + gap;
    armed = 1'b0;
    found = 1'b0;
    frame_cycle = 0;
    lead = 0;
    checks++;
    for (int edges = 0; edges < 200 && !found; edges++) begin
      @(negedge ring_clk);
      rise = core_source ? rise_b : rise_a;
      request = $realtime + 10.5 * period_ring;
      since = (request - rise) / period;
      if ((since - $floor(since)) * period < 0.1 || ($floor(since) + 1.0 - since) * period < 0.1)
        continue;
      tick_after_rise = $realtime >= rise + period / 2.0 ? core_cycle : core_cycle + 1;
      exec_cycle = tick_after_rise + longint'($floor(since)) + 4;
      if (!armed) begin
        want_strobe = exec_cycle - PAIR_AIM - gap - RESUME_LEAD;
        strobe_wait = want_strobe > core_cycle + 1 ? int'(want_strobe - core_cycle - 1) : 0;
        strobes_sent = 1;
        strobe_on = 1'b1;
        armed = 1'b1;
        frame_cycle = core_cycle + 1 + strobe_wait + RESUME_LEAD + gap;
        watch_sample = first;
        watch_cycle = -1;
      end
      lead = int'(exec_cycle - frame_cycle);
      found = lead >= PAIR_AIM - 5 && lead <= PAIR_AIM + 5;
    end
    if (!found) begin
      fail($sformatf("case %s: no ring edge places the clear %0d cycles after the resumed sample 0", case_name,
                     PAIR_AIM));
      return;
    end
    change = first + lead + 2;
    blank_starts.push_back(change);
    blank_values.push_back(1'b0);
    $display("%s: INHIBIT 0 aimed %0d cycles after sample %0d, the first sample 0 after the resume, from frame %0d",
             now(), lead, first, (change + 31) / 32);
    reg_write(ADDR_TX_CTRL, 32'h0);
    checks++;
    if (watch_cycle < 0 || watch_cycle > frame_cycle + 3 || watch_cycle < frame_cycle - 3)
      fail($sformatf("case %s: sample %0d came at core cycle %0d, aimed at %0d", case_name, first, watch_cycle,
                     frame_cycle));
  endtask

  // A core reset while the output is blanked. A TX_CTRL write inside the reset is refused, and the
  // first ring access, a read of TX_CTRL in the first ring cycle after the release, may be refused
  // while the core is seen in reset but otherwise reads 0. The monitor then expects a low if_valid
  // with zero samples until the next case starts, and STATUS reads 0x8.
  task automatic inhibit_reset_restart(input string following);
    logic [31:0] rdata;
    bit error;
    bit answered;
    #(random_real(0.0, 9.0));
    $display("%s: core reset at sample %0d, INHIBIT set", now(), expected_index);
    fork
      hold_resets(1'b1, 1'b0, 1'b0, random_real(1200.0, 1300.0));
      begin
        wait_ring_cycles(2);
        reg_expect_error(1'b1, ADDR_TX_CTRL, 32'h0000_0001);
      end
    join
    // first ring cycle after the release
    ring_access(1'b0, ADDR_TX_CTRL, 32'h0, rdata, error, answered);
    checks++;
    if (!answered)
      fail("no ring response to the first access after the core reset");
    else if (!error && rdata !== 32'h0)
      fail($sformatf("TX_CTRL 0x%08h in the first access after a core reset", rdata));
    if (!answered)
      $display("%s: first access after the core reset unanswered", now());
    else if (error)
      $display("%s: first access after the core reset refused", now());
    else
      $display("%s: first access after the core reset answered", now());
    reg_check(ADDR_TX_CTRL, 32'hFFFF_FFFF, 32'h0);
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, {28'h0, STATUS_WAITING});
    wait_ring_cycles(16);
    framer_clear();
    next_case = following;
  endtask

  // CLOCK SELECT BEFORE THE FIRST STROBE

  localparam real SELECT_QUIET_NS = 5000.0;

  // CLK_SEL set while the data path waits for its first strobe. No strobe is sent for
  // SELECT_QUIET_NS, and the last STATUS read starts after that.
  task automatic select_before_start();
    logic [31:0] status;
    realtime written;
    int reads;
    bit last;
    reg_write(ADDR_CLK_SEL, 32'h1);
    written = $realtime;
    reads = 0;
    do begin
      last = $realtime >= written + SELECT_QUIET_NS;
      reg_read(ADDR_STATUS, status);
      reads++;
      expect_equal(status, {28'h0, STATUS_WAITING | STATUS_SOURCE},
                   $sformatf("STATUS %0.0f ns after the CLK_SEL write, no strobe yet", $realtime - written));
    end while (!last);
    $display("%s: CLK_SEL 1 written before the first strobe, %0d STATUS reads in %0.0f ns, last 0x%08h", now(),
             reads, $realtime - written, status);
  endtask

  // CORE RESETS UNDER FULL-RATE INGRESS

  localparam int READY_RESETS = 8;
  localparam int READY_PAYLOAD = 40;

  // ing_ready is sampled 0.1 ns ahead of each rising pkt_clk edge, which gives the value that the
  // edge takes whatever order the simulator runs that edge's processes in.
  task automatic ready_in_core_reset(output int edges, output int high, output int taken, output string which);
    edges = 0;
    high = 0;
    taken = 0;
    which = "";
    wait_until(rise_pkt + period_pkt - 0.1);
    while (core_rst_n === 1'b0) begin
      edges++;
      if (ing_ready !== 1'b0) begin
        high++;
        if (ing_valid === 1'b1)
          taken++;
        which = {which, $sformatf(" %0d", edges)};
      end
      #(period_pkt);
    end
  endtask

  // Each reset falls at its own offset between two pkt_clk edges, with the data path running and
  // the framer offering a packet word in every cycle.
  task automatic core_resets_full_rate();
    logic [7:0] carrier;
    real offset;
    real limit;
    longint released;
    int edges;
    int high;
    int taken;
    string which;
    framer_gap_percent = 0;
    for (int k = 0; k < READY_RESETS; k++) begin
      carrier = 8'(4 * k + 2);

      // data path running
      reg_write(ADDR_CFG + carrier, 32'h0000_0001);
      monitor_restart();
      out_expect_low = 1'b0;
      strobes_begin(1'b0);
      limit = $realtime + 4000.0;
      while (!out_running && $realtime < limit)
        @(negedge pkt_clk);

      // packet in flight
      framer_clear();
      probe_packet(int'(carrier), READY_PAYLOAD);
      repeat (12) @(negedge pkt_clk);
      checks++;
      if (!(out_running && framer_in_packet && ing_valid))
        fail($sformatf("core reset %0d: data path running %0b, packet in flight %0b", k, out_running,
                       framer_in_packet && ing_valid));

      // reset between two edges
      offset = 1.0 + 14.0 * (real'(k) + random_real(0.0, 1.0)) / real'(READY_RESETS);
      @(posedge pkt_clk);
      #(offset);
      fork
        hold_resets(1'b1, 1'b0, 1'b0, 320.0);
        ready_in_core_reset(edges, high, taken, which);
      join
      checks++;
      if (edges != int'(320.0 / period_pkt))
        fail($sformatf("core reset %0d: %0d pkt_clk edges seen in the reset, expected %0d", k, edges,
                       int'(320.0 / period_pkt)));
      else if (high != 0)
        fail($sformatf("core reset %0d, %0.1f ns after a pkt_clk edge: ing_ready high at edges%s of %0d, %0d words taken",
                       k, offset, which, edges, taken));
      else
        $display("%s: core reset %0d, %0.1f ns after a pkt_clk edge: ing_ready low at all %0d edges", now(), k,
                 offset, edges);

      // port back after the release
      released = pkt_cycle;
      framer_words = 0;
      check_first_transfer(released);
      framer_drain();
    end
    framer_gap_percent = 10;
  endtask

  // HOOKS

  task automatic run_hook(input int hook);
    if (test_name == "resets" && reset_name == "core" && hook == 1)
      core_reset_restart("resets_core_2", 1'b0);
    else if (test_name == "resets" && reset_name == "core" && hook == 2)
      core_reset_restart("resets_core_3", 1'b1);
    else if (test_name == "resets" && reset_name == "pkt")
      pkt_reset_at_mark();
    else if (test_name == "resets" && reset_name == "ring")
      ring_reset_in_flight(hook == 1);
    else if (case_name == "timestamps_1" && hook == 1)
      restart_into("timestamps_2");
    else if (test_name == "loops")
      restart_into($sformatf("loops_%0d", int'(case_name.substr(6, 6).atoi()) + 1));
    else if (test_name == "registers" && hook == 1)
      ring_forwarding();
    else if (test_name == "registers" && hook == 2)
      core_reset_errors();
    else if (test_name == "registers" && hook == 3)
      test_mode_access();
    else if (test_name == "inhibit" && hook == 1)
      inhibit_reset_restart("inhibit_2");
    else if (test_name == "start_b" && hook == 1)
      select_before_start();
    else if (test_name == "start_b" && hook == 2) begin
      hold_resets(1'b1, 1'b0, 1'b0, 320.0);
      wait_ring_cycles(16);
      framer_clear();
      next_case = "start_b_2";
    end
    else
      fail($sformatf("case %s: no hook %0d in run %s", case_name, hook, test_name));
  endtask

  // RING FORWARDING AND CORE RESET REFUSALS

  task automatic ring_forward_one(input logic [55:0] frame, input logic [55:0] want);
    logic [55:0] got;
    int length;
    real delay;
    bit sent;
    bit answered;
    rx_frames.delete();
    rx_lengths.delete();
    rx_times.delete();
    ring_send(frame, sent);
    ring_receive(got, length, delay, answered, 40);
    checks++;
    if (!answered)
      fail($sformatf("frame %014h not forwarded", frame));
    else if (got !== want || length != 7)
      fail($sformatf("frame %014h forwarded as %014h (%0d bytes), expected %014h", frame, got, length, want));
    else if (delay < 1.9 || delay > 2.1)
      fail($sformatf("frame %014h forwarded after %0.2f ring cycles", frame, delay));
    wait_ring_cycles(4);
    checks++;
    if (rx_frames.size() != 0)
      fail($sformatf("frame %014h answered as well as forwarded", frame));
  endtask

  task automatic ring_forwarding();
    ring_forward_one({8'h01, 8'h80, ADDR_LOOP, 32'h0000_0005}, {8'h00, 8'h80, ADDR_LOOP, 32'h0000_0005});
    ring_forward_one({8'h7F, 8'h00, ADDR_ID, 32'h1234_5678}, {8'h7E, 8'h00, ADDR_ID, 32'h1234_5678});
    ring_forward_one({8'h80, 8'h81, 8'h42, 32'hDEAD_BEEF}, {8'h80, 8'h81, 8'h42, 32'hDEAD_BEEF});
    ring_forward_one({8'h93, 8'h00, 8'h07, 32'h0102_0304}, {8'h93, 8'h00, 8'h07, 32'h0102_0304});
    reg_check(ADDR_LOOP, 32'hFFFF_FFFF, LOOP_RESET);
  endtask

  task automatic core_reset_errors();
    core_rst_n = 1'b0;
    monitor_restart();
    wait_ring_cycles(12);
    reg_expect_error(1'b0, ADDR_LOOP, 32'h0);
    reg_expect_error(1'b1, ADDR_LOOP, 32'h0000_0021);
    reg_expect_error(1'b0, ADDR_CFG + 8'd5, 32'h0);
    reg_expect_error(1'b1, ADDR_RATE + 8'd31, 32'h0040_0000);
    reg_expect_error(1'b0, ADDR_CNT_ALIGN, 32'h0);
    core_rst_n = 1'b1;
    wait_ring_cycles(16);
    reg_check(ADDR_LOOP, 32'hFFFF_FFFF, LOOP_RESET);
    reg_check(ADDR_RATE + 8'd31, 32'hFFFF_FFFF, 32'h0);
  endtask

  // TEST MODE

  // In test mode scan_clk drives every root and each reset acts straight from its port. The sample
  // clocks stop and scan_clk follows ring_clk, so a core register answers only through scan_clk.
  task automatic test_mode_access();
    output_on = 1'b0;
    strobe_on = 1'b0;
    frame_strobe = 1'b0;
    wait_ring_cycles(4);
    samples_on = 1'b0;
    scan_follows_ring = 1'b1;
    wait_ring_cycles(4);
    test_mode = 1'b1;
    wait_ring_cycles(4);
    reg_write(ADDR_LOOP, 32'h0205_A31C);
    reg_check(ADDR_LOOP, 32'hFFFF_FFFF, 32'h0205_A31C);
    reg_check(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);

    // no synchroniser on the reset
    core_rst_n = 1'b0;
    wait_ring_cycles(2);
    reg_expect_error(1'b0, ADDR_LOOP, 32'h0);
    core_rst_n = 1'b1;
    wait_ring_cycles(2);
    reg_check(ADDR_LOOP, 32'hFFFF_FFFF, LOOP_RESET);
    reg_check(ADDR_CFG + 8'd7, 32'hFFFF_FFFF, 32'h0);

    // back to the functional clocks
    test_mode = 1'b0;
    wait_ring_cycles(2);
    scan_follows_ring = 1'b0;
    samples_on = 1'b1;
    hold_resets(1'b1, 1'b1, 1'b1, random_real(400.0, 480.0));
    output_on = 1'b1;
    wait_ring_cycles(16);
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, {28'h0, STATUS_WAITING});
  endtask

  // MINIMUM-LENGTH RESET SWEEP

  bit sweep_ring_busy = 1'b0;

  task automatic sweep_access(input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit answered;
    sweep_ring_busy = 1'b1;
    ring_access(1'b1, ADDR_FINE + 8'd31, value, rdata, error, answered);
    sweep_ring_busy = 1'b0;
  endtask

  // Core resets are stepped a core cycle at a time over the ring access's crossing into the core
  // and back, ring resets a ring cycle at a time over the whole access.
  function automatic void sweep_plan(input int k, output int pattern, output real offset);
    int share;
    int index;
    share = sweep_steps / 8;
    if (k < 3 * share) begin
      pattern = 1;
      offset = 260.0 + 320.0 * (real'(k) + random_real(0.0, 1.0)) / real'(3 * share);
    end else if (k < 5 * share) begin
      index = k - 3 * share;
      pattern = 4;
      offset = 880.0 * (real'(index) + random_real(0.0, 1.0)) / real'(2 * share);
    end else if (k < 6 * share) begin
      pattern = 2;
      offset = random_real(0.0, 900.0);
    end else if (k < 7 * share) begin
      index = k - 6 * share;
      pattern = 7;
      offset = 880.0 * (real'(index) + random_real(0.0, 1.0)) / real'(share);
    end else begin
      pattern = random_range(1, 7);
      offset = random_real(0.0, 900.0);
    end
  endfunction

  // A step lands minimum-length resets at its offset into a ring access and a packet in flight.
  task automatic reset_sweep();
    logic [31:0] rdata;
    logic [31:0] fill;
    logic [31:0] fill_before;
    logic [31:0] fine_value;
    logic [31:0] fine_before;
    logic [7:0] carrier;
    bit core;
    bit pkt;
    bit ring;
    bit pending;
    real offset;
    real begun;
    int pattern;
    int inflight_words;
    int want;
    longint released;
    fine_before = 32'h0;
    reg_read(ADDR_LOOP, rdata);
    $display("%s: a ring read is answered %0.1f ring cycles after its first byte", now(),
             (rx_start - tx_start) / period_ring);
    for (int k = 0; k < sweep_steps; k++) begin
      sweep_plan(k, pattern, offset);
      core = pattern[0];
      pkt = pattern[1];
      ring = pattern[2];
      fine_value = {16'h0, 16'(random32())};
      inflight_words = random_range(1, 4);
      carrier = 8'(k % 31);

      // traffic in flight
      reg_write(ADDR_CFG + carrier, 32'h0000_0001);
      reg_read(ADDR_STATE + carrier, fill_before);
      framer_clear();
      framer_words = 0;
      begun = $realtime;
      fork
        sweep_access(fine_value);
      join_none
      while (tx_start < begun)
        #1;
      wait_until(tx_start + random_real(0.0, offset));
      probe_packet(int'(carrier), inflight_words);
      wait_until(tx_start + offset);
      hold_resets(core, pkt, ring, 320.0);

      // first cycle after the release
      pending = (framer_words == 0 && !framer_taken);
      framer_keep_packet();
      probe_packet(int'(carrier), 3);
      released = pkt_cycle;
      framer_words = 0;
      fork
        check_first_transfer(released);
        begin
          while (sweep_ring_busy)
            @(negedge ring_clk);
          if (ring || core)
            ring_first_access(ring, core);
        end
      join
      // ports and the packet kept
      wait_ring_cycles(16);
      framer_drain();
      reg_check(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
      reg_read(ADDR_FINE + 8'd31, rdata);
      checks++;
      if (core && rdata !== 32'h0 && rdata !== fine_value)
        fail($sformatf("sweep step %0d: CARRIER_FINE 0x%08h after a core reset", k, rdata));
      else if (!core && rdata !== fine_value && rdata !== fine_before)
        fail($sformatf("sweep step %0d: CARRIER_FINE 0x%08h, neither 0x%08h nor 0x%08h", k, rdata,
                       fine_value, fine_before));
      fine_before = rdata;
      if (core) begin
        reg_check(ADDR_CNT_DISABLED, 32'hFFFF_FFFF, pending ? 32'h2 : 32'h1);
        reg_write(ADDR_CNT_DISABLED, 32'h0);
        reg_write(ADDR_CFG + carrier, 32'h0000_0001);
        probe_packet(int'(carrier), 3);
        framer_drain();
        reg_check(ADDR_STATE + carrier, 32'h7F, 32'h3);
      end else begin
        reg_read(ADDR_STATE + carrier, fill);
        want = int'(fill_before[6:0]) + 3;
        checks++;
        if (int'(fill[6:0]) != want + inflight_words && (pending || !pkt || int'(fill[6:0]) != want))
          fail($sformatf("sweep step %0d (resets %03b, offset %0.1f ns): fill %0d, expected %s%0d", k,
                         pattern[2:0], offset, fill[6:0], pending || !pkt ? "" : $sformatf("%0d or ", want),
                         want + inflight_words));
      end
    end
    reg_write(ADDR_FINE + 8'd31, 32'h0);
  endtask

  // RUNS

  initial begin : main
    real period_ns;
    string name;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("reset=%s", reset_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("steps=%d", sweep_steps)) begin
    end
    trace_packets = $test$plusargs("trace_packets");
    if ($value$plusargs("period_ns=%f", period_ns))
      period_a = period_ns;
    reset_exact = test_name == "start_b";
    rng_state = rng_state ^ (seed * 32'h0101_0101) ^ 32'h5A5A_0F0F;
    framer_rng_state = framer_rng_state ^ (seed * 32'h0011_0011);
    void'(random32());
    void'(next_random(framer_rng_state));
    phase_a = random_real(0.0, period_a);
    phase_b = random_real(0.0, period_b);
    phase_pkt = random_real(0.0, period_pkt);
    phase_ring = random_real(0.0, period_ring);
    phase_scan = random_real(0.0, period_scan);
    $display("run %s %s, seed %0d, samp_a %0.3f ns, samp_b %0.3f ns, pkt_clk %0.3f ns, ring_clk %0.3f ns",
             test_name, test_name == "resets" ? reset_name : "-", seed, period_a, period_b, period_pkt,
             period_ring);
    power_on();
    case (test_name)
      "workload", "random_start": begin
        run_count_on = 1'b1;
        framer_gap_percent = 5;
        next_case = "workload";
      end
      "switch", "playout", "errors", "registers": next_case = test_name;
      "inhibit": next_case = "inhibit_1";
      "start_b": begin
        next_case = "start_b_1";
        later_cases.push_back("switch");
      end
      "loops": begin
        next_case = "loops_1";
        later_cases.push_back("timestamps_1");
      end
      "resets": begin
        case (reset_name)
          "core": begin
            next_case = "resets_core_1";
            later_cases.push_back("core_ingress");
          end
          "pkt": next_case = "resets_pkt";
          "ring": next_case = "resets_ring";
          "min": begin
            reset_sweep();
            framer_clear();
            hold_resets(1'b1, 1'b1, 1'b1, 320.0);
            wait_ring_cycles(16);
            next_case = "resets_min";
          end
          default: fail($sformatf("no reset run %s", reset_name));
        endcase
      end
      default: fail($sformatf("no run %s", test_name));
    endcase
    // A core reset hook names the case that follows it.
    while (next_case != "") begin
      name = next_case;
      next_case = "";
      run_case(name);
    end

    // The bench may have twelve runs at most, so some runs go on after a core reset with
    // the cases of another: the full-rate core resets, the timestamps, the switch.
    while (later_cases.size() > 0) begin
      name = later_cases.pop_front();
      if (name == "core_ingress") begin
        restart_into("");
        core_resets_full_rate();
        framer_clear();
        wait_ring_cycles(16);
        next_case = "resets_core_3";
      end
      else
        restart_into(name);
      while (next_case != "") begin
        name = next_case;
        next_case = "";
        run_case(name);
      end
    end
    wait_ring_cycles(4);
    finish_bench();
  end

endmodule
