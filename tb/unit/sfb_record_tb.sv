`timescale 1ns/1ps

module sfb_record_tb;

  localparam real HALF = 4.521;
  localparam int  CARRIER = 5;
  localparam int  MOD_32APSK = 3;
  localparam logic [23:0] RATE = 24'h800000;
  localparam logic [2:0]  TAG = 3'b101;

  // At half a symbol a frame and six symbols a word, A's symbol 0 is fetched in frame 1 and
  // B's in frame 13. The stamps give A an error of 14270 and B one of -13737.
  localparam int FRAME_A = 1;
  localparam int FRAME_B = 13;
  localparam int ERROR_A = 14270;
  localparam int ERROR_B = -13737;
  localparam logic [15:0] STAMP_A = 16'(FRAME_A - ERROR_A);
  localparam logic [15:0] STAMP_B = 16'(FRAME_B - ERROR_B);

  // CLOCK

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(HALF) clk = ~clk;

  // DUT

  logic         run = 1'b0;
  logic [4:0]   slot = '0;
  logic         word_valid = 1'b0;
  logic [33:0]  word = '0;
  logic         word_pop;
  logic [31:0]  cfg_enable;
  logic [63:0]  cfg_mod;
  logic [191:0] cfg_bin;
  logic [767:0] cfg_rate;
  logic [511:0] cfg_fine;
  logic [223:0] rd_ptr_all;
  logic [223:0] commit_ptr_all;
  logic         wr_en;
  logic [4:0]   wr_carrier;
  logic [5:0]   wr_word;
  logic [31:0]  wr_data;
  logic [31:0]  ts_rec_valid;
  logic [511:0] ts_rec_time;
  logic [223:0] ts_rec_ptr;
  logic         ts_clear;
  logic [4:0]   ts_clear_carrier;
  logic         ev_full;
  logic         ev_bad;
  logic         ev_disabled;
  logic         ev_cut;
  logic         rd_clk;
  logic         rd_en;
  logic [4:0]   rd_carrier;
  logic [5:0]   rd_word;
  logic [31:0]  rd_data;
  logic         smp_valid;
  logic         smp_enable;
  logic [4:0]   smp_carrier;
  logic         smp_parity;
  logic [5:0]   smp_bin;
  logic [13:0]  smp_i;
  logic [13:0]  smp_q;
  logic [9:0]   smp_phase;
  logic         ev_underflow;
  logic [6:0]   state_fill;
  logic [15:0]  state_ts_err;

  always_comb begin
    cfg_enable = '0;
    cfg_mod = '0;
    cfg_bin = '0;
    cfg_rate = '0;
    cfg_fine = '0;
    cfg_enable[CARRIER] = 1'b1;
    cfg_mod[CARRIER*2 +: 2] = 2'(MOD_32APSK);
    cfg_bin[CARRIER*6 +: 6] = 6'd9;
    cfg_rate[CARRIER*24 +: 24] = RATE;
  end

  sfb_parser u_parser (
    .clk              (clk),
    .rst_n            (rst_n),
    .run              (run),
    .word_valid       (word_valid),
    .word             (word),
    .word_pop         (word_pop),
    .pkt_down         (1'b0),
    .cfg_enable       (cfg_enable),
    .rd_ptr_all       (rd_ptr_all),
    .commit_ptr_all   (commit_ptr_all),
    .wr_en            (wr_en),
    .wr_carrier       (wr_carrier),
    .wr_word          (wr_word),
    .wr_data          (wr_data),
    .ts_rec_valid     (ts_rec_valid),
    .ts_rec_time      (ts_rec_time),
    .ts_rec_ptr       (ts_rec_ptr),
    .ts_clear         (ts_clear),
    .ts_clear_carrier (ts_clear_carrier),
    .ev_full          (ev_full),
    .ev_bad           (ev_bad),
    .ev_disabled      (ev_disabled),
    .ev_cut           (ev_cut)
  );

  sfb_playout u_playout (
    .clk        (clk),
    .rd_clk     (rd_clk),
    .test_mode  (1'b0),
    .wr_en      (wr_en),
    .wr_carrier (wr_carrier),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_carrier (rd_carrier),
    .rd_word    (rd_word),
    .rd_data    (rd_data)
  );

  sfb_carrier_path u_carrier_path (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .run              (run),
    .slot             (slot),
    .cfg_enable       (cfg_enable),
    .cfg_mod          (cfg_mod),
    .cfg_bin          (cfg_bin),
    .cfg_rate         (cfg_rate),
    .cfg_fine         (cfg_fine),
    .fill_target      (6'd24),
    .loop_kp          (4'd0),
    .loop_ki          (4'd0),
    .loop_kf          (4'd0),
    .loop_kt          (4'd0),
    .fill_en          (1'b0),
    .ts_en            (1'b0),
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
    .state_index      (5'(CARRIER)),
    .state_fill       (state_fill),
    .state_ts_err     (state_ts_err)
  );

  // ERRORS

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endfunction

  // PROBES

  // The fetch that takes symbol 0 of A's word (buffer word 0) is seen in its stage-1 cycle, and
  // B's completion in the cycle whose edge moves the commit pointer past B.
  longint cycle = -1;
  longint fetch_cycle;
  longint commit_cycle;
  logic [6:0] commit_before;

  always @(negedge clk) begin
    logic [6:0] commit_now;
    if (run) begin
      cycle++;
    end
    if (u_carrier_path.stage_valid[0] && u_carrier_path.carrier_s1 == 5'(CARRIER)
        && u_carrier_path.u_resampler.take_s1 && u_carrier_path.u_resampler.index_s1 == 4'd0
        && u_carrier_path.read_ptr_s1 == 7'd0) begin
      fetch_cycle = cycle;
    end
    commit_now = commit_ptr_all[CARRIER*7 +: 7];
    if (commit_now == 7'd2 && commit_before != 7'd2) begin
      commit_cycle = cycle - 1;
    end
    commit_before = commit_now;
  end

  // STIMULUS

  function automatic logic [33:0] header(input logic [15:0] stamp);
    return {2'b10, 5'(CARRIER), TAG, 8'h00, stamp};
  endfunction

  task automatic put_word(input logic [33:0] value);
    @(negedge clk);
    word_valid = 1'b1;
    word = value;
    @(negedge clk);
    word_valid = 1'b0;
    word = '0;
  endtask

  // A word presented in cycle k is registered at the end of k, written in k + 1 and committed
  // at the end of k + 2, so B's last word goes in two cycles ahead of its completion.
  task automatic scenario(input int offset);
    longint fetch_aim;
    longint last_word_cycle;
    int want_early;
    int want_late;
    string name;

    name = offset < 0 ? "one cycle before the fetch" : offset == 0 ? "in the fetch cycle" :
           "one cycle after the fetch";
    run = 1'b0;
    slot = '0;
    cycle = -1;
    fetch_cycle = -1;
    commit_cycle = -1;
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    commit_before = commit_ptr_all[CARRIER*7 +: 7];

    // A before the start
    put_word(header(STAMP_A));
    put_word({2'b01, 32'h0ABC_DEF1});
    repeat (6) @(negedge clk);

    // Stage 1 of carrier c in frame t is run cycle 32 t + c + 1.
    fetch_aim = 32 * FRAME_A + CARRIER + 1;
    last_word_cycle = fetch_aim + offset - 2;
    while (cycle < 32 * 24) begin
      @(negedge clk);
      slot = 5'((cycle + 1) % 32);
      run = 1'b1;
      word_valid = 1'b0;
      word = '0;
      if (cycle + 1 == last_word_cycle - 1) begin
        word_valid = 1'b1;
        word = header(STAMP_B);
      end else if (cycle + 1 == last_word_cycle) begin
        word_valid = 1'b1;
        word = {2'b01, 32'h1357_9BDF};
      end
      if (cycle + 1 == 32 * 6 + 16) begin
        #1;
        if (int'($signed(state_ts_err)) != ERROR_A) begin
          fail($sformatf("B %s: error %0d after A's first fetch, expected A's %0d", name,
                         $signed(state_ts_err), ERROR_A));
        end
      end
    end

    want_late = offset < 0 ? ERROR_A : ERROR_B;
    #1;
    $display("B completed %s: fetch in cycle %0d, completion in cycle %0d, error %0d, expected %0d", name,
             fetch_cycle, commit_cycle, $signed(state_ts_err), want_late);
    if (fetch_cycle != fetch_aim || commit_cycle - fetch_cycle != offset) begin
      fail($sformatf("B %s: fetch in cycle %0d and completion in %0d, aimed at %0d and %0d", name,
                     fetch_cycle, commit_cycle, fetch_aim, fetch_aim + offset));
    end
    if (int'($signed(state_ts_err)) != want_late) begin
      fail($sformatf("B %s: error %0d in frame 24, expected %0d", name, $signed(state_ts_err), want_late));
    end
    if (state_fill != 7'd0) begin
      fail($sformatf("B %s: fill %0d at the end, expected 0", name, state_fill));
    end
  endtask

  initial begin
    scenario(-1);
    scenario(0);
    scenario(1);
    if (errors == 0) begin
      $display("UNIT PASS sfb_record");
      $finish;
    end else begin
      $display("UNIT FAIL sfb_record: %0d errors", errors);
      $fatal(1, "sfb_record");
    end
  end

  initial begin
    #(2_000_000);
    $display("UNIT FAIL sfb_record: time-out");
    $fatal(1, "sfb_record time-out");
  end

endmodule
