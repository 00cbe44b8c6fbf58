// Switching bench of the core clock mux and frame timing at sixteen phase offsets.
`timescale 1ns / 1ps
module sfb_clock_mux_tb;

  localparam realtime A_HALF = 4.521;
  localparam realtime B_HALF = 5.425;
  localparam realtime RING_HALF = 20.0;
  localparam realtime PKT_HALF = 8.0;
  localparam realtime MIN_PHASE = 4.5;
  localparam realtime RESET_TIME = 400.0;
  localparam realtime SETTLE_LIMIT = 4000.0;
  localparam realtime TOLERANCE = 0.002;
  localparam int OFFSETS = 16;
  localparam int SETTLED_EDGES = 8;

  // CLOCKS

  logic samp_a = 1'b0;
  logic samp_b = 1'b0;
  logic pkt_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit   a_running = 1'b0;
  bit   b_running = 1'b0;

  always begin
    wait (a_running);
    samp_a = 1'b1;
    #(A_HALF);
    samp_a = 1'b0;
    #(A_HALF);
  end

  always begin
    wait (b_running);
    samp_b = 1'b1;
    #(B_HALF);
    samp_b = 1'b0;
    #(B_HALF);
  end

  always #(RING_HALF) ring_clk = !ring_clk;
  always #(PKT_HALF) pkt_clk = !pkt_clk;

  // DESIGN

  logic       test_mode = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       pkt_rst_n = 1'b1;
  logic       ring_rst_n = 1'b1;
  logic       core_clk;
  logic       pkt_root;
  logic       ring_root;
  logic       a_on;
  logic       b_on;
  logic       core_rst_sync_n;
  logic       pkt_rst_sync_n;
  logic       ring_rst_sync_n;
  logic       ring_core_rst_n;
  logic       mux_sel;
  logic       frame_strobe = 1'b0;
  logic       clk_sel;
  logic       run;
  logic [4:0] slot;
  logic [3:0] status;
  logic       ev_align;

  sfb_clocking u_clocking (
    .samp_a          (samp_a),
    .samp_b          (samp_b),
    .pkt_clk         (pkt_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .pkt_rst_n       (pkt_rst_n),
    .ring_rst_n      (ring_rst_n),
    .mux_sel         (mux_sel),
    .core_clk        (core_clk),
    .pkt_root        (pkt_root),
    .ring_root       (ring_root),
    .a_on            (a_on),
    .b_on            (b_on),
    .core_rst_sync_n (core_rst_sync_n),
    .pkt_rst_sync_n  (pkt_rst_sync_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .ring_core_rst_n (ring_core_rst_n)
  );

  sfb_frame_timing u_frame_timing (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .frame_strobe (frame_strobe),
    .clk_sel      (clk_sel),
    .a_on         (a_on),
    .b_on         (b_on),
    .mux_sel      (mux_sel),
    .run          (run),
    .slot         (slot),
    .status       (status),
    .ev_align     (ev_align)
  );

  // RING AND TIMEBASE MODELS

  // CLK_SEL as the ring node holds it: a ring_clk register cleared by the core reset alone.
  logic clk_sel_request = 1'b0;

  always_ff @(posedge ring_root or negedge ring_core_rst_n) begin
    if (!ring_core_rst_n) begin
      clk_sel <= 1'b0;
    end else begin
      clk_sel <= clk_sel_request;
    end
  end

  int unsigned strobe_count = 0;
  bit          extra_strobe = 1'b0;

  always @(posedge core_clk) begin
    strobe_count <= (strobe_count + 1) % 32;
    frame_strobe <= (strobe_count == 31) || extra_strobe;
  end

  // PHASE MONITOR

  int      errors = 0;
  string   step = "start";
  realtime core_rise = 0.0;
  realtime core_fall = 0.0;
  realtime a_rise = 0.0;
  realtime b_rise = 0.0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  realtime min_gap = 1.0e9;
  realtime case_gap = 1.0e9;
  bit      seen_rise = 1'b0;
  bit      seen_fall = 1'b0;
  realtime rise_gaps [SETTLED_EDGES];

  always @(posedge samp_a) a_rise = $realtime;
  always @(posedge samp_b) b_rise = $realtime;

  always @(posedge core_clk) begin
    if (seen_fall) begin
      if ($realtime - core_fall < min_low) begin
        min_low = $realtime - core_fall;
      end
      if ($realtime - core_fall < MIN_PHASE) begin
        errors++;
        $display("FAIL %0.3f ns: %s: low phase %0.3f ns at the core root", $realtime, step, $realtime - core_fall);
      end
      if ($realtime - core_fall > 2.0 * B_HALF && $realtime - core_fall < case_gap) begin
        case_gap = $realtime - core_fall;
      end
    end
    for (int i = SETTLED_EDGES - 1; i > 0; i--) begin
      rise_gaps[i] = rise_gaps[i-1];
    end
    rise_gaps[0] = seen_rise ? $realtime - core_rise : 0.0;
    core_rise = $realtime;
    seen_rise = 1'b1;
  end

  always @(negedge core_clk) begin
    if (seen_rise) begin
      if ($realtime - core_rise < min_high) begin
        min_high = $realtime - core_rise;
      end
      if ($realtime - core_rise < MIN_PHASE) begin
        errors++;
        $display("FAIL %0.3f ns: %s: high phase %0.3f ns at the core root", $realtime, step, $realtime - core_rise);
      end
    end
    core_fall = $realtime;
    seen_fall = 1'b1;
  end

  // FRAME TIMING RULES

  logic       run_last = 1'b0;
  logic [4:0] slot_last = 5'd0;
  logic       mux_sel_last = 1'b0;
  bit         align_expected = 1'b0;
  int         align_events = 0;
  int         run_length = 0;
  int         last_run_length = 0;

  // In four states the branch flops are unknown for two samp_a edges at power-up, which the first reset covers.
  bit x_checks = 1'b0;

  always @(core_clk) begin
    if (x_checks && $isunknown(core_clk)) begin
      errors++;
      $display("FAIL %0.3f ns: %s: unknown core clock", $realtime, step);
    end
  end

  always @(posedge core_clk) begin
    if (x_checks && $isunknown({a_on, b_on, mux_sel, run, slot, status, ev_align, core_rst_sync_n})) begin
      errors++;
      $display("FAIL %0.3f ns: %s: unknown control output", $realtime, step);
    end
    if (core_rst_sync_n) begin
      if (run && run_last && slot != slot_last + 5'd1) begin
        errors++;
        $display("FAIL %0.3f ns: slot %0d after %0d", $realtime, slot, slot_last);
      end
      if (run && !run_last && slot != 5'd0) begin
        errors++;
        $display("FAIL %0.3f ns: the data path started in slot %0d", $realtime, slot);
      end
      if (!run && run_last && slot_last != 5'd31) begin
        errors++;
        $display("FAIL %0.3f ns: the data path stopped after slot %0d", $realtime, slot_last);
      end
      if (mux_sel != mux_sel_last && (run || run_last)) begin
        errors++;
        $display("FAIL %0.3f ns: the mux select moved while the data path ran", $realtime);
      end
      if (ev_align) begin
        align_events++;
        if (!align_expected) begin
          errors++;
          $display("FAIL %0.3f ns: alignment event on a regular strobe", $realtime);
        end
      end
      if (run) begin
        run_length++;
      end else if (run_last) begin
        last_run_length = run_length;
        run_length = 0;
      end
    end
    run_last <= run;
    slot_last <= slot;
    mux_sel_last <= mux_sel;
  end

  // CHECKS

  // The last edges at the core root must be those of the source, one period apart.
  task automatic check_source(input bit use_b, input string what);
    realtime period;
    realtime source_rise;
    @(negedge core_clk);
    #0.1;
    period = use_b ? 2.0 * B_HALF : 2.0 * A_HALF;
    source_rise = use_b ? b_rise : a_rise;
    if (core_rise < source_rise - TOLERANCE || core_rise > source_rise + TOLERANCE) begin
      errors++;
      $display("FAIL %0.3f ns: %s: core edge at %0.3f, samp_%s edge at %0.3f", $realtime, what, core_rise,
               use_b ? "b" : "a", source_rise);
    end
    for (int i = 0; i < SETTLED_EDGES; i++) begin
      if (rise_gaps[i] < period - TOLERANCE || rise_gaps[i] > period + TOLERANCE) begin
        errors++;
        $display("FAIL %0.3f ns: %s: core period %0.3f ns", $realtime, what, rise_gaps[i]);
        break;
      end
    end
    if (a_on != !use_b || b_on != use_b) begin
      errors++;
      $display("FAIL %0.3f ns: %s: branch enables a %0b b %0b", $realtime, what, a_on, b_on);
    end
  endtask

  // Waits for the data path to run on the source, then checks the edges.
  task automatic settle(input bit use_b, input string what);
    realtime start;
    start = $realtime;
    while (!(status == {3'b001, use_b} && mux_sel == use_b) && $realtime - start < SETTLE_LIMIT) begin
      #1.0;
    end
    if (status != {3'b001, use_b} || mux_sel != use_b) begin
      errors++;
      $display("FAIL %0.3f ns: %s: not running on samp_%s (status %4b, mux_sel %0b)", $realtime, what,
               use_b ? "b" : "a", status, mux_sel);
    end
    repeat (SETTLED_EDGES + 2) @(posedge core_clk);
    check_source(use_b, what);
  endtask

  // A variable delay in whole picoseconds, so that no delay control has to be computed.
  task automatic wait_ps(input int ps);
    repeat (ps) #0.001;
  endtask

  task automatic request(input bit use_b);
    @(negedge ring_clk);
    clk_sel_request = use_b;
  endtask

  // SEQUENCE

  initial begin
    #200000.0;
    $display("UNIT FAIL sfb_clock_mux_tb: watchdog at %0.3f ns, in %s", $realtime, step);
    $finish;
  end

  realtime offset;
  int      offset_ps;
  realtime gap_a_to_b;
  realtime gap_b_to_a;
  string   label;

  initial begin
    #1.0;
    core_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int k = 0; k < OFFSETS; k++) begin
      offset = (k + 0.5) * 2.0 * B_HALF / OFFSETS;
      offset_ps = int'(offset * 1000.0);
      label = $sformatf("offset %0d (%0.3f ns)", k, offset);

      // restart both sources with samp_b lagging samp_a by the offset
      core_rst_n = 1'b0;
      a_running = 1'b0;
      b_running = 1'b0;
      #(4.0 * B_HALF);
      a_running = 1'b1;
      wait_ps(offset_ps);
      b_running = 1'b1;
      #(RESET_TIME);
      x_checks = 1'b1;
      core_rst_n = 1'b1;
      pkt_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      step = {label, ", out of reset"};
      settle(1'b0, step);

      case_gap = 1.0e9;
      step = {label, ", A to B"};
      request(1'b1);
      settle(1'b1, step);
      gap_a_to_b = case_gap;

      case_gap = 1.0e9;
      step = {label, ", B to A"};
      request(1'b0);
      settle(1'b0, step);
      gap_b_to_a = case_gap;

      step = {label, ", A to B again"};
      request(1'b1);
      settle(1'b1, step);

      // a ring reset alone leaves the core on samp_b
      step = {label, ", ring reset in B"};
      @(posedge ring_clk);
      ring_rst_n = 1'b0;
      #(RESET_TIME);
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
      check_source(1'b1, step);

      // a core reset in B returns to samp_a, at a different point of the samp_b cycle each time
      step = {label, ", core reset in B"};
      @(posedge samp_b);
      wait_ps(offset_ps);
      core_rst_n = 1'b0;
      #(RESET_TIME);
      check_source(1'b0, step);
      if (clk_sel != 1'b0 || mux_sel != 1'b0) begin
        errors++;
        $display("FAIL %0.3f ns: %s: core reset left clk_sel %0b mux_sel %0b", $realtime, label, clk_sel, mux_sel);
      end
      clk_sel_request = 1'b0;
      core_rst_n = 1'b1;
      step = {label, ", after the core reset"};
      settle(1'b0, step);

      if (gap_a_to_b < min_gap) begin
        min_gap = gap_a_to_b;
      end
      if (gap_b_to_a < min_gap) begin
        min_gap = gap_b_to_a;
      end
      $display("%s: switch gap A to B %0.3f ns, B to A %0.3f ns", label, gap_a_to_b, gap_b_to_a);
    end

    // a CLK_SEL write during a switch waits for the resume, then for one whole frame
    step = "CLK_SEL written during a switch";
    request(1'b1);
    wait (status[2]);
    request(1'b0);
    settle(1'b1, step);
    settle(1'b0, step);
    if (last_run_length != 32) begin
      errors++;
      $display("FAIL %0.3f ns: %s: ran %0d cycles on samp_b, not one frame", $realtime, step, last_run_length);
    end
    $display("%s: ran %0d cycles on samp_b before returning", step, last_run_length);

    // a strobe off frame count 0 is counted once and moves nothing
    step = "strobe off frame count 0";
    align_expected = 1'b1;
    wait (run && slot == 5'd9);
    @(negedge core_clk);
    extra_strobe = 1'b1;
    @(negedge core_clk);
    extra_strobe = 1'b0;
    repeat (70) @(posedge core_clk);
    if (align_events != 1 || !run) begin
      errors++;
      $display("FAIL %0.3f ns: %s: %0d alignment events, run %0b", $realtime, step, align_events, run);
    end
    $display("%s: %0d alignment event", step, align_events);
    align_expected = 1'b0;

    // test mode: scan_clk at every root and the resets straight from their ports
    step = "test mode";
    a_running = 1'b0;
    b_running = 1'b0;
    #(4.0 * B_HALF);
    test_mode = 1'b1;
    for (int i = 0; i < 8; i++) begin
      #20.0;
      scan_clk = 1'b1;
      #1.0;
      if (core_clk !== 1'b1 || pkt_root !== 1'b1 || ring_root !== 1'b1) begin
        errors++;
        $display("FAIL %0.3f ns: %s: roots %b%b%b with scan_clk high", $realtime, step, core_clk, pkt_root, ring_root);
      end
      #19.0;
      scan_clk = 1'b0;
      #1.0;
      if (core_clk !== 1'b0 || pkt_root !== 1'b0 || ring_root !== 1'b0) begin
        errors++;
        $display("FAIL %0.3f ns: %s: roots %b%b%b with scan_clk low", $realtime, step, core_clk, pkt_root, ring_root);
      end
    end
    core_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    if ({core_rst_sync_n, pkt_rst_sync_n, ring_rst_sync_n, ring_core_rst_n} !== 4'b0000) begin
      errors++;
      $display("FAIL %0.3f ns: %s: resets not taken from the ports", $realtime, step);
    end
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1.0;
    if ({core_rst_sync_n, pkt_rst_sync_n, ring_rst_sync_n, ring_core_rst_n} !== 4'b1111) begin
      errors++;
      $display("FAIL %0.3f ns: %s: resets not released from the ports", $realtime, step);
    end
    $display("%s: roots follow scan_clk, resets follow their ports", step);

    $display("core root: shortest high phase %0.3f ns, shortest low phase %0.3f ns, shortest switch gap %0.3f ns",
             min_high, min_low, min_gap);
    if (errors == 0 && min_high >= MIN_PHASE && min_low >= MIN_PHASE) begin
      $display("UNIT PASS sfb_clock_mux_tb");
    end else begin
      $display("UNIT FAIL sfb_clock_mux_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
