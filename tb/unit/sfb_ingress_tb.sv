`timescale 1ps/1ps

module sfb_ingress_tb;

  localparam int PKT_HALF   = 8000;   // 62.5 MHz
  localparam int CORE_HALF  = 4521;   // 110.592 MHz
  localparam int RESET_LOW  = 320000; // shortest legal reset
  localparam int RESETS     = 12;
  localparam int WORDS_AT_END = 400;

  // CLOCKS AND RESETS

  logic pkt_clk = 1'b0;
  logic core_clk = 1'b0;
  logic pkt_rst_port_n = 1'b0;
  logic core_rst_port_n = 1'b0;
  logic pkt_rst_n;
  logic core_rst_n;
  logic core_rst_pkt_n;
  int   seed;
  int   pkt_offset;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pkt_offset = $urandom_range(1, 2 * PKT_HALF - 1);
    #(pkt_offset);
    forever #(PKT_HALF) pkt_clk = ~pkt_clk;
  end

  always #(CORE_HALF) core_clk = ~core_clk;

  sfb_reset_sync u_pkt_reset (
    .clk       (pkt_clk),
    .rst_in_n  (pkt_rst_port_n),
    .test_mode (1'b0),
    .rst_out_n (pkt_rst_n)
  );

  sfb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_port_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  sfb_reset_sync u_pkt_core_reset (
    .clk       (pkt_clk),
    .rst_in_n  (core_rst_port_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_pkt_n)
  );

  // DUT

  logic [31:0] ing_data;
  logic        ing_valid;
  logic        ing_first;
  logic        ing_last;
  logic        ing_ready;
  logic        word_valid;
  logic [33:0] word;
  logic        word_pop;
  logic        pkt_down;

  sfb_ingress dut (
    .pkt_clk        (pkt_clk),
    .pkt_rst_n      (pkt_rst_n),
    .core_rst_pkt_n (core_rst_pkt_n),
    .ing_data       (ing_data),
    .ing_valid      (ing_valid),
    .ing_first      (ing_first),
    .ing_last       (ing_last),
    .ing_ready      (ing_ready),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .word_valid     (word_valid),
    .word           (word),
    .word_pop       (word_pop),
    .pkt_down       (pkt_down)
  );

  // SCOREBOARD

  int          errors;
  int          accepted;          // words taken by the FIFO so far
  int          popped;
  int          last_seq = -1;
  int          lost;
  logic [33:0] sent_word [int];
  time         accept_time [int];
  int          seq_of_data [bit [31:0]];
  time         reset_assert [$];
  time         reset_release [$];

  function automatic logic [31:0] data_of(input int seq);
    return 32'(seq) * 32'h9E37_79B1;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  // A gap in the sequence is legal only across one reset: the words lost were taken before
  // its release, and the word after the gap was taken after it was asserted.
  function automatic bit gap_allowed(input int after);
    for (int k = 0; k < reset_assert.size(); k++) begin
      if (accept_time[after - 1] < reset_release[k] && accept_time[after] > reset_assert[k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // FRAMER (pkt_clk)

  int  valid_percent = 70;
  int  seq_next;
  int  packet_left;

  task automatic load_word();
    logic first;
    logic last;
    first = packet_left == 0;
    if (first) begin
      packet_left = $urandom_range(1, 6);
    end else begin
      packet_left--;
    end
    last = packet_left == 0;
    ing_first <= first;
    ing_last  <= last;
    ing_data  <= data_of(seq_next);
  endtask

  initial begin
    ing_valid = 1'b0;
    packet_left = 0;
    seq_next = 0;
    load_word();
  end

  always @(posedge pkt_clk) begin
    if (ing_valid && ing_ready) begin
      sent_word[seq_next]       = {ing_first, ing_last, ing_data};
      accept_time[seq_next]     = $time;
      seq_of_data[ing_data]     = seq_next;
      accepted++;
      seq_next++;
      load_word();
      ing_valid <= ($urandom_range(0, 99) < valid_percent);
    end else if (!ing_valid) begin
      ing_valid <= ($urandom_range(0, 99) < valid_percent);
    end
  end

  // READER (core clock)

  int  pop_percent = 40;
  bit  pop_hold;

  always @(posedge core_clk) begin
    if (word_valid && word_pop) begin
      int seq;
      popped++;
      if (!seq_of_data.exists(word[31:0])) begin
        fail($sformatf("word %h was never sent", word));
      end else begin
        seq = seq_of_data[word[31:0]];
        if (sent_word[seq] !== word) begin
          fail($sformatf("word %0d reads %h, sent %h", seq, word, sent_word[seq]));
        end
        if (seq <= last_seq) begin
          fail($sformatf("word %0d again after %0d", seq, last_seq));
        end else begin
          if (seq != last_seq + 1) begin
            if (!gap_allowed(seq)) begin
              fail($sformatf("words %0d to %0d lost outside a reset", last_seq + 1, seq - 1));
            end
            lost += seq - last_seq - 1;
          end
          last_seq = seq;
        end
      end
    end
    word_pop <= !pop_hold && ($urandom_range(0, 99) < pop_percent);
  end

  initial begin
    word_pop = 1'b0;
  end

  // PORT RULES

  int  pkt_low_cycles;
  int  core_low_cycles;
  int  since_release = -1;        // pkt_clk cycles since the last release, until ready
  int  full_cycles;

  always @(posedge pkt_clk) begin
    pkt_low_cycles  = pkt_rst_port_n ? 0 : pkt_low_cycles + 1;
    core_low_cycles = core_rst_port_n ? 0 : core_low_cycles + 1;
    if (!pkt_rst_port_n && ing_ready) begin
      fail("ing_ready high during the ingress reset");
    end
    if (core_low_cycles > 5 && ing_ready) begin
      fail("ing_ready high during the core reset");
    end
    if (!pkt_rst_port_n || !core_rst_port_n) begin
      since_release = 0;
    end else if (since_release >= 0) begin
      if (ing_ready) begin
        since_release = -1;
      end else if (++since_release == 16) begin
        fail("ing_ready not back 16 cycles after a reset");
      end
    end else if (!ing_ready && ing_valid) begin
      full_cycles++;
    end
  end

  // Under a four-state simulator the control outputs must be known outside reset.
  always @(posedge pkt_clk) begin
    if (pkt_rst_n && $isunknown(ing_ready)) begin
      fail("ing_ready unknown");
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && $isunknown({word_valid, pkt_down})) begin
      fail("word_valid or pkt_down unknown");
    end
  end

  always @(posedge core_clk) begin
    if (pkt_low_cycles > 3 && !pkt_down && core_rst_n) begin
      fail("pkt_down low during the ingress reset");
    end
  end

  // SEQUENCE

  int fill_seen;

  task automatic fill_part_way();
    int target;
    int waited;
    target = $urandom_range(4, 13);
    waited = 0;
    pop_hold = 1'b1;
    while (accepted - popped - lost < target) begin
      @(posedge pkt_clk);
      if (++waited == 200) begin
        fail("FIFO does not fill");
        break;
      end
    end
    fill_seen = accepted - popped - lost;
    pop_hold = 1'b0;
    repeat ($urandom_range(0, 3)) @(posedge core_clk);
  endtask

  task automatic pulse_reset(input bit ingress_side);
    fill_part_way();
    #($urandom_range(0, 2 * PKT_HALF));
    reset_assert.push_back($time);
    if (ingress_side) begin
      pkt_rst_port_n = 1'b0;
    end else begin
      core_rst_port_n = 1'b0;
    end
    #(RESET_LOW);
    if (ingress_side) begin
      pkt_rst_port_n = 1'b1;
    end else begin
      core_rst_port_n = 1'b1;
    end
    reset_release.push_back($time);
    $display("%0t %s reset with %0d words held, %0d lost so far", $time,
             ingress_side ? "ingress" : "core", fill_seen, lost);
  endtask

  initial begin
    pop_hold = 1'b0;
    #(RESET_LOW);
    pkt_rst_port_n  = 1'b1;
    core_rst_port_n = 1'b1;
    reset_assert.push_back(0);
    reset_release.push_back($time);

    for (int i = 0; i < RESETS; i++) begin
      repeat ($urandom_range(50, 400)) @(posedge pkt_clk);
      pop_percent = (i % 3 == 2) ? 20 : 40 + 5 * (i % 4);
      pulse_reset(i % 2 == 0);
    end

    // Reader slower than the framer, so the FIFO runs full, then a drain.
    pop_percent = 15;
    repeat (WORDS_AT_END) @(posedge pkt_clk);
    valid_percent = 0;
    pop_percent = 100;
    repeat (200) @(posedge core_clk);

    if (last_seq != accepted - 1) begin
      fail($sformatf("%0d words taken, last one read is %0d", accepted, last_seq));
    end
    if (lost == 0) begin
      fail("no reset hit a word in flight");
    end
    if (full_cycles == 0) begin
      fail("the FIFO never ran full");
    end
    $display("words taken %0d, read %0d, lost at resets %0d, cycles full %0d", accepted, popped,
             lost, full_cycles);
    if (errors == 0) begin
      $display("UNIT PASS sfb_ingress");
      $finish;
    end else begin
      $display("UNIT FAIL sfb_ingress: %0d errors", errors);
      $fatal(1, "sfb_ingress");
    end
  end

  initial begin
    #(200_000_000);
    $display("UNIT FAIL sfb_ingress: time-out");
    $fatal(1, "sfb_ingress time-out");
  end

endmodule
