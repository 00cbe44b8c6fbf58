`timescale 1ns/1ps

module sfb_parser_tb;

  localparam real HALF = 4.521;
  localparam logic [2:0] TAG = 3'b101;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   seed;

  always #(HALF) clk = ~clk;

  // DUT

  logic         run;
  logic         word_valid;
  logic [33:0]  word;
  logic         word_pop;
  logic         pkt_down;
  logic [31:0]  cfg_enable;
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
  logic         rd_en;
  logic [4:0]   rd_carrier;
  logic [5:0]   rd_word;
  logic [31:0]  rd_data;

  sfb_parser dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .run              (run),
    .word_valid       (word_valid),
    .word             (word),
    .word_pop         (word_pop),
    .pkt_down         (pkt_down),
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

  sfb_playout playout (
    .clk        (clk),
    .rd_clk     (clk),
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

  // MODEL

  typedef struct {
    int          carrier;
    int          word;
    logic [31:0] data;
    bit          last;
  } write_t;

  int          errors;
  bit          model_payload;
  int          model_carrier;
  int          model_working;
  int          model_start;
  logic [15:0] model_time;
  int          model_commit [32];
  int          model_read [32];
  bit          model_enable [32];
  bit          model_rec_valid [32];
  logic [15:0] model_rec_time [32];
  int          model_rec_ptr [32];
  logic [31:0] model_memory [32][48];
  bit          model_written [32][48];
  int          model_count [4];        // full, bad, disabled, cut
  int          dut_count [4];
  write_t      expected_writes [$];
  int          outcome_seen [string];
  string       required [] = '{"bad tag", "header with last", "disabled carrier", "buffer full",
                               "cut by a new header", "cut by the ingress reset", "stray word",
                               "committed", "commit wraps", "record refused", "taken after the fetch",
                               "taken in the fetch cycle", "refused before the fetch",
                               "taken through a hold"};

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  function automatic void note(input string outcome);
    if (outcome_seen.exists(outcome)) begin
      outcome_seen[outcome]++;
    end else begin
      outcome_seen[outcome] = 1;
    end
  endfunction

  function automatic void model_word(input logic [33:0] value);
    logic        first;
    logic        last;
    logic [31:0] data;
    int          carrier;
    first = value[33];
    last  = value[32];
    data  = value[31:0];
    if (first) begin
      carrier = int'(data[31:27]);
      if (model_payload) begin
        model_count[3]++;
        note("cut by a new header");
      end
      model_payload = 1'b0;
      if (data[26:24] != TAG || last) begin
        model_count[1]++;
        note(last ? "header with last" : "bad tag");
      end else if (!model_enable[carrier]) begin
        model_count[2]++;
        note("disabled carrier");
      end else begin
        model_payload = 1'b1;
        model_carrier = carrier;
        model_working = model_commit[carrier];
        model_start   = model_commit[carrier];
        model_time    = data[15:0];
      end
    end else if (model_payload) begin
      if ((model_working - model_read[model_carrier] + 96) % 96 == 48) begin
        model_count[0]++;
        model_payload = 1'b0;
        note("buffer full");
      end else begin
        write_t w;
        w.carrier = model_carrier;
        w.word    = model_working % 48;
        w.data    = data;
        w.last    = last;
        expected_writes.push_back(w);
        model_memory[w.carrier][w.word]  = data;
        model_written[w.carrier][w.word] = 1'b1;
        model_working = (model_working + 1) % 96;
        if (last) begin
          if (model_working < model_commit[model_carrier]) begin
            note("commit wraps");
          end
          model_commit[model_carrier] = model_working;
          model_record(model_carrier);
          model_payload = 1'b0;
          note("committed");
        end
      end
    end else begin
      note("stray word");
    end
  endfunction

  // A completed packet takes its carrier's record when the record is free or is freed by a
  // fetch in the completion cycle. The stand-in resampler pulses its clear one cycle after the
  // fetch, clear_delay cycles after the completion, so a delay of 0 or 1 frees the record in time
  // and a delay of 2 frees it only after the packet has gone by.
  // With the data path held the fetch's cycle lasts until the resume, so the first packet of
  // waiting_carrier completed in the hold takes the record that the waiting clear frees.
  int waiting_carrier;

  function automatic void model_record(input int carrier);
    bit held;
    held = model_rec_valid[carrier];
    if (held && carrier == waiting_carrier) begin
      note("taken through a hold");
      waiting_carrier = -1;
      model_rec_time[carrier] = model_time;
      model_rec_ptr[carrier]  = model_start;
      return;
    end
    if (clear_delay == 2) begin
      model_rec_valid[carrier] = 1'b0;
      if (held) begin
        note("refused before the fetch");
      end
      return;
    end
    if (held && clear_delay < 0) begin
      note("record refused");
      return;
    end
    if (held) begin
      note(clear_delay == 0 ? "taken after the fetch" : "taken in the fetch cycle");
    end
    model_rec_valid[carrier] = 1'b1;
    model_rec_time[carrier]  = model_time;
    model_rec_ptr[carrier]   = model_start;
  endfunction

  // WORD SOURCE

  logic [33:0] source [$];
  int          gap_percent;

  task automatic send(input logic first, input logic last, input logic [31:0] data);
    source.push_back({first, last, data});
  endtask

  function automatic logic [31:0] header(input int carrier, input logic [15:0] stamp,
                                         input logic [2:0] tag = TAG);
    return {5'(carrier), tag, 8'($urandom), stamp};
  endfunction

  task automatic send_packet(input int carrier, input int payload_words,
                             input logic [2:0] tag = TAG);
    send(1'b1, payload_words == 0, header(carrier, 16'($urandom), tag));
    for (int i = 0; i < payload_words; i++) begin
      send(1'b0, i == payload_words - 1, $urandom);
    end
  endtask

  always @(negedge clk) begin
    if (source.size() > 0 && !pkt_down && $urandom_range(0, 99) >= gap_percent) begin
      word_valid <= 1'b1;
      word       <= source[0];
    end else begin
      word_valid <= 1'b0;
      word       <= 34'bx;
    end
  end

  always @(posedge clk) begin
    if (word_valid && word_pop) begin
      model_word(source.pop_front());
    end
  end

  // WRITE PORT CHECKS

  logic [6:0] commit_seen [32];
  logic [6:0] read_seen [32];
  int         clear_delay;
  int         clear_wait;
  int         clear_for;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      commit_seen[c] = commit_ptr_all[c*7 +: 7];
      read_seen[c]   = rd_ptr_all[c*7 +: 7];
    end
  end

  // A word on the write port must lie outside the committed words of its carrier.
  function automatic bit committed_word(input int carrier, input int word_index);
    int fill;
    int offset;
    fill   = (int'(commit_seen[carrier]) - int'(read_seen[carrier]) + 96) % 96;
    offset = (word_index - int'(read_seen[carrier]) % 48 + 48) % 48;
    return fill == 48 || offset < fill;
  endfunction

  always @(posedge clk) begin
    if (rst_n && wr_en) begin
      if (expected_writes.size() == 0) begin
        fail($sformatf("write of carrier %0d word %0d not expected", wr_carrier, wr_word));
      end else begin
        write_t w;
        w = expected_writes.pop_front();
        if (int'(wr_carrier) != w.carrier || int'(wr_word) != w.word || wr_data !== w.data) begin
          fail($sformatf("write %0d/%0d/%h, expected %0d/%0d/%h", wr_carrier, wr_word, wr_data,
                         w.carrier, w.word, w.data));
        end
      end
      if (committed_word(int'(wr_carrier), int'(wr_word))) begin
        fail($sformatf("write of committed word %0d of carrier %0d", wr_word, wr_carrier));
      end
    end
  end

  // Pulse a timestamp clear for the carrier of a last word clear_delay cycles after the one in
  // which the word is on the write port, which is the cycle whose edge commits it.
  always @(negedge clk) begin
    if (clear_delay >= 0) begin
      if (clear_wait < 0 && wr_en && expected_writes.size() > 0 && expected_writes[0].last) begin
        clear_wait = clear_delay;
        clear_for  = expected_writes[0].carrier;
      end
      if (clear_wait == 0) begin
        ts_clear         <= 1'b1;
        ts_clear_carrier <= 5'(clear_for);
      end else begin
        ts_clear <= 1'b0;
      end
      if (clear_wait >= 0) begin
        clear_wait--;
      end
    end
  end

  // Under a four-state simulator the control outputs must be known outside reset.
  always @(posedge clk) begin
    if (rst_n && $isunknown({word_pop, wr_en, ev_full, ev_bad, ev_disabled, ev_cut, ts_rec_valid,
                             commit_ptr_all})) begin
      fail("control output unknown");
    end
  end

  // EVENT COUNTS

  always @(posedge clk) begin
    if (rst_n) begin
      dut_count[0] += int'(ev_full);
      dut_count[1] += int'(ev_bad);
      dut_count[2] += int'(ev_disabled);
      dut_count[3] += int'(ev_cut);
    end
  end

  // READS THROUGH THE PLAYOUT PORT

  // The newest committed word is read in the cycle its commit shows, the first a fetch could.
  // Its data is due two edges after the read is issued.
  // Otherwise words queued by the sweeps are read back to back, and the address moves at random
  // while no read is issued.
  logic [6:0]  commit_last [32];
  bit          read_pending [2];
  logic [31:0] read_expected [2];
  int          early_reads;
  int          sweep_reads;
  int          sweep [$];

  always @(negedge clk) begin
    bit issued;
    if (read_pending[1] && rd_data !== read_expected[1]) begin
      fail($sformatf("read back %h, expected %h", rd_data, read_expected[1]));
    end
    read_pending[1]  = read_pending[0];
    read_expected[1] = read_expected[0];
    read_pending[0]  = 1'b0;
    issued = 1'b0;
    for (int c = 0; c < 32; c++) begin
      if (rst_n && commit_seen[c] != commit_last[c]) begin
        int w;
        w = (int'(commit_seen[c]) + 95) % 96 % 48;
        rd_carrier <= 5'(c);
        rd_word    <= 6'(w);
        read_expected[0] = model_memory[c][w];
        issued = 1'b1;
        early_reads++;
      end
      commit_last[c] = commit_seen[c];
    end
    if (!issued && sweep.size() > 0) begin
      int entry;
      entry = sweep.pop_front();
      rd_carrier <= 5'(entry / 48);
      rd_word    <= 6'(entry % 48);
      read_expected[0] = model_memory[entry / 48][entry % 48];
      issued = 1'b1;
      sweep_reads++;
    end
    if (!issued) begin
      rd_carrier <= 5'($urandom);
      rd_word    <= 6'($urandom_range(0, 47));
    end
    rd_en <= issued;
    read_pending[0] = issued;
  end

  task automatic sweep_carrier(input int carrier);
    for (int w = 0; w < 48; w++) begin
      if (model_written[carrier][w]) begin
        sweep.push_back(carrier * 48 + w);
      end
    end
  endtask

  // QUIET-TIME CHECKS

  task automatic drain();
    while (source.size() > 0) begin
      @(posedge clk);
    end
    repeat (6) @(posedge clk);
    @(negedge clk);
  endtask

  // Word w of carrier c sits in memory w mod 3 at {c, w div 3}.
  function automatic logic [31:0] macro_word(input int carrier, input int word_index);
    int address;
    address = carrier * 16 + word_index / 3;
    case (word_index % 3)
      0:       return playout.u_ram0.u_macro.mem[address];
      1:       return playout.u_ram1.u_macro.mem[address];
      default: return playout.u_ram2.u_macro.mem[address];
    endcase
  endfunction

  task automatic check_memory(input string where);
    for (int c = 0; c < 32; c++) begin
      for (int w = 0; w < 48; w++) begin
        if (model_written[c][w] && macro_word(c, w) !== model_memory[c][w]) begin
          fail($sformatf("%s: carrier %0d word %0d holds %h, model %h", where, c, w,
                         macro_word(c, w), model_memory[c][w]));
        end
      end
    end
  endtask

  task automatic check_state(input string where);
    for (int c = 0; c < 32; c++) begin
      if (int'(commit_seen[c]) != model_commit[c]) begin
        fail($sformatf("%s: carrier %0d commit %0d, model %0d", where, c, commit_seen[c],
                       model_commit[c]));
      end
      if (ts_rec_valid[c] !== model_rec_valid[c]) begin
        fail($sformatf("%s: carrier %0d record valid %b, model %b", where, c, ts_rec_valid[c],
                       model_rec_valid[c]));
      end
      if (model_rec_valid[c] && (ts_rec_time[c*16 +: 16] !== model_rec_time[c] ||
                                 int'(ts_rec_ptr[c*7 +: 7]) != model_rec_ptr[c])) begin
        fail($sformatf("%s: carrier %0d record %h/%0d, model %h/%0d", where, c,
                       ts_rec_time[c*16 +: 16], ts_rec_ptr[c*7 +: 7], model_rec_time[c],
                       model_rec_ptr[c]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (dut_count[i] != model_count[i]) begin
        fail($sformatf("%s: event %0d counted %0d, model %0d", where, i, dut_count[i],
                       model_count[i]));
      end
    end
    if (expected_writes.size() != 0) begin
      fail($sformatf("%s: %0d writes missing", where, expected_writes.size()));
    end
    check_memory(where);
    sweep_carrier($urandom_range(0, 31));
    sweep_carrier($urandom_range(0, 31));
    while (sweep.size() > 0) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic set_read(input int carrier, input int value);
    model_read[carrier] = value;
    rd_ptr_all[carrier*7 +: 7] = 7'(value);
  endtask

  task automatic consume_all(input int carrier);
    set_read(carrier, model_commit[carrier]);
  endtask

  task automatic set_enable(input int carrier, input bit value);
    model_enable[carrier] = value;
    cfg_enable[carrier]   = value;
  endtask

  task automatic pkt_reset();
    @(negedge clk);
    pkt_down = 1'b1;
    source.delete();
    @(posedge clk);
    if (model_payload) begin
      model_count[3]++;
      note("cut by the ingress reset");
    end
    model_payload = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    pkt_down = 1'b0;
  endtask

  task automatic timestamp_clear(input int carrier, input bit with_run);
    @(negedge clk);
    ts_clear         <= 1'b1;
    ts_clear_carrier <= 5'(carrier);
    run              <= with_run;
    @(negedge clk);
    ts_clear <= 1'b0;
    run      <= 1'b1;
    if (with_run) begin
      model_rec_valid[carrier] = 1'b0;
    end
  endtask

  // A fetch reaches the record and the data path is held from the next cycle, so the clear
  // stays on the port until the resume.
  task automatic hold_clear(input int carrier);
    @(negedge clk);
    ts_clear         <= 1'b1;
    ts_clear_carrier <= 5'(carrier);
    run              <= 1'b0;
    waiting_carrier  = carrier;
  endtask

  task automatic resume_clear();
    @(negedge clk);
    run <= 1'b1;
    @(negedge clk);
    ts_clear <= 1'b0;
    if (waiting_carrier >= 0) begin
      model_rec_valid[waiting_carrier] = 1'b0;
    end
    waiting_carrier = -1;
  endtask

  // SEQUENCE

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    run              = 1'b1;
    pkt_down         = 1'b0;
    cfg_enable       = '0;
    rd_ptr_all       = '0;
    ts_clear         = 1'b0;
    ts_clear_carrier = 5'd0;
    clear_delay      = -1;
    clear_wait       = -1;
    clear_for        = 0;
    waiting_carrier  = -1;
    gap_percent      = 30;
    rd_en            = 1'b0;
    rd_carrier       = 5'd0;
    rd_word          = 6'd0;
    for (int c = 0; c < 32; c++) begin
      model_commit[c] = 0;
      model_read[c]   = 0;
      model_enable[c] = 1'b0;
      commit_last[c]  = 7'd0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    check_state("after reset");

    // Every outcome of the packet table.
    set_enable(3, 1'b1);
    set_enable(9, 1'b1);
    send(1'b0, 1'b0, 32'h1111_1111);
    send(1'b0, 1'b1, 32'h2222_2222);
    send_packet(3, 4);
    send_packet(3, 2, 3'b100);
    send_packet(3, 0);
    send_packet(5, 3);
    send(1'b1, 1'b0, header(9, 16'h1234));
    send(1'b0, 1'b0, 32'hDEAD_0001);
    send_packet(9, 2);
    send(1'b1, 1'b0, header(9, 16'h4321));
    send(1'b0, 1'b0, 32'hDEAD_0002);
    send_packet(9, 3, 3'b001);
    send_packet(9, 1);
    drain();
    check_state("packet table");

    send(1'b1, 1'b0, header(3, 16'h5555));
    send(1'b0, 1'b0, 32'hCAFE_0001);
    send(1'b0, 1'b0, 32'hCAFE_0002);
    drain();
    pkt_reset();
    send(1'b0, 1'b1, 32'hCAFE_0003);
    send_packet(3, 2);
    drain();
    pkt_reset();
    check_state("ingress reset");

    // Fill carrier 3 to the brim: the packet that would overrun is dropped whole.
    set_read(3, model_commit[3]);
    for (int i = 0; i < 6; i++) begin
      send_packet(3, 7);
    end
    send_packet(3, 5);
    send_packet(3, 3);
    drain();
    check_state("full");
    set_read(3, (model_read[3] + 20) % 96);
    send_packet(3, 20);
    send_packet(3, 1);
    drain();
    check_state("full again");
    consume_all(3);

    // Back-to-back packets of one carrier, the next header right behind the last word.
    gap_percent = 0;
    for (int i = 0; i < 40; i++) begin
      send_packet(9, 1 + i % 5);
      if (i % 4 == 3) begin
        drain();
        consume_all(9);
      end
    end
    drain();
    check_state("back to back");
    consume_all(9);
    gap_percent = 30;

    // Timestamp records and their clears.
    send_packet(3, 2);
    drain();
    timestamp_clear(3, 1'b0);
    check_state("clear without run");
    timestamp_clear(3, 1'b1);
    check_state("clear with run");
    send_packet(3, 2);
    drain();
    check_state("record free");
    send_packet(3, 1);
    drain();
    check_state("record held");

    // A packet completed one cycle after, in and one cycle before the fetch that frees the
    // record, the clear following each fetch by one cycle.
    for (int delay = 0; delay <= 2; delay++) begin
      if (!model_rec_valid[3]) begin
        send_packet(3, 1);
        drain();
      end
      clear_delay = delay;
      send_packet(3, 2);
      drain();
      clear_delay = -1;
      ts_clear = 1'b0;
      check_state($sformatf("clear %0d cycles after the commit", delay));
    end
    consume_all(3);

    // A clear of carrier 3 waiting through a hold. Carrier 9's packet completes first and gets
    // no record, and the packet of carrier 3 behind it must take the one being freed.
    consume_all(9);
    if (!model_rec_valid[3]) begin
      send_packet(3, 1);
    end
    if (!model_rec_valid[9]) begin
      send_packet(9, 1);
    end
    drain();
    hold_clear(3);
    repeat (3) @(negedge clk);
    send_packet(9, 2);
    send_packet(3, 2);
    drain();
    resume_clear();
    check_state("clear waiting through a hold");
    consume_all(3);
    consume_all(9);

    // Random traffic over all carriers, the read pointers moving at quiet times.
    for (int c = 0; c < 32; c++) begin
      set_enable(c, $urandom_range(0, 9) != 0);
    end
    for (int round = 0; round < 60; round++) begin
      gap_percent = $urandom_range(0, 60);
      for (int i = 0; i < 12; i++) begin
        int kind;
        kind = $urandom_range(0, 99);
        if (kind < 80) begin
          send_packet($urandom_range(0, 31), $urandom_range(1, 12));
        end else if (kind < 85) begin
          send_packet($urandom_range(0, 31), 0);
        end else if (kind < 90) begin
          send_packet($urandom_range(0, 31), $urandom_range(1, 4), 3'($urandom_range(0, 4)));
        end else if (kind < 95) begin
          send(1'b1, 1'b0, header($urandom_range(0, 31), 16'($urandom)));
          send(1'b0, 1'b0, $urandom);
        end else begin
          send(1'b0, 1'($urandom), $urandom);
        end
      end
      drain();
      if (round % 10 == 9) begin
        pkt_reset();
      end
      check_state($sformatf("round %0d", round));
      for (int c = 0; c < 32; c++) begin
        int fill;
        fill = (model_commit[c] - model_read[c] + 96) % 96;
        if (fill > 0 && $urandom_range(0, 2) == 0) begin
          set_read(c, (model_read[c] + $urandom_range(1, fill)) % 96);
        end
      end
      if (round % 20 == 19) begin
        for (int c = 0; c < 32; c++) begin
          set_enable(c, $urandom_range(0, 9) != 0);
        end
      end
      if (round % 7 == 0) begin
        timestamp_clear($urandom_range(0, 31), 1'b1);
      end
    end
    drain();
    for (int c = 0; c < 32; c++) begin
      sweep_carrier(c);
    end
    check_state("end");

    foreach (outcome_seen[name]) begin
      $display("outcome %-24s %0d", name, outcome_seen[name]);
    end
    $display("reads right after a commit %0d, in sweeps %0d", early_reads, sweep_reads);
    foreach (required[i]) begin
      if (!outcome_seen.exists(required[i])) begin
        fail($sformatf("outcome '%s' never seen", required[i]));
      end
    end
    if (errors == 0) begin
      $display("UNIT PASS sfb_parser");
      $finish;
    end else begin
      $display("UNIT FAIL sfb_parser: %0d errors", errors);
      $fatal(1, "sfb_parser");
    end
  end

  initial begin
    #(5_000_000);
    $display("UNIT FAIL sfb_parser: time-out");
    $fatal(1, "sfb_parser time-out");
  end

endmodule
