// Unit testbench of the WOLA against the direct overlap-add sum.
`timescale 1ns / 1ps

module sfb_wola_tb;

  parameter int OVERLAP = 6;
  parameter int FRAMES = 8 * OVERLAP;
  parameter int SEED = 1;

  localparam int TERMS = 2 * OVERLAP;
  localparam int SAMPLES = 32 * FRAMES;
  localparam int LATENCY = 8;
  localparam int MAX_REPORTS = 20;

  // DUT

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        run = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        pair_valid = 1'b0;
  logic        pair_first = 1'b0;
  logic [13:0] pair_lo_i = '0;
  logic [13:0] pair_lo_q = '0;
  logic [13:0] pair_hi_i = '0;
  logic [13:0] pair_hi_q = '0;
  logic [15:0] if_i;
  logic [15:0] if_q;
  logic        if_valid;
  logic        if_frame;
  logic        tx_inhibit = 1'b0;
  logic        tx_blank;

  always #5 clk = !clk;

  sfb_wola #(.OVERLAP(OVERLAP)) u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .run        (run),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_lo_i  (pair_lo_i),
    .pair_lo_q  (pair_lo_q),
    .pair_hi_i  (pair_hi_i),
    .pair_hi_q  (pair_hi_q),
    .tx_inhibit (tx_inhibit),
    .tx_blank   (tx_blank),
    .if_i       (if_i),
    .if_q       (if_q),
    .if_valid   (if_valid),
    .if_frame   (if_frame)
  );

  // PROTOTYPE

  logic [4:0]            reference_row = '0;
  logic [16*TERMS-1:0]   reference_coef;
  int                    taps [64*OVERLAP];

  sfb_wola_coef_rom #(.OVERLAP(OVERLAP)) u_reference (
    .row  (reference_row),
    .coef (reference_coef)
  );

  task automatic read_prototype();
    for (int r = 0; r < 32; r++) begin
      reference_row = 5'(r);
      #1;
      for (int j = 0; j < TERMS; j++) begin
        taps[r + 32*j] = int'($signed(reference_coef[16*j +: 16]));
      end
    end
  endtask

  // SPECTRA

  int  spectrum_i [FRAMES][64];
  int  spectrum_q [FRAMES][64];
  bit  unknown_inputs;

  // One value in six is at full scale.
  function automatic int random_value();
    int pick;
    pick = int'($urandom_range(11, 0));
    if (pick == 0) begin
      return -8192;
    end else if (pick == 1) begin
      return 8191;
    end
    return int'($urandom_range(16383, 0)) - 8192;
  endfunction

  function automatic logic [13:0] filler();
    if (unknown_inputs) begin
      return 'x;
    end
    return 14'($urandom);
  endfunction

  // Frames PEAK_HIGH and PEAK_LOW get inputs of full scale with the signs of their coefficients,
  // so that every sample of these two frames reaches the largest sum that the table allows.
  localparam int PEAK_HIGH = 3 * OVERLAP;
  localparam int PEAK_LOW = 6 * OVERLAP;

  task automatic make_spectra();
    bit positive;
    for (int t = 0; t < FRAMES; t++) begin
      for (int k = 0; k < 64; k++) begin
        spectrum_i[t][k] = random_value();
        spectrum_q[t][k] = random_value();
      end
    end
    for (int n = 0; n < 32; n++) begin
      for (int j = 0; j < TERMS; j++) begin
        positive = taps[n + 32*j] >= 0;
        spectrum_i[PEAK_HIGH-j][(n + 32*j) % 64] = positive ? 8191 : -8192;
        spectrum_q[PEAK_HIGH-j][(n + 32*j) % 64] = positive ? -8192 : 8191;
        spectrum_i[PEAK_LOW-j][(n + 32*j) % 64] = positive ? -8192 : 8191;
        spectrum_q[PEAK_LOW-j][(n + 32*j) % 64] = positive ? 8191 : -8192;
      end
    end
  endtask

  // A sample can reach full scale only if the magnitudes of some row of the table, times 8192
  // and rounded, exceed 32767, which not every prototype does.
  function automatic bit saturation_reachable();
    longint gain;
    for (int n = 0; n < 32; n++) begin
      gain = 0;
      for (int j = 0; j < TERMS; j++) begin
        gain += (taps[n + 32*j] < 0) ? -longint'(taps[n + 32*j]) : longint'(taps[n + 32*j]);
      end
      if (gain * 8192 + 8192 >= 32768 * 16384) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // OVERLAP-ADD SUM

  function automatic logic [15:0] expected(int t, int n, bit quadrature);
    longint acc;
    longint rounded;
    int     value;
    acc = 0;
    for (int j = 0; j < TERMS; j++) begin
      if (j <= t) begin
        value = quadrature ? spectrum_q[t-j][(n + 32*j) % 64] : spectrum_i[t-j][(n + 32*j) % 64];
        acc += longint'(taps[n + 32*j]) * longint'(value);
      end
    end
    rounded = (acc + 8192) >>> 14;
    if (rounded > 32767) begin
      rounded = 32767;
    end else if (rounded < -32768) begin
      rounded = -32768;
    end
    return 16'(rounded);
  endfunction

  // CYCLES AND CHECKS

  int run_edges = 0;
  int taken = 0;
  int checked = 0;
  int errors = 0;
  int saturated = 0;
  int largest = 0;
  int take_edge [SAMPLES];
  bit inhibit_taken = 1'b0;                                 // tx_inhibit at the last edge
  bit frame_blanked = 1'b0;                                 // frame at the output is blanked
  bit replay = 1'b0;
  int blanked_frames = 0;
  int blank_changes = 0;
  bit planned_blank [FRAMES];

  task automatic report(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("%0t: %s", $time, text);
    end
  endtask

  function automatic bit silent(int t, int n);
    return expected(t, n, 1'b0) == '0 && expected(t, n, 1'b1) == '0;
  endfunction

  // A frame is blanked when tx_inhibit was 1 in the cycle before its sample 0 appears.
  task automatic decide_blanking(int t);
    bit planned;
    planned = replay ? 1'b0 : planned_blank[t];
    if (inhibit_taken != planned) begin
      report($sformatf("frame %0d: tx_inhibit %b before sample 0, the plan gives %b", t,
                       inhibit_taken, planned));
    end
    if (inhibit_taken != frame_blanked) begin
      blank_changes++;
      // A zero here could hide blanking that starts or ends one sample off.
      if (t == 0 || silent(t, 0) || silent(t - 1, 31)) begin
        report($sformatf("frame %0d: reference is 0 beside a change of the blanking", t));
      end
    end
    frame_blanked = inhibit_taken;
    if (frame_blanked) begin
      blanked_frames++;
    end
  endtask

  task automatic check_outputs(bit was_run);
    check_samples(was_run);
    if (tx_blank !== frame_blanked) begin
      report($sformatf("tx_blank %b after %0d samples, expected %b", tx_blank, checked,
                       frame_blanked));
    end
  endtask

  task automatic check_samples(bit was_run);
    logic [15:0] want_i;
    logic [15:0] want_q;
    int          t;
    int          n;
    int          value;
    int          magnitude;
    if ($isunknown(if_valid)) begin
      report("if_valid unknown");
      return;
    end
    if (!if_valid) begin
      if (if_i !== '0 || if_q !== '0 || if_frame !== 1'b0) begin
        report($sformatf("if_i %h if_q %h if_frame %b while if_valid is low", if_i, if_q,
                         if_frame));
      end
      if (was_run && checked > 0 && checked < SAMPLES) begin
        report($sformatf("gap in the output stream before sample %0d", checked));
      end
      return;
    end
    if (!was_run) begin
      report("if_valid high after a cycle with run low");
    end
    if (checked >= SAMPLES) begin
      report("output sample beyond the stream");
      return;
    end
    t = checked / 32;
    n = checked % 32;
    if (n == 0) begin
      decide_blanking(t);
    end
    want_i = expected(t, n, 1'b0);
    want_q = expected(t, n, 1'b1);
    if (frame_blanked) begin
      want_i = '0;
      want_q = '0;
    end
    if (want_i == 16'h7fff || want_i == 16'h8000 || want_q == 16'h7fff || want_q == 16'h8000) begin
      saturated++;
    end
    for (int c = 0; c < 2; c++) begin
      value = int'($signed(c == 0 ? want_i : want_q));
      magnitude = (value < 0) ? -value : value;
      if (magnitude > largest) begin
        largest = magnitude;
      end
    end
    if (if_i !== want_i || if_q !== want_q) begin
      report($sformatf("frame %0d sample %0d: got (%0d, %0d), expected (%0d, %0d)", t, n,
                       $signed(if_i), $signed(if_q), $signed(want_i), $signed(want_q)));
    end
    if (if_frame !== (n == 0)) begin
      report($sformatf("frame %0d sample %0d: if_frame %b", t, n, if_frame));
    end
    if (checked >= taken || run_edges - take_edge[checked] != LATENCY) begin
      report($sformatf("frame %0d sample %0d: %0d run cycles from pair to output, expected %0d",
                       t, n, run_edges - take_edge[checked], LATENCY));
    end
    checked++;
  endtask

  // One clock cycle from a falling edge: the inputs change there, and the outputs are checked at
  // the next falling edge, where the following cycle begins.
  task automatic cycle(bit run_value, bit valid, int t, int n);
    run = run_value;
    pair_valid = valid;
    pair_first = valid && n == 0;
    if (valid) begin
      pair_lo_i = 14'(spectrum_i[t][n]);
      pair_lo_q = 14'(spectrum_q[t][n]);
      pair_hi_i = (t > 0) ? 14'(spectrum_i[t-1][n+32]) : filler();
      pair_hi_q = (t > 0) ? 14'(spectrum_q[t-1][n+32]) : filler();
    end else begin
      pair_first = 1'b0;
      pair_lo_i = filler();
      pair_lo_q = filler();
      pair_hi_i = filler();
      pair_hi_q = filler();
    end
    @(posedge clk);
    inhibit_taken = tx_inhibit;
    if (run_value) begin
      run_edges++;
      if (valid) begin
        take_edge[taken] = run_edges;
        taken++;
      end
    end
    @(negedge clk);
    check_outputs(run_value);
  endtask

  task automatic pause(int cycles);
    for (int c = 0; c < cycles; c++) begin
      cycle(1'b0, 1'b0, 0, 0);
    end
  endtask

  // INHIBIT PLAN

  // Sample 0 of frame t loads into the output register at the edge of pair (t, 8), so
  // tx_inhibit in that cycle decides the frame. Changes are placed at the pair that becomes
  // sample 0 and at the load of sample 0, one cycle either side of each, and sets and clears
  // in consecutive output frames. Frame PEAK_HIGH and PEAK_LOW stay unblanked.
  int change_frame [$];
  int change_sample [$];
  bit change_value [$];

  task automatic change(int t, int n, bit value);
    change_frame.push_back(t);
    change_sample.push_back(n);
    change_value.push_back(value);
  endtask

  task automatic blank(int first, int last);
    for (int t = first; t <= last; t++) begin
      planned_blank[t] = 1'b1;
    end
  endtask

  task automatic plan_inhibit();
    // around the pair that becomes sample 0
    change(6, 0, 1'b1);
    change(7, 31, 1'b0);
    blank(6, 7);
    change(9, 1, 1'b1);
    change(10, 0, 1'b0);
    blank(9, 9);

    // around the load of sample 0
    change(11, 7, 1'b1);
    change(12, 8, 1'b0);
    blank(11, 11);
    change(15, 8, 1'b1);
    change(16, 9, 1'b0);
    blank(15, 16);
    change(19, 9, 1'b1);
    change(20, 9, 1'b0);
    blank(20, 20);
    change(22, 7, 1'b1);
    change(23, 7, 1'b0);
    blank(22, 22);
    change(25, 8, 1'b1);
    change(26, 7, 1'b0);
    blank(25, 25);

    // set and clear inside one output frame
    change(28, 9, 1'b1);
    change(29, 8, 1'b0);

    // with the waits of hold_before
    change(30, 8, 1'b1);
    blank(30, 30);
    change(34, 8, 1'b1);
    change(35, 8, 1'b0);
    blank(34, 34);
    change(39, 9, 1'b0);
    blank(38, 39);

    change(41, 8, 1'b1);
    change(42, 8, 1'b0);
    blank(41, 41);
    change(43, 9, 1'b1);
    change(44, 9, 1'b0);
    blank(44, 44);

    // left set for the reset at the end
    change(46, 0, 1'b1);
    blank(46, 47);
  endtask

  task automatic apply_changes(int t, int n);
    for (int k = 0; k < change_frame.size(); k++) begin
      if (change_frame[k] == t && change_sample[k] == n) begin
        tx_inhibit = change_value[k];
      end
    end
  endtask

  // The data path waits just before sample 0 of frame t loads, and tx_inhibit moves during
  // the wait. The value in the first cycle that runs again decides the frame.
  function automatic bit holds_before(int t, int n);
    return n == 8 && (t == 31 || t == 33 || t == 34 || t == 38);
  endfunction

  task automatic hold_before(int t);
    for (int c = 0; c < 6; c++) begin
      case (t)
        31: tx_inhibit = c < 2;
        33: tx_inhibit = c >= 1 && c < 4;
        34: tx_inhibit = 1'b0;
        default: tx_inhibit = c >= 3;
      endcase
      cycle(1'b0, 1'b0, 0, 0);
    end
  endtask

  // TEST MODE

  localparam int RAMS = (56 * OVERLAP + 31) / 32;

  logic [RAMS-1:0] write_selected;
  logic [RAMS-1:0] read_selected;

  for (genvar k = 0; k < RAMS; k++) begin : g_select
    assign write_selected[k] = !u_dut.g_hist[k].u_ram.u_macro.csb0;
    assign read_selected[k] = !u_dut.g_hist[k].u_ram.u_macro.csb1;
  end

  int gated_edges = 0;

  always @(posedge u_dut.gclk) begin
    gated_edges++;
  end

  // With test_mode high no SRAM may be selected, and scan_en must open the clock gate.
  task automatic check_test_mode();
    int edges_before;
    test_mode = 1'b1;
    for (int c = 0; c < 4; c++) begin
      run = 1'b1;
      pair_valid = 1'b1;
      pair_first = c == 0;
      #1;
      if (write_selected !== '0 || read_selected !== '0) begin
        report($sformatf("SRAM selected in test mode: write %b read %b", write_selected,
                         read_selected));
      end
      @(negedge clk);
    end
    run = 1'b0;
    pair_valid = 1'b0;
    pair_first = 1'b0;
    scan_en = 1'b1;
    edges_before = gated_edges;
    repeat (3) @(negedge clk);
    if (gated_edges - edges_before != 3) begin
      report($sformatf("%0d gated edges in 3 shift cycles", gated_edges - edges_before));
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    edges_before = gated_edges;
    repeat (3) @(negedge clk);
    if (gated_edges != edges_before) begin
      report("gated clock running with run and scan_en low");
    end
  endtask

  // SEQUENCE

  // Pauses: at the end of frame 1 (terms still being zeroed), in the middle of frame 3, and at
  // the end of frame 2 OVERLAP + 1 (slot rotation running).
  initial begin
    if (FRAMES <= PEAK_LOW) begin
      $fatal(1, "FRAMES must exceed %0d", PEAK_LOW);
    end
    void'($urandom(SEED));
    unknown_inputs = $test$plusargs("unknown_inputs");
    read_prototype();
    make_spectra();
    plan_inhibit();

    // The gated clock is stopped during reset, so the reset needs a falling edge of its own.
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    pause(3);

    for (int c = 0; c < 6; c++) begin
      cycle(1'b1, 1'b0, 0, 0);
    end

    for (int t = 0; t < FRAMES; t++) begin
      for (int n = 0; n < 32; n++) begin
        if (t == 3 && n == 17) begin
          pause(3);
        end
        if (holds_before(t, n)) begin
          hold_before(t);
        end
        apply_changes(t, n);
        cycle(1'b1, 1'b1, t, n);
      end
      if (t == 1) begin
        pause(5);
      end
      if (t == 2 * OVERLAP + 1) begin
        pause(11);
      end
    end

    for (int c = 0; c < LATENCY + 4; c++) begin
      cycle(1'b1, 1'b0, 0, 0);
    end
    pause(4);
    check_test_mode();

    if (checked != SAMPLES) begin
      report($sformatf("%0d of %0d samples came out", checked, SAMPLES));
    end

    // RESET WHILE INHIBITED

    // tx_inhibit stays high through the reset, so only the WOLA's own reset clears the
    // blanking. The whole stream then plays again from frame 0 with tx_inhibit low.
    if (tx_inhibit !== 1'b1 || tx_blank !== 1'b1) begin
      report($sformatf("stream ended with tx_inhibit %b tx_blank %b, expected both 1", tx_inhibit,
                       tx_blank));
    end
    #1 rst_n = 1'b0;
    #1;
    if (tx_blank !== 1'b0 || if_valid !== 1'b0) begin
      report($sformatf("tx_blank %b if_valid %b in reset", tx_blank, if_valid));
    end
    frame_blanked = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    tx_inhibit = 1'b0;
    replay = 1'b1;
    checked = 0;
    taken = 0;
    pause(3);

    for (int c = 0; c < 6; c++) begin
      cycle(1'b1, 1'b0, 0, 0);
    end

    for (int t = 0; t < FRAMES; t++) begin
      for (int n = 0; n < 32; n++) begin
        cycle(1'b1, 1'b1, t, n);
      end
    end

    for (int c = 0; c < LATENCY + 4; c++) begin
      cycle(1'b1, 1'b0, 0, 0);
    end
    if (checked != SAMPLES) begin
      report($sformatf("%0d of %0d samples came out after the reset", checked, SAMPLES));
    end
    if (saturation_reachable() && saturated == 0) begin
      report("no sample reached full scale");
    end else if (!saturation_reachable()) begin
      $display("the table cannot drive a sample to full scale");
    end
    $display("OVERLAP %0d, %0d frames, %0d samples checked, largest %0d, %0d at full scale,",
             OVERLAP, FRAMES, checked, largest, saturated);
    $display("%0d frames blanked, %0d changes of the blanking, %0d frames again after a reset",
             blanked_frames, blank_changes, FRAMES);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
