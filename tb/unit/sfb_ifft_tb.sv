// Unit testbench of the IFFT and its output buffer against a bit-exact reference transform.
`timescale 1ns / 1ps

module sfb_ifft_tb;

  parameter int SEED = 1;

  localparam int FRAMES = 40;
  localparam int LATENCY = 59;       // lane_first to pair_first of the same frame
  localparam int LEAD_IN = 11;       // run cycles with lane_valid low before frame 0
  localparam int MAX_REPORTS = 20;
  localparam int TIMEOUT = 20000;

  // DUT

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        run = 1'b0;
  logic        lane_valid = 1'b0;
  logic        lane_first = 1'b0;
  logic [13:0] lane0_i = '0;
  logic [13:0] lane0_q = '0;
  logic [13:0] lane1_i = '0;
  logic [13:0] lane1_q = '0;
  logic        pair_valid;
  logic        pair_first;
  logic [13:0] pair_lo_i;
  logic [13:0] pair_lo_q;
  logic [13:0] pair_hi_i;
  logic [13:0] pair_hi_q;

  always #5 clk = !clk;

  sfb_ifft u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run        (run),
    .lane_valid (lane_valid),
    .lane_first (lane_first),
    .lane0_i    (lane0_i),
    .lane0_q    (lane0_q),
    .lane1_i    (lane1_i),
    .lane1_q    (lane1_q),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_lo_i  (pair_lo_i),
    .pair_lo_q  (pair_lo_q),
    .pair_hi_i  (pair_hi_i),
    .pair_hi_q  (pair_hi_q)
  );

  // REFERENCE ARITHMETIC

  longint quarter_table [257];

  function automatic longint rnd(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  function automatic void table_value(input int phase, output longint c, output longint s);
    int quadrant;
    int offset;
    quadrant = (phase >> 8) & 3;
    offset = phase & 255;
    case (quadrant)
      0: begin
        c = quarter_table[offset];
        s = quarter_table[256 - offset];
      end
      1: begin
        c = -quarter_table[256 - offset];
        s = quarter_table[offset];
      end
      2: begin
        c = -quarter_table[offset];
        s = -quarter_table[256 - offset];
      end
      default: begin
        c = quarter_table[256 - offset];
        s = -quarter_table[offset];
      end
    endcase
  endfunction

  function automatic int bit_reverse6(input int value);
    int result;
    result = 0;
    for (int b = 0; b < 6; b++) begin
      result |= ((value >> b) & 1) << (5 - b);
    end
    return result;
  endfunction

  // Radix-2 decimation in frequency with 18-bit values, then bit reversal and sat14.
  function automatic void reference_ifft(input int in_i [64], input int in_q [64],
                                         output int out_i [64], output int out_q [64]);
    longint re [64];
    longint im [64];
    for (int k = 0; k < 64; k++) begin
      re[k] = in_i[k];
      im[k] = in_q[k];
    end
    for (int stage = 0; stage < 6; stage++) begin
      int half;
      half = 32 >> stage;
      for (int block = 0; block < 64; block += 2 * half) begin
        for (int i = 0; i < half; i++) begin
          longint sum_re;
          longint sum_im;
          longint diff_re;
          longint diff_im;
          longint c;
          longint s;
          int top;
          int bottom;
          top = block + i;
          bottom = top + half;
          sum_re = re[top] + re[bottom];
          sum_im = im[top] + im[bottom];
          diff_re = re[top] - re[bottom];
          diff_im = im[top] - im[bottom];
          if (stage < 4) begin
            sum_re = rnd(sum_re, 1);
            sum_im = rnd(sum_im, 1);
            diff_re = rnd(diff_re, 1);
            diff_im = rnd(diff_im, 1);
          end
          table_value(16 * (i * 32 / half), c, s);
          re[top] = sat(sum_re, 18);
          im[top] = sat(sum_im, 18);
          re[bottom] = sat(rnd(diff_re * c - diff_im * s, 14), 18);
          im[bottom] = sat(rnd(diff_re * s + diff_im * c, 14), 18);
        end
      end
    end
    for (int n = 0; n < 64; n++) begin
      out_i[n] = int'(sat(re[bit_reverse6(n)], 14));
      out_q[n] = int'(sat(im[bit_reverse6(n)], 14));
    end
  endfunction

  // FRAMES

  int frame_i [FRAMES][64];
  int frame_q [FRAMES][64];
  int spectrum_i [FRAMES][64];
  int spectrum_q [FRAMES][64];
  int full_scale_frames = 0;

  function automatic int full_scale();
    return ($urandom_range(0, 1) == 1) ? 8191 : -8192;
  endfunction

  task automatic make_frames();
    for (int f = 0; f < FRAMES; f++) begin
      int kind;
      int tone;
      kind = f % 8;
      tone = $urandom_range(0, 63);
      for (int k = 0; k < 64; k++) begin
        case (kind)
          0: begin
            frame_i[f][k] = (k == tone) ? 8191 : 0;
            frame_q[f][k] = (k == tone) ? -8192 : 0;
          end
          1: begin
            frame_i[f][k] = (f % 16 == 1) ? 8191 : -8192;
            frame_q[f][k] = (f % 16 == 1) ? 8191 : -8192;
          end
          2: begin
            frame_i[f][k] = full_scale();
            frame_q[f][k] = full_scale();
          end
          3: begin
            // A tone at bin tone of the output at full scale drives every stage to its
            // largest values and the output into saturation.
            frame_i[f][k] = int'($rtoi(8191.0 * $cos(-2.0 * 3.14159265358979 * k * tone / 64.0)));
            frame_q[f][k] = int'($rtoi(8191.0 * $sin(-2.0 * 3.14159265358979 * k * tone / 64.0)));
          end
          4: begin
            frame_i[f][k] = $urandom_range(0, 127) - 64;
            frame_q[f][k] = $urandom_range(0, 127) - 64;
          end
          default: begin
            frame_i[f][k] = $urandom_range(0, 16383) - 8192;
            frame_q[f][k] = $urandom_range(0, 16383) - 8192;
          end
        endcase
      end
      reference_ifft(frame_i[f], frame_q[f], spectrum_i[f], spectrum_q[f]);
      for (int n = 0; n < 64; n++) begin
        if (spectrum_i[f][n] == 8191 || spectrum_i[f][n] == -8192) begin
          full_scale_frames++;
          break;
        end
      end
    end
  endtask

  // PAUSES

  // Run drops at two input frame ends, and once in mid-frame, so that the pipeline and
  // the output buffer hold state across a stop wherever it falls.
  function automatic int pause_length(input int run_cycle);
    int position;
    position = run_cycle - LEAD_IN;
    if (position == 5 * 32) begin
      return 7;
    end
    if (position == 12 * 32) begin
      return 1;
    end
    if (position == 21 * 32 + 13) begin
      return 3;
    end
    return 0;
  endfunction

  // STIMULUS AND CHECK

  int run_cycles = 0;
  int paused = 0;
  int pause_done = 0;
  int errors = 0;
  int reports = 0;
  int checked = 0;
  int expected_index = 0;
  int first_in_cycle = -1;
  int first_out_cycle = -1;
  bit started = 1'b0;

  task automatic report(input string text);
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("%0t: %s", $time, text);
    end
  endtask

  task automatic drive_lanes(input int index);
    if (index < LEAD_IN) begin
      lane_valid <= 1'b0;
      lane_first <= (index % 3) == 1;
      lane0_i <= 14'($urandom);
      lane0_q <= 14'($urandom);
      lane1_i <= 14'($urandom);
      lane1_q <= 14'($urandom);
    end else if (index < LEAD_IN + 32 * FRAMES) begin
      int f;
      int m;
      f = (index - LEAD_IN) / 32;
      m = (index - LEAD_IN) % 32;
      lane_valid <= 1'b1;
      lane_first <= m == 0;
      lane0_i <= 14'(frame_i[f][m]);
      lane0_q <= 14'(frame_q[f][m]);
      lane1_i <= 14'(frame_i[f][m + 32]);
      lane1_q <= 14'(frame_q[f][m + 32]);
    end else begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
    end
  endtask

  task automatic check_pair();
    int frame;
    int n;
    int lo_i;
    int lo_q;
    int hi_i;
    int hi_q;
    if (!started) begin
      if (pair_valid !== 1'b1) begin
        if (pair_first !== 1'b0 || pair_lo_i !== 0 || pair_lo_q !== 0 || pair_hi_i !== 0 || pair_hi_q !== 0) begin
          report("pair outputs not idle before the first frame");
        end
        return;
      end
      started = 1'b1;
      first_out_cycle = run_cycles;
    end
    if (expected_index >= 32 * FRAMES) begin
      return;
    end
    frame = expected_index / 32;
    n = expected_index % 32;
    lo_i = spectrum_i[frame][n];
    lo_q = spectrum_q[frame][n];
    hi_i = (frame > 0) ? spectrum_i[frame - 1][n + 32] : 0;
    hi_q = (frame > 0) ? spectrum_q[frame - 1][n + 32] : 0;
    if (pair_valid !== 1'b1) begin
      report($sformatf("pair_valid low at frame %0d pair %0d", frame, n));
    end
    if (pair_first !== (n == 0)) begin
      report($sformatf("pair_first %0b at frame %0d pair %0d", pair_first, frame, n));
    end
    if ($signed(pair_lo_i) !== lo_i || $signed(pair_lo_q) !== lo_q) begin
      report($sformatf("frame %0d X[%0d] = (%0d, %0d), expected (%0d, %0d)", frame, n,
                       $signed(pair_lo_i), $signed(pair_lo_q), lo_i, lo_q));
    end
    if ($signed(pair_hi_i) !== hi_i || $signed(pair_hi_q) !== hi_q) begin
      report($sformatf("frame %0d X[%0d] of the previous frame = (%0d, %0d), expected (%0d, %0d)",
                       frame, n + 32, $signed(pair_hi_i), $signed(pair_hi_q), hi_i, hi_q));
    end
    checked++;
    expected_index++;
  endtask

  // The lanes change only after a gated edge, as registers of the unit before would. A
  // pair is checked in each cycle that ends in a gated edge, where the next unit takes it.
  always @(negedge clk) begin
    bit run_next;
    if (rst_n) begin
      if (run) begin
        run_cycles++;
      end
      if (paused > 0) begin
        paused--;
        run_next = paused == 0;
      end else if (pause_done != run_cycles && pause_length(run_cycles) > 0) begin
        pause_done = run_cycles;
        paused = pause_length(run_cycles);
        run_next = 1'b0;
      end else begin
        run_next = 1'b1;
      end
      run <= run_next;
      drive_lanes(run_cycles);
      if (run_cycles == LEAD_IN && first_in_cycle < 0) begin
        first_in_cycle = run_cycles;
      end
      if (run_next) begin
        check_pair();
      end
    end
  end

  // SEQUENCE

  initial begin
    void'($urandom(SEED));
    for (int p = 0; p <= 256; p++) begin
      quarter_table[p] = longint'($floor(16384.0 * $cos(2.0 * 3.14159265358979323846 * p / 1024.0) + 0.5));
    end
    make_frames();
    #2 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    fork
      begin
        wait (expected_index == 32 * FRAMES);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        report("time-out before all pairs were seen");
      end
    join_any
    disable fork;
    if (first_out_cycle - first_in_cycle != LATENCY) begin
      report($sformatf("latency %0d run cycles, expected %0d", first_out_cycle - first_in_cycle,
                       LATENCY));
    end
    if (full_scale_frames == 0) begin
      report("no frame reached the saturation of the output");
    end
    $display("%0d frames, %0d pairs checked, %0d frames at full scale, latency %0d, %0d errors",
             FRAMES, checked, full_scale_frames, first_out_cycle - first_in_cycle, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
