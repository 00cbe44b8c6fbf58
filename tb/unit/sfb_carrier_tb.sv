// Carrier path testbench against a slot-by-slot reference model.
`timescale 1ns/1ps

module sfb_carrier_tb;

  localparam real HALF = 4.521;
  localparam int  LATENCY = 8;
  localparam int  FRAMES = 4000;
  localparam int  SLOTS = FRAMES * 32;
  localparam longint PHASE_ONE = 64'd1 << 24;
  localparam longint RATE_MAX = 64'd1 << 23;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   seed = 1;

  always #(HALF) clk = ~clk;

  // DUT

  logic         scan_en = 1'b0;
  logic         run = 1'b0;
  logic [4:0]   slot = '0;
  logic [31:0]  cfg_enable;
  logic [63:0]  cfg_mod;
  logic [191:0] cfg_bin;
  logic [767:0] cfg_rate;
  logic [511:0] cfg_fine;
  logic [5:0]   fill_target = '0;
  logic [3:0]   loop_kp = '0;
  logic [3:0]   loop_ki = '0;
  logic [3:0]   loop_kf = '0;
  logic [3:0]   loop_kt = '0;
  logic         fill_en = 1'b0;
  logic         ts_en = 1'b0;
  logic [223:0] commit_ptr_all;
  logic [31:0]  ts_rec_valid;
  logic [511:0] ts_rec_time;
  logic [223:0] ts_rec_ptr;
  logic         ts_clear;
  logic [4:0]   ts_clear_carrier;
  logic         rd_clk;
  logic         rd_en;
  logic [4:0]   rd_carrier;
  logic [5:0]   rd_word;
  logic [31:0]  rd_data;
  logic [223:0] rd_ptr_all;
  logic         smp_valid;
  logic         smp_enable;
  logic [4:0]   smp_carrier;
  logic         smp_parity;
  logic [5:0]   smp_bin;
  logic [13:0]  smp_i;
  logic [13:0]  smp_q;
  logic [9:0]   smp_phase;
  logic         ev_underflow;
  logic [4:0]   state_index = '0;
  logic [6:0]   state_fill;
  logic [15:0]  state_ts_err;

  sfb_carrier_path dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .slot             (slot),
    .cfg_enable       (cfg_enable),
    .cfg_mod          (cfg_mod),
    .cfg_bin          (cfg_bin),
    .cfg_rate         (cfg_rate),
    .cfg_fine         (cfg_fine),
    .fill_target      (fill_target),
    .loop_kp          (loop_kp),
    .loop_ki          (loop_ki),
    .loop_kf          (loop_kf),
    .loop_kt          (loop_kt),
    .fill_en          (fill_en),
    .ts_en            (ts_en),
    .commit_ptr_all   (commit_ptr_all),
    .ts_rec_valid     (ts_rec_valid),
    .ts_rec_time      (ts_rec_time),
    .ts_rec_ptr       (ts_rec_ptr),
    .ts_clear         (ts_clear),
    .ts_clear_carrier (ts_clear_carrier),
    .rd_clk           (rd_clk),
    .rd_en            (rd_en),
    .rd_carrier       (rd_carrier),
    .rd_word          (rd_word),
    .rd_data          (rd_data),
    .rd_ptr_all       (rd_ptr_all),
    .smp_valid        (smp_valid),
    .smp_enable       (smp_enable),
    .smp_carrier      (smp_carrier),
    .smp_parity       (smp_parity),
    .smp_bin          (smp_bin),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_phase        (smp_phase),
    .ev_underflow     (ev_underflow),
    .state_index      (state_index),
    .state_fill       (state_fill),
    .state_ts_err     (state_ts_err)
  );

  // ERRORS

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endfunction

  // CARRIER REGISTERS

  logic        enable [32];
  logic [1:0]  modulation [32];
  logic [5:0]  bin_number [32];
  logic [23:0] rate [32];
  logic [15:0] fine [32];

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      cfg_enable[c]         = enable[c];
      cfg_mod[c*2 +: 2]     = modulation[c];
      cfg_bin[c*6 +: 6]     = bin_number[c];
      cfg_rate[c*24 +: 24]  = rate[c];
      cfg_fine[c*16 +: 16]  = fine[c];
    end
  end

  // PLAYOUT MEMORY

  // Behavioural stand-in of the playout read port: address at one gated edge, data captured
  // at the next and held until the next capture.
  logic [31:0] memory [32][48];
  logic        read_pending = 1'b0;
  logic [31:0] macro_dout;

  always @(posedge rd_clk) begin
    read_pending <= rd_en;
    if (rd_en) begin
      if (rd_word >= 6'd48) begin
        fail($sformatf("read of word %0d", rd_word));
      end else begin
        macro_dout <= memory[rd_carrier][rd_word];
      end
    end
    if (read_pending) begin
      rd_data <= macro_dout;
    end
  end

  // PARSER STAND-IN

  logic [6:0]  commit [32];
  logic        record_valid [32];
  logic [15:0] record_time [32];
  logic [6:0]  record_ptr [32];

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      commit_ptr_all[c*7 +: 7] = commit[c];
      ts_rec_valid[c]          = record_valid[c];
      ts_rec_time[c*16 +: 16]  = record_time[c];
      ts_rec_ptr[c*7 +: 7]     = record_ptr[c];
    end
  end

  function automatic int dut_read_ptr(int c);
    return int'(rd_ptr_all[c*7 +: 7]);
  endfunction

  function automatic int dut_fill(int c);
    return (int'(commit[c]) - dut_read_ptr(c) + 96) % 96;
  endfunction

  // REFERENCE TABLES

  // Constellations and taps are read from the same generated tables that the design uses.
  int map_i [4][32];
  int map_q [4][32];
  int taps [16][4];

  logic [1:0]  table_mod;
  logic [4:0]  table_symbol;
  logic [13:0] table_i;
  logic [13:0] table_q;
  logic [3:0]  table_phase;
  logic [15:0] table_tap [4];

  sfb_mapper_rom u_table_mapper (
    .modulation (table_mod),
    .symbol     (table_symbol),
    .i          (table_i),
    .q          (table_q)
  );

  sfb_interp_rom u_table_taps (
    .phase (table_phase),
    .tap0  (table_tap[0]),
    .tap1  (table_tap[1]),
    .tap2  (table_tap[2]),
    .tap3  (table_tap[3])
  );

  task automatic read_tables();
    for (int m = 0; m < 4; m++) begin
      for (int s = 0; s < 32; s++) begin
        table_mod = 2'(m);
        table_symbol = 5'(s);
        #1;
        map_i[m][s] = int'($signed(table_i));
        map_q[m][s] = int'($signed(table_q));
      end
    end
    for (int p = 0; p < 16; p++) begin
      table_phase = 4'(p);
      #1;
      for (int k = 0; k < 4; k++) begin
        taps[p][k] = int'($signed(table_tap[k]));
      end
    end
  endtask

  // REFERENCE STATE

  longint ref_mu [32];
  longint ref_rate [32];
  longint ref_integ [32];
  int     ref_read [32];
  int     ref_index [32];
  bit     ref_present [32][4];
  int     ref_code [32][4];
  int     ref_phi [32];
  int     ref_ts_error [32];
  bit     ref_ts_new [32];       // measured since the carrier's last slot

  // Expected outputs, by run cycle of the slot.
  int     expect_carrier [SLOTS];
  bit     expect_enable [SLOTS];
  bit     expect_parity [SLOTS];
  int     expect_bin [SLOTS];
  int     expect_i [SLOTS];
  int     expect_q [SLOTS];
  int     expect_phase [SLOTS];
  bit     expect_underflow [SLOTS];
  bit     expect_clear [SLOTS];
  longint expect_rate [SLOTS];
  int     expect_read [SLOTS];
  int     expect_ts_error [SLOTS];

  // Pointers and timestamp errors as the register reads show them after the last gated edge.
  int     shown_read [32];
  int     shown_ts_error [32];

  // COVERAGE

  int count_records = 0;
  int count_enabled = 0;
  int count_fetch = 0;
  int count_underflow = 0;
  int count_ts_hit = 0;
  int count_flush = 0;
  int count_emptied = 0;
  int count_loop_slots = 0;
  int count_rate_moved = 0;
  int count_ts_term_clipped = 0;
  int count_integ_floor = 0;
  int count_rate_low = 0;
  int count_rate_high = 0;
  int count_saturated = 0;
  int count_pause = 0;
  int count_packets = 0;
  int count_modulation [4];
  int count_rate_checks = 0;
  int count_pulse_underflow = 0;
  int count_pulse_clear = 0;

  function automatic longint sat(longint value, int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top) begin
      return top;
    end else if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  // Whether any history can drive the interpolator sum out of the 14-bit range.
  function automatic bit saturation_reachable();
    for (int p = 0; p < 16; p++) begin
      for (int m = 0; m < 4; m++) begin
        longint top;
        top = 0;
        for (int k = 0; k < 4; k++) begin
          longint best;
          best = 0;
          for (int s = 0; s < (1 << (m + 2)); s++) begin
            longint term;
            term = longint'(taps[p][k]) * map_i[m][s];
            best = (term > best) ? term : best;
          end
          top += best;
        end
        if (((top + 8192) >>> 14) > 8191) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic int bits_of(int m);
    return m + 2;
  endfunction

  function automatic int symbols_of(int m);
    return 32 / (m + 2);
  endfunction

  // Reference of one carrier in its slot of run cycle r.
  function automatic void reference_slot(int c, int r);
    int     frame;
    int     fill;
    bit     loop_on;
    bit     active;
    longint step;
    longint error;
    longint error_new;
    longint floor;
    longint rate_next;
    longint sum;
    longint acc_i;
    longint acc_q;
    longint x_i;
    longint x_q;
    int     m;
    int     phase;
    bit     fetch;
    bit     clear;
    bit     underflow;

    frame = r / 32;
    m = int'(modulation[c]);
    fill = (int'(commit[c]) - ref_read[c] + 96) % 96;
    loop_on = fill_en || ts_en;
    active = enable[c] && loop_on;
    clear = 1'b0;
    underflow = 1'b0;

    // loop
    step = (frame == 0 || !loop_on) ? longint'(rate[c]) : ref_rate[c];
    error_new = ref_ts_new[c] ? ref_ts_error[c] : 0;
    ref_ts_new[c] = 1'b0;
    error = 0;
    if (active && fill_en) begin
      error = sat(error + sat(longint'(fill - int'(fill_target)) <<< loop_kf, 24), 24);
    end
    if (active && ts_en) begin
      longint ts_term;
      ts_term = error_new <<< loop_kt;
      if (ts_term != sat(ts_term, 24)) begin
        count_ts_term_clipped++;
      end
      error = sat(error + sat(ts_term, 24), 24);
    end
    if (active) begin
      floor = -(longint'(rate[c]) >>> 1);
      ref_integ[c] = sat(ref_integ[c] + (error >>> loop_ki), 24);
      if (ref_integ[c] < floor) begin
        ref_integ[c] = floor;
        count_integ_floor++;
      end
      count_loop_slots++;
    end else begin
      ref_integ[c] = 0;
    end
    rate_next = longint'(rate[c]) + (error >>> loop_kp) + ref_integ[c];
    if (rate_next < 0) begin
      rate_next = 0;
      count_rate_low++;
    end else if (rate_next > RATE_MAX) begin
      rate_next = RATE_MAX;
      count_rate_high++;
    end
    if (active && rate_next != longint'(rate[c])) begin
      count_rate_moved++;
    end
    ref_rate[c] = rate_next;

    // resampler, mapper and interpolator
    if (!enable[c]) begin
      if (fill != 0) begin
        count_emptied++;
      end
      ref_mu[c] = 0;
      ref_index[c] = 0;
      ref_read[c] = int'(commit[c]);
      ref_phi[c] = 0;
      for (int k = 0; k < 4; k++) begin
        ref_present[c][k] = 1'b0;
        ref_code[c][k] = 0;
      end
      if (record_valid[c]) begin
        clear = 1'b1;
        count_flush++;
      end
      x_i = 0;
      x_q = 0;
      phase = 0;
    end else begin
      sum = ref_mu[c] + step;
      fetch = sum >= PHASE_ONE;
      ref_mu[c] = sum % PHASE_ONE;
      if (fetch) begin
        bit present;
        int code;
        count_fetch++;
        present = 1'b0;
        code = 0;
        if (int'(commit[c]) == ref_read[c]) begin
          underflow = 1'b1;
          count_underflow++;
        end else begin
          logic [31:0] word;
          word = memory[c][ref_read[c] % 48];
          code = int'((word >> (bits_of(m) * ref_index[c])) & ((32'd1 << bits_of(m)) - 1));
          present = 1'b1;
          if (ref_index[c] == 0 && record_valid[c] && int'(record_ptr[c]) == ref_read[c]) begin
            ref_ts_error[c] = int'($signed(16'(frame - int'(record_time[c]))));
            ref_ts_new[c] = 1'b1;
            clear = 1'b1;
            count_ts_hit++;
          end
          ref_index[c]++;
          if (ref_index[c] == symbols_of(m)) begin
            ref_index[c] = 0;
            ref_read[c] = (ref_read[c] + 1) % 96;
          end
        end
        for (int k = 3; k > 0; k--) begin
          ref_present[c][k] = ref_present[c][k-1];
          ref_code[c][k] = ref_code[c][k-1];
        end
        ref_present[c][0] = present;
        ref_code[c][0] = code;
      end
      acc_i = 0;
      acc_q = 0;
      for (int k = 0; k < 4; k++) begin
        if (ref_present[c][k]) begin
          acc_i += longint'(taps[ref_mu[c] >> 20][k]) * map_i[m][ref_code[c][k]];
          acc_q += longint'(taps[ref_mu[c] >> 20][k]) * map_q[m][ref_code[c][k]];
        end
      end
      x_i = sat((acc_i + 8192) >>> 14, 14);
      x_q = sat((acc_q + 8192) >>> 14, 14);
      if (x_i != ((acc_i + 8192) >>> 14) || x_q != ((acc_q + 8192) >>> 14)) begin
        count_saturated++;
      end
      phase = ref_phi[c] >> 6;
      ref_phi[c] = (ref_phi[c] + int'(fine[c])) & 16'hFFFF;
      count_enabled++;
      count_modulation[m]++;
    end

    expect_carrier[r] = c;
    expect_enable[r] = enable[c];
    expect_parity[r] = frame[0];
    expect_bin[r] = int'(bin_number[c]);
    expect_i[r] = int'(x_i);
    expect_q[r] = int'(x_q);
    expect_phase[r] = phase;
    expect_underflow[r] = underflow;
    expect_clear[r] = clear;
    expect_rate[r] = rate_next;
    expect_read[r] = ref_read[c];
    expect_ts_error[r] = ref_ts_error[c];
  endfunction

  // CHECKS

  // edges is the number of gated edges so far, so the output registers hold what the last
  // one loaded.
  task automatic check_outputs(int edges);
    int r;

    r = edges - LATENCY;
    if (r < 0) begin
      if (smp_valid !== 1'b0) begin
        fail($sformatf("smp_valid %b before the pipeline is full", smp_valid));
      end
    end else begin
      if (smp_valid !== 1'b1) begin
        fail($sformatf("smp_valid %b for slot %0d", smp_valid, r));
      end
      if (int'(smp_carrier) != expect_carrier[r] || smp_enable !== expect_enable[r]
          || smp_parity !== expect_parity[r]) begin
        fail($sformatf("slot %0d record carrier %0d enable %b parity %b, expected %0d %b %b", r,
                       smp_carrier, smp_enable, smp_parity, expect_carrier[r], expect_enable[r],
                       expect_parity[r]));
      end
      if (int'($signed(smp_i)) != expect_i[r] || int'($signed(smp_q)) != expect_q[r]
          || int'(smp_phase) != expect_phase[r] || (expect_enable[r] && int'(smp_bin) != expect_bin[r])) begin
        fail($sformatf("slot %0d carrier %0d record i %0d q %0d phase %0d bin %0d, expected %0d %0d %0d %0d",
                       r, expect_carrier[r], $signed(smp_i), $signed(smp_q), smp_phase, smp_bin,
                       expect_i[r], expect_q[r], expect_phase[r], expect_bin[r]));
      end
    end

    r = edges - 2;
    if (r < 0) begin
      if (ev_underflow !== 1'b0 || ts_clear !== 1'b0 || rd_en !== 1'b0) begin
        fail("event before the first slot");
      end
    end else begin
      if (ev_underflow !== expect_underflow[r]) begin
        fail($sformatf("slot %0d carrier %0d ev_underflow %b, expected %b", r, expect_carrier[r],
                       ev_underflow, expect_underflow[r]));
      end
      if (ts_clear !== expect_clear[r] || (ts_clear && int'(ts_clear_carrier) != expect_carrier[r])) begin
        fail($sformatf("slot %0d carrier %0d ts_clear %b for %0d, expected %b", r, expect_carrier[r],
                       ts_clear, ts_clear_carrier, expect_clear[r]));
      end
    end

    r = edges - 5;
    if (r >= 0) begin
      if (longint'(dut.u_loops.rate_ring[5]) != expect_rate[r]) begin
        fail($sformatf("slot %0d carrier %0d next rate %0d, expected %0d", r, expect_carrier[r],
                       dut.u_loops.rate_ring[5], expect_rate[r]));
      end
      count_rate_checks++;
    end

    for (int c = 0; c < 32; c++) begin
      if (dut_read_ptr(c) != shown_read[c]) begin
        fail($sformatf("carrier %0d read pointer %0d, expected %0d", c, dut_read_ptr(c), shown_read[c]));
      end
    end
    if (int'(state_fill) != (int'(commit[state_index]) - shown_read[state_index] + 96) % 96) begin
      fail($sformatf("carrier %0d state_fill %0d", state_index, state_fill));
    end
    if (int'($signed(state_ts_err)) != shown_ts_error[state_index]) begin
      fail($sformatf("carrier %0d state_ts_err %0d, expected %0d", state_index, $signed(state_ts_err),
                     shown_ts_error[state_index]));
    end
  endtask

  // STIMULUS

  int  frame_now;
  bit  feeding [32];
  int  target_fill [32];
  int  pattern_count = 0;
  int  code_low;
  int  code_high;

  int  pattern_mod;

  // Carrier 30 plays the symbols of the least and greatest I in the order low, high, high,
  // low, in the modulation where they lie furthest apart, which drives the interpolator sum
  // past the 14-bit range.
  localparam int PATTERN_CARRIER = 30;

  function automatic logic [31:0] pattern_word();
    logic [31:0] word;
    int bits;
    bits = pattern_mod + 2;
    word = '0;
    for (int j = 0; j < 32 / bits; j++) begin
      for (int b = 0; b < bits; b++) begin
        word[bits*j + b] = ((pattern_count % 4 == 1 || pattern_count % 4 == 2) ? code_high : code_low) >> b;
      end
      pattern_count++;
    end
    return word;
  endfunction

  // A target of one sends a packet only into an empty buffer, so its record is always reached.
  function automatic int pick_target();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 5) begin
      return 1;
    end else if (choice < 7) begin
      return $urandom_range(2, 3);
    end
    return $urandom_range(4, 48);
  endfunction

  task automatic write_packet(int c, int words, int lateness);
    int pointer;

    pointer = int'(commit[c]);
    for (int k = 0; k < words; k++) begin
      memory[c][pointer % 48] = (c == PATTERN_CARRIER) ? pattern_word() : $urandom;
      pointer = (pointer + 1) % 96;
    end
    if (!record_valid[c]) begin
      record_valid[c] = 1'b1;
      record_time[c] = 16'(frame_now - lateness);
      record_ptr[c] = commit[c];
    end
    commit[c] = 7'(pointer);
    count_packets++;
  endtask

  // A record or pointer of carrier c may change unless its stage-1 read is still to come.
  task automatic feed(int edges);
    int c;
    int space;
    int words;
    int lateness;

    c = $urandom_range(0, 31);
    if (c == (edges + 31) % 32 || !enable[c] || !feeding[c]) begin
      return;
    end
    space = 48 - dut_fill(c);
    if (dut_fill(c) >= target_fill[c] || space == 0) begin
      return;
    end
    words = $urandom_range(1, space < 6 ? space : 6);
    lateness = ($urandom_range(0, 19) == 0) ? $urandom_range(0, 60000) - 30000 : $urandom_range(0, 60) - 20;
    write_packet(c, words, lateness);
  endtask

  task automatic configure_carrier(int c);
    int choice;

    modulation[c] = 2'($urandom_range(0, 3));
    bin_number[c] = 6'($urandom_range(0, 63));
    fine[c] = 16'($urandom);
    choice = $urandom_range(0, 9);
    case (choice)
      0: rate[c] = 24'h800000;
      1: rate[c] = 24'h7FFFFF;
      2: rate[c] = 24'h400000;
      3: rate[c] = 24'd1;
      4: rate[c] = 24'd0;
      5, 6: rate[c] = 24'($urandom_range(24'h600000, 24'h800000));
      default: rate[c] = 24'($urandom_range(1, 24'h800000));
    endcase
  endtask

  // The fill loop runs from the start for a while, so that the first frame's rate is
  // checked with a loop on.
  task automatic set_loop(int frame);
    if (frame < 100) begin
      fill_en = 1'b1;
      ts_en = 1'b0;
    end else if (frame < 300) begin
      fill_en = 1'b0;
      ts_en = 1'b0;
    end else if (frame < 1100) begin
      fill_en = 1'b1;
      ts_en = frame >= 700;
    end else if (frame < 1500) begin
      fill_en = 1'b0;
      ts_en = 1'b1;
    end else begin
      fill_en = 1'b0;
      ts_en = 1'b0;
    end
    fill_target = 6'($urandom_range(0, 63));
    loop_kp = 4'($urandom);
    loop_ki = 4'($urandom);
    loop_kf = 4'($urandom);
    loop_kt = 4'($urandom);
  endtask

  // MAIN

  initial begin
    int   edges;
    int   pause_left;
    bit   clear_pending;
    logic [4:0] clear_carrier;

    // The reset falls after time 0, as a gated clock gives the registers no edge to reset on.
    #1;
    rst_n = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    read_tables();

    for (int c = 0; c < 32; c++) begin
      enable[c] = (c % 7) != 5;
      configure_carrier(c);
      modulation[c] = 2'(c % 4);
      commit[c] = '0;
      record_valid[c] = 1'b0;
      record_time[c] = '0;
      record_ptr[c] = '0;
      feeding[c] = 1'b1;
      target_fill[c] = pick_target();
      ref_mu[c] = 0;
      ref_rate[c] = 0;
      ref_integ[c] = 0;
      ref_read[c] = 0;
      ref_index[c] = 0;
      ref_phi[c] = 0;
      ref_ts_error[c] = 0;
      ref_ts_new[c] = 1'b0;
      shown_read[c] = 0;
      shown_ts_error[c] = 0;
      for (int k = 0; k < 4; k++) begin
        ref_present[c][k] = 1'b0;
        ref_code[c][k] = 0;
      end
      for (int w = 0; w < 48; w++) begin
        memory[c][w] = $urandom;
      end
    end
    for (int m = 0; m < 4; m++) begin
      count_modulation[m] = 0;
    end
    pattern_mod = 0;
    for (int m = 0; m < 4; m++) begin
      int low;
      int high;
      low = 0;
      high = 0;
      for (int s = 0; s < (1 << (m + 2)); s++) begin
        if (map_i[m][s] < map_i[m][low]) begin
          low = s;
        end
        if (map_i[m][s] > map_i[m][high]) begin
          high = s;
        end
      end
      if (m == 0 || map_i[m][high] - map_i[m][low] > map_i[pattern_mod][code_high] - map_i[pattern_mod][code_low]) begin
        pattern_mod = m;
        code_low = low;
        code_high = high;
      end
    end
    enable[PATTERN_CARRIER] = 1'b1;
    modulation[PATTERN_CARRIER] = 2'(pattern_mod);
    rate[PATTERN_CARRIER] = 24'h800000;
    frame_now = 0;

    set_loop(0);

    // Packets committed before the data path starts.
    for (int c = 0; c < 32; c++) begin
      if (enable[c]) begin
        write_packet(c, $urandom_range(1, 12), 0);
      end
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    edges = 0;
    pause_left = 0;
    clear_pending = 1'b0;
    clear_carrier = '0;
    while (edges < SLOTS) begin
      @(negedge clk);
      frame_now = edges / 32;

      // Parser clear from the cycle before.
      if (clear_pending) begin
        record_valid[clear_carrier] = 1'b0;
      end

      // Slots whose state the register reads show after the last edge.
      if (edges >= 2) begin
        shown_ts_error[expect_carrier[edges-2]] = expect_ts_error[edges-2];
      end
      if (edges >= 4) begin
        shown_read[expect_carrier[edges-4]] = expect_read[edges-4];
      end

      // Frame timing: a pause at some frame ends, with the slot left at random meanwhile.
      if (pause_left > 0) begin
        pause_left--;
      end else if (edges % 32 == 0 && edges > 0 && run && $urandom_range(0, 29) == 0) begin
        pause_left = $urandom_range(1, 25);
        count_pause++;
      end
      run = pause_left == 0;
      slot = run ? 5'(edges % 32) : 5'($urandom);
      state_index = 5'($urandom);

      // Register writes, which may fall on any cycle.
      if (edges % 32 == 7 && frame_now % 25 == 0) begin
        set_loop(frame_now);
      end
      if (frame_now >= 100 && $urandom_range(0, 1999) == 0) begin
        int c;
        c = $urandom_range(0, 29);
        enable[c] = !enable[c];
        if (enable[c]) begin
          configure_carrier(c);
        end
      end
      if (edges % 32 == 0 && frame_now % 64 == 0) begin
        for (int c = 0; c < 32; c++) begin
          feeding[c] = $urandom_range(0, 5) != 0;
          target_fill[c] = pick_target();
        end
      end
      feed(edges);

      if (run) begin
        reference_slot(int'(slot), edges);
      end

      #0.1;
      check_outputs(edges);
      clear_pending = run && ts_clear;
      clear_carrier = ts_clear_carrier;
      if (run && ev_underflow) begin
        count_pulse_underflow++;
      end
      if (run && ts_clear) begin
        count_pulse_clear++;
      end
      if (run) begin
        edges++;
        count_records++;
      end
    end

    $display("slots %0d enabled %0d fetches %0d underflows %0d (pulses %0d) timestamp hits %0d",
             count_records, count_enabled, count_fetch, count_underflow, count_pulse_underflow,
             count_ts_hit);
    $display("records cleared on disable %0d buffers emptied on disable %0d", count_flush, count_emptied);
    $display("clears %0d loop slots %0d rates moved %0d rate checks %0d saturated %0d pauses %0d packets %0d",
             count_pulse_clear, count_loop_slots, count_rate_moved, count_rate_checks, count_saturated,
             count_pause, count_packets);
    $display("timestamp terms clipped %0d rates clamped low %0d high %0d integrator at its floor %0d",
             count_ts_term_clipped, count_rate_low, count_rate_high, count_integ_floor);
    $display("records by modulation %0d %0d %0d %0d", count_modulation[0], count_modulation[1],
             count_modulation[2], count_modulation[3]);
    if (!saturation_reachable()) begin
      $display("the tables keep every interpolator sum inside 14 bits, so saturation is not reached");
    end
    if (count_underflow < 20 || count_ts_hit < 100 || count_flush < 3 || count_emptied < 3 || count_pause < 5
        || (saturation_reachable() && count_saturated < 10)
        || count_rate_moved < 1000 || count_packets < 1000 || count_integ_floor < 100) begin
      fail("a case was not reached");
    end
    for (int m = 0; m < 4; m++) begin
      if (count_modulation[m] < 1000) begin
        fail($sformatf("modulation %0d reached %0d times", m, count_modulation[m]));
      end
    end
    if (errors == 0) begin
      $display("UNIT PASS sfb_carrier");
      $finish;
    end else begin
      $display("UNIT FAIL sfb_carrier: %0d errors", errors);
      $fatal(1, "sfb_carrier");
    end
  end

  initial begin
    #(20_000_000);
    $display("UNIT FAIL sfb_carrier: time-out");
    $fatal(1, "sfb_carrier time-out");
  end

endmodule
