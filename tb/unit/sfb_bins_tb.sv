// Unit testbench of the bin buffer and its rotation against a bit-exact reference.
`timescale 1ns / 1ps

module sfb_bins_tb;

  parameter int SEED = 1;

  localparam int FRAMES = 24;
  localparam int LATENCY = 4;        // record of carrier 31 to lane_first
  localparam int LEAD_IN = 9;        // run cycles with smp_valid low before frame 0
  localparam int MAX_REPORTS = 20;
  localparam int TIMEOUT = 5000;

  // DUT

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        run = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_enable = 1'b0;
  logic [4:0]  smp_carrier = '0;
  logic        smp_parity = 1'b0;
  logic [5:0]  smp_bin = '0;
  logic [13:0] smp_i = '0;
  logic [13:0] smp_q = '0;
  logic [9:0]  smp_phase = '0;
  logic        lane_valid;
  logic        lane_first;
  logic [13:0] lane0_i;
  logic [13:0] lane0_q;
  logic [13:0] lane1_i;
  logic [13:0] lane1_q;

  always #5 clk = !clk;

  sfb_bins u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .run         (run),
    .smp_valid   (smp_valid),
    .smp_enable  (smp_enable),
    .smp_carrier (smp_carrier),
    .smp_parity  (smp_parity),
    .smp_bin     (smp_bin),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_phase   (smp_phase),
    .lane_valid  (lane_valid),
    .lane_first  (lane_first),
    .lane0_i     (lane0_i),
    .lane0_q     (lane0_q),
    .lane1_i     (lane1_i),
    .lane1_q     (lane1_q)
  );

  // REFERENCE ARITHMETIC

  longint quarter_table [257];

  function automatic longint rnd14(input longint value);
    return (value + 64'sd8192) >>> 14;
  endfunction

  function automatic int sat14(input longint value);
    if (value > 8191) begin
      return 8191;
    end
    if (value < -8192) begin
      return -8192;
    end
    return int'(value);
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

  // RECORDS

  // One record a slot, carrier n in slot n. Each frame has its own enables and bins,
  // with bins drawn from a small set so that carriers share them, and some frames with
  // carrier 31 or every carrier disabled.
  int record_enable [FRAMES][32];
  int record_bin [FRAMES][32];
  int record_i [FRAMES][32];
  int record_q [FRAMES][32];
  int record_phase [FRAMES][32];
  int lane_i [FRAMES][64];
  int lane_q [FRAMES][64];
  int shared_bins = 0;
  int saturated = 0;
  int odd_turns = 0;

  function automatic int sample_value();
    case ($urandom_range(0, 3))
      0: return -8192;
      1: return 8191;
      default: return $urandom_range(0, 16383) - 8192;
    endcase
  endfunction

  task automatic make_records();
    for (int t = 0; t < FRAMES; t++) begin
      int owner [64];
      int spread;
      spread = (t % 3 == 0) ? 12 : 64;
      for (int k = 0; k < 64; k++) begin
        owner[k] = -1;
      end
      for (int c = 0; c < 32; c++) begin
        record_enable[t][c] = ($urandom_range(0, 3) != 0) && (t % 7 != 5);
        if (c == 31 && t % 4 == 2) begin
          record_enable[t][c] = 0;
        end
        record_bin[t][c] = $urandom_range(0, spread - 1);
        record_i[t][c] = sample_value();
        record_q[t][c] = sample_value();
        record_phase[t][c] = $urandom_range(0, 1023);
        if (record_enable[t][c] != 0) begin
          if (owner[record_bin[t][c]] >= 0) begin
            shared_bins++;
          end
          owner[record_bin[t][c]] = c;
        end
      end
      for (int k = 0; k < 64; k++) begin
        lane_i[t][k] = 0;
        lane_q[t][k] = 0;
        if (owner[k] >= 0) begin
          longint c;
          longint s;
          longint re;
          longint im;
          int theta;
          theta = record_phase[t][owner[k]];
          if ((k % 2 == 1) && (t % 2 == 1)) begin
            theta = (theta + 512) % 1024;
            odd_turns++;
          end
          table_value(theta, c, s);
          re = rnd14(record_i[t][owner[k]] * c - record_q[t][owner[k]] * s);
          im = rnd14(record_i[t][owner[k]] * s + record_q[t][owner[k]] * c);
          lane_i[t][k] = sat14(re);
          lane_q[t][k] = sat14(im);
          if (lane_i[t][k] != re || lane_q[t][k] != im) begin
            saturated++;
          end
        end
      end
    end
  endtask

  // PAUSES

  function automatic int pause_length(input int run_cycle);
    int position;
    position = run_cycle - LEAD_IN;
    if (position == 3 * 32) begin
      return 5;
    end
    if (position == 10 * 32 + 17) begin
      return 2;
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
  int last_record_cycle = -1;
  int first_lane_cycle = -1;
  bit started = 1'b0;

  task automatic report(input string text);
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("%0t: %s", $time, text);
    end
  endtask

  task automatic drive_record(input int index);
    if (index >= LEAD_IN && index < LEAD_IN + 32 * FRAMES) begin
      int t;
      int c;
      t = (index - LEAD_IN) / 32;
      c = (index - LEAD_IN) % 32;
      smp_valid <= 1'b1;
      smp_enable <= record_enable[t][c] != 0;
      smp_carrier <= 5'(c);
      smp_parity <= t % 2 == 1;
      smp_bin <= 6'(record_bin[t][c]);
      smp_i <= 14'(record_i[t][c]);
      smp_q <= 14'(record_q[t][c]);
      smp_phase <= 10'(record_phase[t][c]);
      if (t == 0 && c == 31) begin
        last_record_cycle = index;
      end
    end else begin
      // Idle records carry carrier 31 and an enable, which must start and write nothing.
      smp_valid <= 1'b0;
      smp_enable <= 1'b1;
      smp_carrier <= 5'd31;
      smp_parity <= 1'($urandom);
      smp_bin <= 6'($urandom);
      smp_i <= 14'($urandom);
      smp_q <= 14'($urandom);
      smp_phase <= 10'($urandom);
    end
  endtask

  task automatic check_lanes();
    int t;
    int m;
    if (!started) begin
      if (lane_valid !== 1'b1) begin
        if (lane_first !== 1'b0 || lane0_i !== 0 || lane0_q !== 0 || lane1_i !== 0 || lane1_q !== 0) begin
          report("lane outputs not idle before the first frame");
        end
        return;
      end
      started = 1'b1;
      first_lane_cycle = run_cycles;
    end
    if (expected_index >= 32 * FRAMES) begin
      return;
    end
    t = expected_index / 32;
    m = expected_index % 32;
    if (lane_valid !== 1'b1) begin
      report($sformatf("lane_valid low at frame %0d lane %0d", t, m));
    end
    if (lane_first !== (m == 0)) begin
      report($sformatf("lane_first %0b at frame %0d lane %0d", lane_first, t, m));
    end
    if ($signed(lane0_i) !== lane_i[t][m] || $signed(lane0_q) !== lane_q[t][m]) begin
      report($sformatf("frame %0d bin %0d = (%0d, %0d), expected (%0d, %0d)", t, m,
                       $signed(lane0_i), $signed(lane0_q), lane_i[t][m], lane_q[t][m]));
    end
    if ($signed(lane1_i) !== lane_i[t][m + 32] || $signed(lane1_q) !== lane_q[t][m + 32]) begin
      report($sformatf("frame %0d bin %0d = (%0d, %0d), expected (%0d, %0d)", t, m + 32,
                       $signed(lane1_i), $signed(lane1_q), lane_i[t][m + 32], lane_q[t][m + 32]));
    end
    checked++;
    expected_index++;
  endtask

  // Records change only after a gated edge, as registers of the carrier path would. The
  // lanes are checked in each cycle that ends in a gated edge.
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
      drive_record(run_cycles);
      if (run_next) begin
        check_lanes();
      end
    end
  end

  // SEQUENCE

  initial begin
    void'($urandom(SEED));
    for (int p = 0; p <= 256; p++) begin
      quarter_table[p] = longint'($floor(16384.0 * $cos(2.0 * 3.14159265358979323846 * p / 1024.0) + 0.5));
    end
    make_records();
    #2 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    fork
      begin
        wait (expected_index == 32 * FRAMES);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        report("time-out before all lanes were seen");
      end
    join_any
    disable fork;
    if (first_lane_cycle - last_record_cycle != LATENCY) begin
      report($sformatf("latency %0d run cycles, expected %0d", first_lane_cycle - last_record_cycle,
                       LATENCY));
    end
    if (shared_bins == 0 || saturated == 0 || odd_turns == 0) begin
      report("the records did not cover shared bins, saturation and the half turn");
    end
    $display("%0d frames, %0d lane pairs checked, %0d shared bins, %0d saturated, %0d half turns, latency %0d, %0d errors",
             FRAMES, checked, shared_bins, saturated, odd_turns, first_lane_cycle - last_record_cycle, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
