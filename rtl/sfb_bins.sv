// Double-buffered 64-bin buffer that feeds the IFFT lanes with rotated carrier samples.
module sfb_bins (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        smp_valid,
  input  logic        smp_enable,
  input  logic [4:0]  smp_carrier,
  input  logic        smp_parity,
  input  logic [5:0]  smp_bin,
  input  logic [13:0] smp_i,
  input  logic [13:0] smp_q,
  input  logic [9:0]  smp_phase,
  output logic        lane_valid,
  output logic        lane_first,
  output logic [13:0] lane0_i,
  output logic [13:0] lane0_q,
  output logic [13:0] lane1_i,
  output logic [13:0] lane1_q
);

  // CLOCK GATE

  logic gclk;

  sfb_clock_gate u_gate (
    .clk     (clk),
    .en      (run),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ROTATION

  // Each sample is rotated once, as it is written, rather than twice per read on the
  // lanes. The phase and the frame parity of a record are those of the frame that its
  // bank holds, so the stored word is exactly the lane value and one rotator serves both
  // lanes. The half turn stands for (-1)^(k t) of an odd bin in an odd frame.
  logic [9:0]         theta;
  logic signed [14:0] rotated_i;
  logic signed [14:0] rotated_q;

  assign theta = {smp_phase[9] ^ (smp_bin[0] & smp_parity), smp_phase[8:0]};

  sfb_rotator #(.WIDTH(14)) u_rotator (
    .clk   (gclk),
    .phase (theta),
    .in_i  (smp_i),
    .in_q  (smp_q),
    .out_i (rotated_i),
    .out_q (rotated_q)
  );

  function automatic logic [13:0] sat14(input logic signed [14:0] value);
    if (value > 15'sd8191) begin
      return 14'h1fff;
    end
    if (value < -15'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  logic [27:0] write_word;

  assign write_word = {sat14(rotated_i), sat14(rotated_q)};

  // RECORD PIPELINE

  // The record fields travel beside the two rotator stages.
  logic       write_1_q;
  logic       bank_1_q;
  logic [5:0] bin_1_q;
  logic       last_1_q;
  logic       write_2_q;
  logic       bank_2_q;
  logic [5:0] bin_2_q;
  logic       last_2_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_1_q <= 1'b0;
      bank_1_q <= 1'b0;
      bin_1_q <= '0;
      last_1_q <= 1'b0;
      write_2_q <= 1'b0;
      bank_2_q <= 1'b0;
      bin_2_q <= '0;
      last_2_q <= 1'b0;
    end else begin
      write_1_q <= smp_valid & smp_enable;
      bank_1_q <= smp_parity;
      bin_1_q <= smp_bin;
      last_1_q <= smp_valid & (smp_carrier == 5'd31);
      write_2_q <= write_1_q;
      bank_2_q <= bank_1_q;
      bin_2_q <= bin_1_q;
      last_2_q <= last_1_q;
    end
  end

  // READ SEQUENCE

  // Reading of a bank starts right after the last record of its frame is written and
  // takes 32 cycles, so it ends just before the first record of the frame after next
  // goes into the same bank.
  logic       reading_q;
  logic       read_bank_q;
  logic [4:0] read_index_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      read_bank_q <= 1'b0;
      read_index_q <= '0;
    end else if (last_2_q) begin
      reading_q <= 1'b1;
      read_bank_q <= bank_2_q;
      read_index_q <= '0;
    end else if (reading_q) begin
      reading_q <= read_index_q != 5'd31;
      read_index_q <= read_index_q + 5'd1;
    end
  end

  // STORAGE

  // Every word has a clock gate of its own, opened only in the cycle that writes it, so
  // the 3584 storage bits are plain flip-flops without a load multiplexer.
  logic [27:0] stored [2][64];
  logic        filled [2][64];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 64; k++) begin : g_bin
      logic        write_here;
      logic        read_here;
      logic        word_clk;
      logic [27:0] word_q;
      logic        filled_q;

      assign write_here = write_2_q & (bank_2_q == b) & (bin_2_q == k);
      assign read_here = reading_q & (read_bank_q == b) & (read_index_q == 5'(k % 32));

      sfb_clock_gate u_gate (
        .clk     (gclk),
        .en      (write_here),
        .test_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= write_word;
      end

      // A word counts as empty again once it has been read.
      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          filled_q <= 1'b0;
        end else if (write_here) begin
          filled_q <= 1'b1;
        end else if (read_here) begin
          filled_q <= 1'b0;
        end
      end

      assign stored[b][k] = word_q;
      assign filled[b][k] = filled_q;
    end
  end

  // LANES

  logic [27:0] lower_word;
  logic [27:0] upper_word;
  logic        lower_filled;
  logic        upper_filled;

  assign lower_word = stored[read_bank_q][{1'b0, read_index_q}];
  assign upper_word = stored[read_bank_q][{1'b1, read_index_q}];
  assign lower_filled = filled[read_bank_q][{1'b0, read_index_q}];
  assign upper_filled = filled[read_bank_q][{1'b1, read_index_q}];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane0_i <= '0;
      lane0_q <= '0;
      lane1_i <= '0;
      lane1_q <= '0;
    end else begin
      lane_valid <= reading_q;
      lane_first <= reading_q & (read_index_q == 5'd0);
      {lane0_i, lane0_q} <= (reading_q & lower_filled) ? lower_word : 28'd0;
      {lane1_i, lane1_q} <= (reading_q & upper_filled) ? upper_word : 28'd0;
    end
  end

endmodule
