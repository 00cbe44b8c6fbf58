// Weighted overlap-add synthesis of the IFFT output into the IF sample stream.
module sfb_wola #(
  parameter int OVERLAP = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        run,

  input  logic        pair_valid,
  input  logic        pair_first,
  input  logic [13:0] pair_lo_i,
  input  logic [13:0] pair_lo_q,
  input  logic [13:0] pair_hi_i,
  input  logic [13:0] pair_hi_q,

  input  logic        tx_inhibit,
  output logic        tx_blank,

  output logic [15:0] if_i,
  output logic [15:0] if_q,
  output logic        if_valid,
  output logic        if_frame
);

  localparam int TERMS = 2 * OVERLAP;
  localparam int RAMS = (56 * OVERLAP + 31) / 32;
  localparam int BYTES = 4 * RAMS;
  localparam int SUM_WIDTH = 30 + $clog2(TERMS);          // holds TERMS products of 2^28
  localparam int TOTAL_WIDTH = SUM_WIDTH - 13;

  // CLOCK GATE

  logic gclk;

  sfb_clock_gate u_gate (
    .clk     (clk),
    .en      (run),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // HISTORY CONTROL

  // A pair is 56 bits: the term of frame t - 2i (I above Q) in bits 55:28 above the term of
  // frame t - 2i - 1 in bits 27:0. Pair q of a history word takes bytes 7q to 7q + 6.
  logic [55:0] pair;

  assign pair = {pair_lo_i, pair_lo_q, pair_hi_i, pair_hi_q};

  logic                       hist_rd_en;
  logic [7:0]                 hist_rd_addr;
  logic                       hist_wr_en;
  logic [7:0]                 hist_wr_addr;
  logic [55:0]                hist_wr_pair;
  logic [OVERLAP-1:0]         hist_wr_slot;
  logic                       sub_valid;
  logic                       sub_first;
  logic [55:0]                sub_pair;
  logic [OVERLAP-1:0]         sub_new;
  logic [TERMS-1:0]           sub_keep;
  logic [4:0]                 sub_row;
  logic [$clog2(OVERLAP)-1:0] sub_slot;

  sfb_wola_control #(.OVERLAP(OVERLAP)) u_control (
    .clk        (gclk),
    .rst_n      (rst_n),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair       (pair),
    .rd_en      (hist_rd_en),
    .rd_addr    (hist_rd_addr),
    .wr_en      (hist_wr_en),
    .wr_addr    (hist_wr_addr),
    .wr_pair    (hist_wr_pair),
    .wr_slot    (hist_wr_slot),
    .sub_valid  (sub_valid),
    .sub_first  (sub_first),
    .sub_pair   (sub_pair),
    .sub_new    (sub_new),
    .sub_keep   (sub_keep),
    .sub_row    (sub_row),
    .sub_slot   (sub_slot)
  );

  // HISTORY MEMORY

  logic [BYTES-1:0]   hist_mask;
  logic [8*BYTES-1:0] hist_wr_word;
  logic [8*BYTES-1:0] hist_rd_word;

  for (genvar b = 0; b < BYTES; b++) begin : g_byte
    assign hist_wr_word[8*b +: 8] = hist_wr_pair[8*(b % 7) +: 8];
    if (b < 7 * OVERLAP) begin : g_used
      assign hist_mask[b] = hist_wr_slot[b / 7];
    end else begin : g_spare
      assign hist_mask[b] = 1'b0;
    end
  end

  for (genvar k = 0; k < RAMS; k++) begin : g_hist
    logic write_here;

    assign write_here = hist_wr_en && (|hist_mask[4*k +: 4]);

    sfb_sram_256x32 u_ram (
      .clk0      (gclk),
      .clk1      (gclk),
      .test_mode (test_mode),
      .wr_en     (write_here),
      .wr_addr   (hist_wr_addr),
      .wr_data   (hist_wr_word[32*k +: 32]),
      .wr_mask   (hist_mask[4*k +: 4]),
      .rd_en     (hist_rd_en),
      .rd_addr   (hist_rd_addr),
      .rd_data   (hist_rd_word[32*k +: 32])
    );
  end

  // SUBSTITUTION

  // Terms j > t are forced to zero here rather than by the coefficients, so that history words
  // never written since reset cannot reach the multipliers.
  logic [14*TERMS-1:0] term_i;
  logic [14*TERMS-1:0] term_q;

  always_ff @(posedge gclk) begin
    for (int q = 0; q < OVERLAP; q++) begin
      for (int h = 0; h < 2; h++) begin
        if (!sub_keep[2*q+h]) begin
          term_i[14*(2*q+h) +: 14] <= '0;
          term_q[14*(2*q+h) +: 14] <= '0;
        end else if (sub_new[q]) begin
          term_i[14*(2*q+h) +: 14] <= sub_pair[42-28*h +: 14];
          term_q[14*(2*q+h) +: 14] <= sub_pair[28-28*h +: 14];
        end else begin
          term_i[14*(2*q+h) +: 14] <= hist_rd_word[56*q+42-28*h +: 14];
          term_q[14*(2*q+h) +: 14] <= hist_rd_word[56*q+28-28*h +: 14];
        end
      end
    end
  end

  // COEFFICIENTS

  logic [16*TERMS-1:0] coef;

  sfb_wola_rotate #(.OVERLAP(OVERLAP)) u_rotate (
    .clk  (gclk),
    .row  (sub_row),
    .slot (sub_slot),
    .coef (coef)
  );

  // MULTIPLIERS

  logic [30*TERMS-1:0] product_i;
  logic [30*TERMS-1:0] product_q;

  for (genvar j = 0; j < TERMS; j++) begin : g_term
    sfb_wola_multiplier u_mult_i (
      .clk     (gclk),
      .sample  (term_i[14*j +: 14]),
      .coef    (coef[16*j +: 16]),
      .product (product_i[30*j +: 30])
    );

    sfb_wola_multiplier u_mult_q (
      .clk     (gclk),
      .sample  (term_q[14*j +: 14]),
      .coef    (coef[16*j +: 16]),
      .product (product_q[30*j +: 30])
    );
  end

  // ADDER TREES

  logic signed [TOTAL_WIDTH-1:0] total_i;
  logic signed [TOTAL_WIDTH-1:0] total_q;

  sfb_wola_adder_tree #(.TERMS(TERMS), .IN_WIDTH(30), .WIDTH(SUM_WIDTH), .SHIFT(13)) u_tree_i (
    .clk   (gclk),
    .terms (product_i),
    .total (total_i)
  );

  sfb_wola_adder_tree #(.TERMS(TERMS), .IN_WIDTH(30), .WIDTH(SUM_WIDTH), .SHIFT(13)) u_tree_q (
    .clk   (gclk),
    .terms (product_q),
    .total (total_q)
  );

  // VALID PIPELINE

  logic [4:0] stage_valid;                                  // terms, halves, products, sums, totals
  logic [4:0] stage_first;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], sub_valid};
      stage_first <= {stage_first[3:0], sub_first};
    end
  end

  // ROUNDING AND SATURATION

  localparam logic signed [TOTAL_WIDTH:0] HALF = 1;        // 2^13 of the sum

  logic signed [TOTAL_WIDTH:0] rounded_i;
  logic signed [TOTAL_WIDTH:0] rounded_q;
  logic signed [15:0]          sample_i;
  logic signed [15:0]          sample_q;

  assign rounded_i = ((TOTAL_WIDTH+1)'(total_i) + HALF) >>> 1;
  assign rounded_q = ((TOTAL_WIDTH+1)'(total_q) + HALF) >>> 1;

  always_comb begin
    if (rounded_i > 32767) begin
      sample_i = 16'sh7fff;
    end else if (rounded_i < -32768) begin
      sample_i = 16'sh8000;
    end else begin
      sample_i = rounded_i[15:0];
    end
  end

  always_comb begin
    if (rounded_q > 32767) begin
      sample_q = 16'sh7fff;
    end else if (rounded_q < -32768) begin
      sample_q = 16'sh8000;
    end else begin
      sample_q = rounded_q[15:0];
    end
  end

  // TRANSMIT INHIBIT

  // The inhibit is taken with each sample 0 and held for the frame, so that a frame is blanked
  // whole or not at all. The rest of the data path runs on unchanged.
  // blank_frame is the blanking of a sample that loads: the inhibit at sample 0, else the
  // frame's. It is a function of registers alone, not of the load enable, so the blanking
  // gates of the data wait on no late signal; only blank_q takes the load condition.
  logic load_sample;
  logic blank_frame;
  logic blank_now;
  logic blank_q;

  assign load_sample = run && stage_valid[4];
  assign blank_frame = stage_first[4] ? tx_inhibit : blank_q;
  assign blank_now   = load_sample ? blank_frame : blank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_q <= 1'b0;
    end else begin
      blank_q <= blank_now;
    end
  end

  assign tx_blank = blank_q;

  // IF OUTPUT REGISTER

  // This register runs on the ungated clock so that it can clear while run is low; it loads only
  // in run cycles, the same edges at which the gated pipeline moves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if_valid <= 1'b0;
      if_frame <= 1'b0;
      if_i <= '0;
      if_q <= '0;
    end else if (load_sample) begin
      if_valid <= 1'b1;
      if_frame <= stage_first[4];
      if_i <= blank_frame ? '0 : sample_i;
      if_q <= blank_frame ? '0 : sample_q;
    end else begin
      if_valid <= 1'b0;
      if_frame <= 1'b0;
      if_i <= '0;
      if_q <= '0;
    end
  end

endmodule
