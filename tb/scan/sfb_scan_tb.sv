`timescale 1ns/1ps

module sfb_scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam real PERIOD = 40.0;

  // CHAIN LENGTHS

  int length [CHAINS];
  int longest;
  int segment;
  int cycles;

  initial begin
    string path;
    int file;
    int index;
    int value;
    int count;
    bit seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL scan shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan shift: cannot open %s", path);
    end
    count = 0;
    while (!$feof(file)) begin
      int fields;
      fields = $fscanf(file, "%d %d\n", index, value);
      if (fields != 2 || index < 0 || index >= CHAINS || seen[index] || value < 1) begin
        $fatal(1, "FAIL scan shift: %s: line %0d not understood", path, count + 1);
      end
      seen[index] = 1'b1;
      length[index] = value;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "FAIL scan shift: %s names %0d chains, the block has %0d", path, count, CHAINS);
    end
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    segment = longest + MARGIN;
    cycles = 3 * segment;
  end

  // PATTERNS

  // Three segments, each longer than every chain: 0011 repeated, 0101 repeated, and a
  // single 1 among zeros. Each chain starts at its own phase and its single 1 at its own
  // place, so that two chains shorted together or swapped differ.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < segment) begin
      return logic'(((cycle + chain) >> 1) & 1);
    end else if (cycle < 2 * segment) begin
      return logic'((cycle + chain) & 1);
    end else begin
      return logic'(cycle == 2 * segment + 1 + 2 * chain);
    end
  endfunction

  // DESIGN

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire ing_ready;
  wire [15:0] if_i;
  wire [15:0] if_q;
  wire if_valid;
  wire if_frame;
  wire [7:0] ring_dout;
  wire ring_dout_strobe;

  // Test mode takes every root from scan_clk and every reset straight from its port, so
  // the functional clocks rest and the resets stay inactive.
  sfb dut (
    .samp_a           (1'b0),
    .samp_b           (1'b0),
    .pkt_clk          (1'b0),
    .ring_clk         (1'b0),
    .scan_clk         (scan_clk),
    .ing_data         (32'h0),
    .ing_valid        (1'b0),
    .ing_first        (1'b0),
    .ing_last         (1'b0),
    .ing_ready        (ing_ready),
    .if_i             (if_i),
    .if_q             (if_q),
    .if_valid         (if_valid),
    .if_frame         (if_frame),
    .frame_strobe     (1'b0),
    .ring_din         (8'h0),
    .ring_din_strobe  (1'b0),
    .ring_dout        (ring_dout),
    .ring_dout_strobe (ring_dout_strobe),
    .core_rst_n       (1'b1),
    .pkt_rst_n        (1'b1),
    .ring_rst_n       (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SHIFT

  // scan_in changes at the falling edge and scan_out is read a quarter period before the
  // rising edge, so that cycle k reads what entered length cycles before.
  int mismatches [CHAINS];
  int first_wrong [CHAINS];
  int ones [CHAINS];

  initial begin
    int failed;

    #1;
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      first_wrong[chain] = -1;
      ones[chain] = 0;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = cycle - length[chain];
        if (entered >= 0) begin
          if (scan_out[chain] !== pattern(chain, entered)) begin
            if (mismatches[chain] == 0) begin
              first_wrong[chain] = cycle;
            end
            mismatches[chain]++;
          end
          if (entered >= 2 * segment && scan_out[chain] === 1'b1) begin
            ones[chain]++;
          end
        end
      end
      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end

    // RESULTS

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && ones[chain] == 1) begin
        $display("PASS scan chain %0d: %0d bits shifted through %0d flops", chain,
                 cycles - length[chain], length[chain]);
      end else begin
        $display("FAIL scan chain %0d: %0d of %0d bits wrong, first at cycle %0d; single 1 seen %0d times",
                 chain, mismatches[chain], cycles - length[chain], first_wrong[chain], ones[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    end
    $display("PASS scan shift: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
