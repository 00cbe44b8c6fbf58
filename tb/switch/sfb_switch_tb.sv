`timescale 1ns/1ps

// The core root is the output of the root's NAND, named alike in the RTL and the flat netlist.
`ifdef SWITCH_NETLIST
`define CORE_ROOT dut.\u_clocking.u_core_root.u_out .Y
`define A_GATE_ENABLE dut.\u_clocking.u_mux.u_a_gate.u_cell .GATE
`define B_GATE_ENABLE dut.\u_clocking.u_mux.u_b_gate.u_cell .GATE
`else
`define CORE_ROOT dut.u_clocking.u_core_root.u_out.Y
`define A_GATE_ENABLE dut.u_clocking.u_mux.u_a_gate.u_cell.GATE
`define B_GATE_ENABLE dut.u_clocking.u_mux.u_b_gate.u_cell.GATE
`endif

module sfb_switch_tb;

  // TIMING

  localparam realtime A_HALF = 4.521;
  localparam realtime B_HALF = 5.425;
  localparam realtime PKT_HALF = 8.0;
  localparam realtime RING_HALF = 20.0;
  localparam realtime PULSE_MARGIN = 0.001;
  localparam realtime EDGE_TOLERANCE = 0.002;
  localparam realtime RESET_LENGTH = 450.0;
  localparam realtime WATCHDOG = 1.0e6;

  // RUN

  localparam int OFFSETS = 16;
  localparam int START_LATENCY = 112;
  localparam int FRAMES_BEFORE = 2;
  localparam int FRAMES_AFTER = 3;
  localparam int RESUME_STROBES = 8;
  localparam int RING_TIMEOUT = 250;
  localparam int PRINT_LIMIT = 40;
  localparam int WORDS_MAX = 8192;
  localparam int SAMPLES_MAX = 40000;
  localparam int WRITES_MAX = 512;

  // REGISTERS

  localparam logic [7:0] ADDR_CLK_SEL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CNT_ALIGN = 8'h0D;
  localparam logic [3:0] STATUS_SOURCE = 4'b0001;
  localparam logic [3:0] STATUS_RUNNING = 4'b0010;
  localparam logic [3:0] STATUS_WAITING = 4'b1000;

  localparam int W_LAST = 32;
  localparam int W_FIRST = 33;

  // SETTINGS

  string case_dir = "";
  string case_name = "switching";
  string plant = "none";
  int cases_run = 2 * OFFSETS;

  // CLOCKS

  logic samp_a = 1'b0;
  logic samp_b = 1'b0;
  logic pkt_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit clocks_on = 1'b0;
  bit a_hold = 1'b0;
  bit b_hold = 1'b0;
  bit a_parked = 1'b0;
  bit b_parked = 1'b0;

  // A held source finishes its low phase and stays low until released.
  initial begin
    wait (clocks_on);
    forever begin
      samp_a = 1'b1;
      #(A_HALF);
      samp_a = 1'b0;
      #(A_HALF);
      if (a_hold) begin
        a_parked = 1'b1;
        wait (!a_hold);
        a_parked = 1'b0;
      end
    end
  end

  initial begin
    wait (clocks_on);
    #(3.7);
    forever begin
      samp_b = 1'b1;
      #(B_HALF);
      samp_b = 1'b0;
      #(B_HALF);
      if (b_hold) begin
        b_parked = 1'b1;
        wait (!b_hold);
        b_parked = 1'b0;
      end
    end
  end

  initial begin
    wait (clocks_on);
    #(1.3);
    forever begin
      pkt_clk = !pkt_clk;
      #(PKT_HALF);
    end
  end

  initial begin
    wait (clocks_on);
    #(6.1);
    forever begin
      ring_clk = !ring_clk;
      #(RING_HALF);
    end
  end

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
  logic [15:0] scan_out;

  sfb dut (
    .samp_a           (samp_a),
    .samp_b           (samp_b),
    .pkt_clk          (pkt_clk),
    .ring_clk         (ring_clk),
    .scan_clk         (1'b0),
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
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  wire core_root = `CORE_ROOT;

  // REPORTING

  int errors = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("%0.3f ns: FAIL %s", $realtime, what);
    else if (errors == PRINT_LIMIT + 1)
      $display("%0.3f ns: further failures not printed", $realtime);
  endfunction

  // CASE DATA

  logic [39:0] write_mem [0:WRITES_MAX];
  logic [63:0] word_mem [0:WORDS_MAX];
  logic [31:0] expected_mem [0:SAMPLES_MAX];
  logic [63:0] framer_queue [$];
  int write_count = 0;
  int word_count = 0;
  int expected_count = 0;

  function automatic int file_count(input logic [63:0] head, input int limit, input string file);
    if ($isunknown(head) || head[63:32] != 32'h0 || head[31:0] > 32'(limit)) begin
      fail($sformatf("%s: missing, unreadable or too long", file));
      return 0;
    end
    return int'(head[31:0]);
  endfunction

  task automatic load_case();
    string base;
    base = {case_dir, "/", case_name};
    write_mem[0] = '1;
    word_mem[0] = '1;
    expected_mem[0] = '1;
    $readmemh({base, "_writes.hex"}, write_mem);
    $readmemh({base, "_words.hex"}, word_mem);
    $readmemh({base, "_samples.hex"}, expected_mem);
    write_count = file_count({24'h0, write_mem[0]}, WRITES_MAX, {base, "_writes.hex"});
    word_count = file_count(word_mem[0], WORDS_MAX, {base, "_words.hex"});
    expected_count = file_count({32'h0, expected_mem[0]}, SAMPLES_MAX, {base, "_samples.hex"});
    for (int i = 1; i <= word_count; i++)
      framer_queue.push_back(word_mem[i]);
    $display("case %s: %0d register writes, %0d packet words, %0d samples", base, write_count, word_count,
             expected_count);
  endtask

  // CORE ROOT PULSES

  bit pulse_watch = 1'b0;
  bit root_seen = 1'b0;
  realtime root_rise = 0.0;
  realtime root_fall = 0.0;
  realtime root_period = 0.0;
  realtime rise_half = 0.0;  // half period of the source whose edge the root followed
  realtime fall_half = 0.0;
  realtime a_rise = 0.0;
  realtime a_fall = 0.0;
  realtime b_rise = 0.0;
  realtime b_fall = 0.0;
  realtime case_high = 0.0;
  realtime case_low = 0.0;
  realtime case_gap = 0.0;
  realtime run_high = 1.0e9;
  realtime run_low = 1.0e9;
  realtime run_gap = 0.0;
  int short_pulses = 0;
  int stray_edges = 0;
  string step = "start";

  always @(posedge samp_a) a_rise = $realtime;
  always @(negedge samp_a) a_fall = $realtime;
  always @(posedge samp_b) b_rise = $realtime;
  always @(negedge samp_b) b_fall = $realtime;

  // With zero delays every root edge falls on a source edge. Where both sources have
  // one, the shorter half period applies.
  function automatic realtime source_half(input bit rising);
    if ((rising ? a_rise : a_fall) == $realtime)
      return A_HALF;
    if ((rising ? b_rise : b_fall) == $realtime)
      return B_HALF;
    if (pulse_watch) begin
      stray_edges++;
      fail($sformatf("%s: core root %s on no source edge", step, rising ? "rose" : "fell"));
    end
    return 0.0;
  endfunction

  function automatic void pulse_check(input bit high, input realtime width, input realtime half);
    if (width >= half - PULSE_MARGIN)
      return;
    short_pulses++;
    fail($sformatf("%s: %s pulse of %0.3f ns at the core root, source half period %0.3f ns", step,
                   high ? "high" : "low", width, half));
  endfunction

  always @(core_root) begin
    realtime width;
    if (core_root === 1'b1) begin
      width = $realtime - root_fall;
      if (pulse_watch && root_seen) begin
        case_low = width < case_low ? width : case_low;
        case_gap = width > case_gap ? width : case_gap;
        run_low = width < run_low ? width : run_low;
        run_gap = width > run_gap ? width : run_gap;
        pulse_check(1'b0, width, fall_half);
      end
      root_period = $realtime - root_rise;
      root_rise = $realtime;
      rise_half = source_half(1'b1);
    end else if (core_root === 1'b0) begin
      width = $realtime - root_rise;
      if (pulse_watch && root_seen) begin
        case_high = width < case_high ? width : case_high;
        run_high = width < run_high ? width : run_high;
        pulse_check(1'b1, width, rise_half);
      end
      root_fall = $realtime;
      root_seen = 1'b1;
      fall_half = source_half(1'b0);
    end else if (pulse_watch) begin
      fail($sformatf("%s: core root unknown", step));
    end
  end

  // FRAME STROBE

  // The timebase counts core root cycles and never stops, as the chip's would, so the
  // strobe keeps its 32-cycle grid through a switch.
  bit timebase_on = 1'b0;
  int timebase_count = 0;
  int strobes = 0;
  longint core_cycle = 0;
  longint first_strobe_cycle = -1;
  longint last_strobe_cycle = -1;

  always @(negedge core_root) begin
    core_cycle++;
    monitor_sample();
    strobe_drive();
  end

  function automatic void strobe_drive();
    frame_strobe = 1'b0;
    if (!timebase_on)
      return;
    if (timebase_count == 0) begin
      frame_strobe = 1'b1;
      strobes++;
      last_strobe_cycle = core_cycle;
      if (first_strobe_cycle < 0)
        first_strobe_cycle = core_cycle;
    end
    timebase_count = (timebase_count + 1) % 32;
  endfunction

  // OUTPUT MONITOR

  bit monitor_on = 1'b0;
  bit out_running = 1'b0;
  bit out_paused = 1'b0;
  bit switch_pending = 1'b0;
  bit paused = 1'b0;
  bit resumed = 1'b0;
  int out_samples = 0;
  int compared = 0;
  int misses = 0;
  int case_compared = 0;
  int case_misses = 0;
  int request_strobes = 0;
  int resume_strobe = 0;
  int resume_cycles = 0;
  int resume_sample = 0;
  int pause_phase = -1;  // output sample, modulo 32, at which every pause begins
  bit stream_ended = 1'b0;

  function automatic void monitor_sample();
    logic [31:0] want;
    if (!monitor_on)
      return;
    if ($isunknown({if_valid, if_frame})) begin
      fail($sformatf("%s: if_valid or if_frame unknown", step));
      return;
    end

    // valid sample
    if (if_valid) begin
      if (!out_running) begin
        out_running = 1'b1;
        $display("%0.3f ns: output started, %0d core cycles after the registered strobe", $realtime,
                 int'(core_cycle - first_strobe_cycle) - 1);
        if (int'(core_cycle - first_strobe_cycle) - 1 != START_LATENCY)
          fail($sformatf("start latency %0d core cycles, expected %0d", int'(core_cycle - first_strobe_cycle) - 1,
                         START_LATENCY));
      end
      if (out_paused) begin
        out_paused = 1'b0;
        resumed = 1'b1;
        resume_strobe = strobes - request_strobes;
        resume_cycles = int'(core_cycle - last_strobe_cycle);
        resume_sample = out_samples;
      end
      if (out_samples < expected_count) begin
        want = expected_mem[out_samples + 1];
        compared++;
        case_compared++;
        if ({if_i, if_q} !== want) begin
          misses++;
          case_misses++;
          fail($sformatf("%s: sample %0d (frame %0d, n %0d): if_i %0d if_q %0d, expected %0d %0d", step,
                         out_samples, out_samples / 32, out_samples % 32, $signed(if_i), $signed(if_q),
                         $signed(want[31:16]), $signed(want[15:0])));
        end
      end else if (!stream_ended) begin
        stream_ended = 1'b1;
        fail($sformatf("%s: output passed the %0d expected samples", step, expected_count));
      end
      if (if_frame !== (out_samples % 32 == 0))
        fail($sformatf("%s: sample %0d: if_frame %0b", step, out_samples, if_frame));
      out_samples++;
    end else begin

      // idle cycle
      if (if_i !== 16'h0 || if_q !== 16'h0 || if_frame !== 1'b0)
        fail($sformatf("%s: idle output not zero: if_i %h if_q %h if_frame %b", step, if_i, if_q, if_frame));
      if (out_running && !out_paused) begin
        if (switch_pending && !paused) begin
          out_paused = 1'b1;
          paused = 1'b1;
          if (pause_phase < 0)
            pause_phase = out_samples % 32;
          else if (out_samples % 32 != pause_phase)
            fail($sformatf("%s: output paused before sample %0d, not at the data path's frame end", step,
                           out_samples));
        end else begin
          fail($sformatf("%s: if_valid fell after sample %0d", step, out_samples));
          out_paused = 1'b1;
        end
      end
    end
  endfunction

  // FRAMER

  bit framer_on = 1'b0;
  bit framer_taken = 1'b0;
  int framer_idle = 0;

  // data path frame from the output
  function automatic int path_frame();
    longint cycle;
    if (out_running)
      cycle = longint'(out_samples + START_LATENCY) - 2;
    else if (first_strobe_cycle >= 0)
      cycle = core_cycle - first_strobe_cycle - 2;
    else
      cycle = 0;
    return cycle < 0 ? 0 : int'(cycle / 32);
  endfunction

  function automatic bit framer_blocked();
    return framer_queue.size() == 0 || int'(framer_queue[0][63:48]) > path_frame();
  endfunction

  always @(negedge pkt_clk) begin
    if (framer_taken) begin
      void'(framer_queue.pop_front());
      ing_valid = 1'b0;
      ing_first = 1'b0;
      ing_last = 1'b0;
      framer_taken = 1'b0;
    end
    if (framer_on && pkt_rst_n && !ing_valid && !framer_blocked()) begin
      ing_valid = 1'b1;
      ing_data = framer_queue[0][31:0];
      ing_first = framer_queue[0][W_FIRST];
      ing_last = framer_queue[0][W_LAST];
    end
    framer_idle = ing_valid ? 0 : framer_idle + 1;
    framer_taken = ing_valid && ing_ready === 1'b1;
  end

  task automatic framer_drain();
    while (!(framer_blocked() && framer_idle >= 64))
      @(negedge pkt_clk);
  endtask

  // RING MASTER

  logic [55:0] rx_frame = '0;
  logic [55:0] rx_last = '0;
  int rx_length = 0;
  int rx_last_length = 0;
  int rx_count = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_dout_strobe === 1'b1) begin
      if (rx_length < 7)
        rx_frame[55 - 8 * rx_length -: 8] = ring_dout;
      rx_length++;
    end else if (rx_length != 0) begin
      rx_last = rx_frame;
      rx_last_length = rx_length;
      rx_length = 0;
      rx_count++;
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    logic [55:0] request;
    int seen;
    int waited;
    request = {8'h00, write, 7'h00, address, wdata};
    seen = rx_count;
    rdata = '0;
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_din_strobe = 1'b1;
      ring_din = request[55 - 8 * i -: 8];
    end
    @(negedge ring_clk);
    ring_din_strobe = 1'b0;
    ring_din = '0;
    waited = 0;
    while (rx_count == seen && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (rx_count == seen) begin
      fail($sformatf("%s: no ring response to %014h", step, request));
      return;
    end
    if (rx_last_length != 7 || rx_last[55:48] !== 8'h80 || rx_last[47] !== write || rx_last[46:40] !== 7'h0
        || rx_last[39:32] !== address)
      fail($sformatf("%s: ring response %014h (%0d bytes) to %014h", step, rx_last, rx_last_length, request));
    rdata = rx_last[31:0];
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    ring_access(1'b1, address, value, rdata);
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] rdata;
    ring_access(1'b0, address, 32'h0, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", step, address, rdata & mask,
                     value & mask));
  endtask

  // SEQUENCES

  // Waits on the ring clock, which runs whatever the core root does.
  task automatic wait_samples(input int count, input realtime limit);
    realtime start;
    start = $realtime;
    while (out_samples < count && $realtime - start < limit)
      @(negedge ring_clk);
    if (out_samples < count)
      fail($sformatf("%s: output stalled at sample %0d, waiting for %0d", step, out_samples, count));
  endtask

  // The resets fall twice, so that the second fall meets every reset synchroniser out of X.
  task automatic power_on();
    for (int pulse = 0; pulse < 2; pulse++) begin
      #(3.0);
      core_rst_n = 1'b0;
      pkt_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      clocks_on = 1'b1;
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
      #(7.0);
      pkt_rst_n = 1'b1;
      #(11.0);
      ring_rst_n = 1'b1;
      repeat (pulse == 0 ? 8 : 20) @(negedge ring_clk);
    end
  endtask

  // Parks the idle source and restarts it offset after a rising edge of the one in use.
  task automatic rephase(input bit idle_b, input realtime offset);
    if (idle_b) begin
      b_hold = 1'b1;
      wait (b_parked);
      @(posedge samp_a);
      #(offset);
      b_hold = 1'b0;
    end else begin
      a_hold = 1'b1;
      wait (a_parked);
      @(posedge samp_b);
      #(offset);
      a_hold = 1'b0;
    end
  endtask

  // Both gates open together while the mux hands over.
  task automatic plant_enables();
    wait (paused);
    #(20.0);
    $display("%0.3f ns: planted fault: both branch enables forced high", $realtime);
    force `A_GATE_ENABLE = 1'b1;
    force `B_GATE_ENABLE = 1'b1;
    #(200.0);
    release `A_GATE_ENABLE;
    release `B_GATE_ENABLE;
  endtask

  // SWITCH CASE

  bit source = 1'b0;
  int cases_done = 0;
  int cases_failed = 0;
  int resume_first = 1000;
  int resume_last = 0;

  task automatic switch_case(input int index);
    bit target;
    realtime offset;
    realtime limit;
    int errors_before;
    logic [31:0] rdata;
    realtime target_rise;
    realtime target_period;
    target = !source;
    offset = (real'(index / 2) + 0.5) * 2.0 * A_HALF / real'(OFFSETS);
    step = $sformatf("case %0d (%s, offset %0.3f ns)", index, target ? "A to B" : "B to A", offset);
    rephase(target, offset);

    // request
    errors_before = errors;
    case_high = 1.0e9;
    case_low = 1.0e9;
    case_gap = 0.0;
    case_compared = 0;
    case_misses = 0;
    paused = 1'b0;
    resumed = 1'b0;
    resume_strobe = 0;
    resume_cycles = 0;
    request_strobes = strobes;
    switch_pending = 1'b1;
    if (index == 0 && plant == "enables")
      fork
        plant_enables();
      join_none
    reg_write(ADDR_CLK_SEL, {31'h0, target});

    // pause and resume
    limit = $realtime + 40.0 * 2.0 * B_HALF * 32.0;
    while (!resumed && strobes - request_strobes <= RESUME_STROBES && $realtime < limit)
      @(negedge ring_clk);
    if (!paused)
      fail($sformatf("%s: output never paused", step));
    if (!resumed) begin
      fail($sformatf("%s: output not resumed %0d strobes after the request", step, strobes - request_strobes));
    end else begin
      resume_first = resume_strobe < resume_first ? resume_strobe : resume_first;
      resume_last = resume_strobe > resume_last ? resume_strobe : resume_last;
      wait_samples(resume_sample + 32 * FRAMES_AFTER, 40.0 * 2.0 * B_HALF * 32.0);
    end
    switch_pending = 1'b0;

    // settled on the target
    reg_check(ADDR_STATUS, 32'hF, {28'h0, STATUS_RUNNING | (target ? STATUS_SOURCE : 4'h0)});
    @(negedge core_root);
    #(0.1);
    target_rise = target ? b_rise : a_rise;
    target_period = target ? 2.0 * B_HALF : 2.0 * A_HALF;
    if (root_rise < target_rise - EDGE_TOLERANCE || root_rise > target_rise + EDGE_TOLERANCE
        || root_period < target_period - EDGE_TOLERANCE || root_period > target_period + EDGE_TOLERANCE)
      fail($sformatf("%s: core root rose at %0.3f ns after %0.3f ns, samp_%s at %0.3f ns", step, root_rise,
                     root_period, target ? "b" : "a", target_rise));

    // row
    cases_done++;
    if (errors != errors_before)
      cases_failed++;
    $display("SWITCH %4d  %s  %7.3f  %7.3f  %7.3f  %7.3f  %6s  %6s  %8d  %6d  %s", index, target ? "A>B" : "B>A",
             offset, case_high, case_low, case_gap, resumed ? $sformatf("%0d", resume_strobe) : "none",
             resumed ? $sformatf("%0d", resume_cycles) : "-", case_compared, case_misses,
             errors == errors_before ? "pass" : "FAIL");
    source = target;
  endtask

  // RUN

  initial begin : watchdog
    #(WATCHDOG);
    fail($sformatf("watchdog at %0.3f ns, in %s", $realtime, step));
    $display("VERDICT FAIL switching: watchdog, %0d of %0d cases done", cases_done, cases_run);
    $fatal(1, "switching bench failed");
  end

  initial begin : main
    if (!$value$plusargs("cases=%s", case_dir))
      fail("no +cases=DIR with the switching case");
    if ($value$plusargs("plant=%s", plant)) begin
    end
    if ($value$plusargs("count=%d", cases_run)) begin
    end
    $display("switching run: samp_a %0.3f ns, samp_b %0.3f ns, %0d cases, planted fault %s", 2.0 * A_HALF,
             2.0 * B_HALF, cases_run, plant);
    $display("every core root phase must last the half period of its source less %0.3f ns", PULSE_MARGIN);
    if (plant != "none" && plant != "enables")
      fail($sformatf("no planted fault %s", plant));
    load_case();

    // reset and configuration
    step = "power-on";
    power_on();
    monitor_on = 1'b1;
    reg_check(ADDR_STATUS, 32'hF, {28'h0, STATUS_WAITING});
    step = "configuration";
    for (int i = 1; i <= write_count; i++)
      reg_write(write_mem[i][39:32], write_mem[i][31:0]);
    framer_on = 1'b1;
    framer_drain();

    // start on samp_a
    step = "start";
    timebase_count = 5;
    timebase_on = 1'b1;
    wait_samples(32 * FRAMES_BEFORE, 2.0 * B_HALF * real'(32 * (FRAMES_BEFORE + 8)));
    pulse_watch = 1'b1;

    // switches
    $display("SWITCH case  dir   offset     high      low      gap  strobe  cycles  compared  differ  result");
    for (int index = 0; index < cases_run; index++)
      switch_case(index);

    // counters
    step = "end";
    reg_check(ADDR_CNT_ALIGN, 32'hFFFF, 32'h0);
    if (compared == 0)
      fail("no sample compared");

    // verdict
    $display("core root: shortest high %0.3f ns, shortest low %0.3f ns, longest low %0.3f ns", run_high, run_low,
             run_gap);
    $display("output pauses before sample %0d of its frame and resumes at strobe %0d to %0d after the request",
             pause_phase, resume_first, resume_last);
    $display("%0d samples compared with the model, %0d differ", compared, misses);
    if (errors == 0 && cases_done == cases_run && cases_run > 0) begin
      $display("VERDICT PASS switching: %0d cases, %0d failed, %0d short pulses, %0d stray edges, %0d mismatches",
               cases_done, cases_failed, short_pulses, stray_edges, misses);
      $finish;
    end else begin
      $display("VERDICT FAIL switching: %0d cases, %0d failed, %0d short pulses, %0d stray edges, %0d mismatches, %s",
               cases_done, cases_failed, short_pulses, stray_edges, misses, $sformatf("%0d failures", errors));
      $fatal(1, "switching bench failed");
    end
  end

endmodule
