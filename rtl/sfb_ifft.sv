// 64-point radix-2 IFFT on two lanes, with the output buffer that forms the pair stream.
module sfb_ifft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        lane_valid,
  input  logic        lane_first,
  input  logic [13:0] lane0_i,
  input  logic [13:0] lane0_q,
  input  logic [13:0] lane1_i,
  input  logic [13:0] lane1_q,
  output logic        pair_valid,
  output logic        pair_first,
  output logic [13:0] pair_lo_i,
  output logic [13:0] pair_lo_q,
  output logic [13:0] pair_hi_i,
  output logic [13:0] pair_hi_q
);

  // Word widths are set by the largest magnitudes that 14-bit inputs can reach, taken
  // over every input and every twiddle of the table:
  //
  //   stage   inputs     sums       twiddle products
  //   0       8192       8192       11585
  //   1       11585      11585      16383
  //   2       16383      16383      23169
  //   3       23169      23169      32765
  //   4       32765      65530      65530 (quarter turn)
  //   5       65530      131060     -
  //
  // No value reaches the 18-bit limit, so the 18-bit saturation never acts and is left
  // out. Only redundant sign bits are dropped between stages.

  // CLOCK GATE

  logic gclk;

  sfb_clock_gate u_gate (
    .clk     (clk),
    .en      (run),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // FRAME POSITION

  // Cycles from an input point to each place in the pipeline.
  localparam int AT_SUM0     = 1;              // butterfly registers of stage 0
  localparam int AT_SUM1     = 18;
  localparam int AT_SUM2     = 27;
  localparam int AT_SUM3     = 32;
  localparam int AT_SUM4     = 35;
  localparam int AT_SUM5     = 37;
  localparam int AT_INNER    = 52;             // second exchange of the bit reversal
  localparam int AT_PAIR     = 58;             // input of the pair registers
  localparam int FIRST_UPPER = AT_PAIR + 32;

  logic       frame_start;
  logic [4:0] count_q;     // position of the input point in its frame
  logic [4:0] count_next;
  logic [6:0] settle_q;    // cycles since the first frame started, held at FIRST_UPPER

  assign frame_start = lane_valid & lane_first;

  // Frames follow back to back once the first has started, so the count runs on by
  // itself and a later frame start only confirms it.
  always_comb begin
    if (frame_start) begin
      count_next = 5'd1;
    end else if (settle_q != 7'd0) begin
      count_next = count_q + 5'd1;
    end else begin
      count_next = count_q;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (settle_q == 7'd0) begin
      if (frame_start) begin
        settle_q <= 7'd1;
      end
    end else if (settle_q != 7'(FIRST_UPPER)) begin
      settle_q <= settle_q + 7'd1;
    end
  end

  // STAGE CONTROLS

  // Every select is registered from the next count, so that it leaves a register at
  // the start of the cycle in which its wide multiplexers use it.
  logic [4:0] next_sum0;
  logic [4:0] next_sum1;
  logic [4:0] next_sum2;
  logic [4:0] next_sum3;
  logic [4:0] next_sum4;
  logic [4:0] next_sum5;
  logic [4:0] next_inner;

  assign next_sum0 = count_next - 5'(AT_SUM0);
  assign next_sum1 = count_next - 5'(AT_SUM1);
  assign next_sum2 = count_next - 5'(AT_SUM2);
  assign next_sum3 = count_next - 5'(AT_SUM3);
  assign next_sum4 = count_next - 5'(AT_SUM4);
  assign next_sum5 = count_next - 5'(AT_SUM5);
  assign next_inner = count_next - 5'(AT_INNER);

  logic       exchange1_q;
  logic       exchange2_q;
  logic       exchange3_q;
  logic       exchange4_q;
  logic       exchange5_q;
  logic [2:0] step2_q;
  logic [1:0] step3_q;
  logic       pass_outer_q;
  logic       pass_inner_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      exchange1_q <= 1'b0;
      exchange2_q <= 1'b0;
      exchange3_q <= 1'b0;
      exchange4_q <= 1'b0;
      exchange5_q <= 1'b0;
      step2_q <= '0;
      step3_q <= '0;
      pass_outer_q <= 1'b0;
      pass_inner_q <= 1'b0;
    end else begin
      exchange1_q <= next_sum0[4];
      exchange2_q <= next_sum1[3];
      exchange3_q <= next_sum2[2];
      exchange4_q <= next_sum3[1];
      exchange5_q <= next_sum4[0];
      step2_q <= next_sum2[2:0];
      step3_q <= next_sum3[1:0];
      pass_outer_q <= next_sum5[4] & !next_sum5[0];
      pass_inner_q <= next_inner[3] & !next_inner[1];
    end
  end

  // TWIDDLE PHASES

  // The twiddle of stage s at pair index i is phase 16 * ((i mod L) << s). Only the
  // index is registered, so that the constant low phase bits reach the tables.
  logic [4:0] index0_q;
  logic [3:0] index1_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      index0_q <= '0;
      index1_q <= '0;
    end else begin
      index0_q <= next_sum0;
      index1_q <= next_sum1[3:0];
    end
  end

  // STAGE 0

  logic signed [14:0] sum0_i;
  logic signed [14:0] sum0_q;
  logic signed [14:0] diff0_i;
  logic signed [14:0] diff0_q;
  logic signed [15:0] twiddled0_i;
  logic signed [15:0] twiddled0_q;

  sfb_ifft_butterfly #(.IN_WIDTH(14), .OUT_WIDTH(15), .ROUND(1'b1)) u_butterfly0 (
    .clk    (gclk),
    .a_i    (lane0_i),
    .a_q    (lane0_q),
    .b_i    (lane1_i),
    .b_q    (lane1_q),
    .sum_i  (sum0_i),
    .sum_q  (sum0_q),
    .diff_i (diff0_i),
    .diff_q (diff0_q)
  );

  sfb_rotator #(.WIDTH(15), .SYMMETRIC(1'b1)) u_twiddle0 (
    .clk   (gclk),
    .phase ({1'b0, index0_q, 4'b0000}),
    .in_i  (diff0_i),
    .in_q  (diff0_q),
    .out_i (twiddled0_i),
    .out_q (twiddled0_q)
  );

  // STAGE 1

  logic signed [14:0] top1_i;
  logic signed [14:0] top1_q;
  logic signed [14:0] bottom1_i;
  logic signed [14:0] bottom1_q;
  logic signed [14:0] sum1_i;
  logic signed [14:0] sum1_q;
  logic signed [14:0] diff1_i;
  logic signed [14:0] diff1_q;
  logic signed [15:0] twiddled1_i;
  logic signed [15:0] twiddled1_q;

  sfb_ifft_commutator #(.WIDTH(15), .DELAY(16), .LEAD(2)) u_commutator1 (
    .clk      (gclk),
    .exchange (exchange1_q),
    .upper_i  (sum0_i),
    .upper_q  (sum0_q),
    .lower_i  (twiddled0_i[14:0]),
    .lower_q  (twiddled0_q[14:0]),
    .top_i    (top1_i),
    .top_q    (top1_q),
    .bottom_i (bottom1_i),
    .bottom_q (bottom1_q)
  );

  sfb_ifft_butterfly #(.IN_WIDTH(15), .OUT_WIDTH(15), .ROUND(1'b1)) u_butterfly1 (
    .clk    (gclk),
    .a_i    (top1_i),
    .a_q    (top1_q),
    .b_i    (bottom1_i),
    .b_q    (bottom1_q),
    .sum_i  (sum1_i),
    .sum_q  (sum1_q),
    .diff_i (diff1_i),
    .diff_q (diff1_q)
  );

  sfb_rotator #(.WIDTH(15), .SYMMETRIC(1'b1)) u_twiddle1 (
    .clk   (gclk),
    .phase ({1'b0, index1_q, 5'b00000}),
    .in_i  (diff1_i),
    .in_q  (diff1_q),
    .out_i (twiddled1_i),
    .out_q (twiddled1_q)
  );

  // STAGE 2

  logic signed [14:0] top2_i;
  logic signed [14:0] top2_q;
  logic signed [14:0] bottom2_i;
  logic signed [14:0] bottom2_q;
  logic signed [14:0] sum2_i;
  logic signed [14:0] sum2_q;
  logic signed [14:0] diff2_i;
  logic signed [14:0] diff2_q;
  logic signed [15:0] twiddled2_i;
  logic signed [15:0] twiddled2_q;
  sfb_ifft_commutator #(.WIDTH(15), .DELAY(8), .LEAD(2)) u_commutator2 (
    .clk      (gclk),
    .exchange (exchange2_q),
    .upper_i  (sum1_i),
    .upper_q  (sum1_q),
    .lower_i  (twiddled1_i[14:0]),
    .lower_q  (twiddled1_q[14:0]),
    .top_i    (top2_i),
    .top_q    (top2_q),
    .bottom_i (bottom2_i),
    .bottom_q (bottom2_q)
  );

  sfb_ifft_butterfly #(.IN_WIDTH(15), .OUT_WIDTH(15), .ROUND(1'b1)) u_butterfly2 (
    .clk    (gclk),
    .a_i    (top2_i),
    .a_q    (top2_q),
    .b_i    (bottom2_i),
    .b_q    (bottom2_q),
    .sum_i  (sum2_i),
    .sum_q  (sum2_q),
    .diff_i (diff2_i),
    .diff_q (diff2_q)
  );

  sfb_ifft_sixteenth #(.WIDTH(15)) u_twiddle2 (
    .clk   (gclk),
    .step  (step2_q),
    .in_i  (diff2_i),
    .in_q  (diff2_q),
    .out_i (twiddled2_i),
    .out_q (twiddled2_q)
  );

  // STAGE 3

  logic signed [15:0] top3_i;
  logic signed [15:0] top3_q;
  logic signed [15:0] bottom3_i;
  logic signed [15:0] bottom3_q;
  logic signed [15:0] sum3_i;
  logic signed [15:0] sum3_q;
  logic signed [15:0] diff3_i;
  logic signed [15:0] diff3_q;
  logic signed [16:0] twiddled3_i;
  logic signed [16:0] twiddled3_q;

  sfb_ifft_commutator #(.WIDTH(16), .DELAY(4), .LEAD(2)) u_commutator3 (
    .clk      (gclk),
    .exchange (exchange3_q),
    .upper_i  (16'(sum2_i)),
    .upper_q  (16'(sum2_q)),
    .lower_i  (twiddled2_i),
    .lower_q  (twiddled2_q),
    .top_i    (top3_i),
    .top_q    (top3_q),
    .bottom_i (bottom3_i),
    .bottom_q (bottom3_q)
  );

  sfb_ifft_butterfly #(.IN_WIDTH(16), .OUT_WIDTH(16), .ROUND(1'b1)) u_butterfly3 (
    .clk    (gclk),
    .a_i    (top3_i),
    .a_q    (top3_q),
    .b_i    (bottom3_i),
    .b_q    (bottom3_q),
    .sum_i  (sum3_i),
    .sum_q  (sum3_q),
    .diff_i (diff3_i),
    .diff_q (diff3_q)
  );

  sfb_ifft_sixteenth #(.WIDTH(16), .ODD_STEPS(1'b0)) u_twiddle3 (
    .clk   (gclk),
    .step  ({step3_q, 1'b0}),
    .in_i  (diff3_i),
    .in_q  (diff3_q),
    .out_i (twiddled3_i),
    .out_q (twiddled3_q)
  );

  // STAGE 4

  logic signed [15:0] top4_i;
  logic signed [15:0] top4_q;
  logic signed [15:0] bottom4_i;
  logic signed [15:0] bottom4_q;
  logic signed [16:0] sum4_i;
  logic signed [16:0] sum4_q;
  logic signed [16:0] diff4_i;
  logic signed [16:0] diff4_q;
  logic signed [16:0] twiddled4_i;
  logic signed [16:0] twiddled4_q;

  sfb_ifft_commutator #(.WIDTH(16), .DELAY(2), .LEAD(2)) u_commutator4 (
    .clk      (gclk),
    .exchange (exchange4_q),
    .upper_i  (sum3_i),
    .upper_q  (sum3_q),
    .lower_i  (twiddled3_i[15:0]),
    .lower_q  (twiddled3_q[15:0]),
    .top_i    (top4_i),
    .top_q    (top4_q),
    .bottom_i (bottom4_i),
    .bottom_q (bottom4_q)
  );

  sfb_ifft_butterfly #(.IN_WIDTH(16), .OUT_WIDTH(17), .ROUND(1'b0)) u_butterfly4 (
    .clk    (gclk),
    .a_i    (top4_i),
    .a_q    (top4_q),
    .b_i    (bottom4_i),
    .b_q    (bottom4_q),
    .sum_i  (sum4_i),
    .sum_q  (sum4_q),
    .diff_i (diff4_i),
    .diff_q (diff4_q)
  );

  // The table gives w(16) = (0, 16384), so this twiddle is an exact quarter turn. It
  // falls on the odd positions, where the last commutator exchanges too.
  assign twiddled4_i = exchange5_q ? -diff4_q : diff4_i;
  assign twiddled4_q = exchange5_q ? diff4_i : diff4_q;

  // STAGE 5

  logic signed [16:0] top5_i;
  logic signed [16:0] top5_q;
  logic signed [16:0] bottom5_i;
  logic signed [16:0] bottom5_q;
  logic signed [17:0] sum5_i;
  logic signed [17:0] sum5_q;
  logic signed [17:0] diff5_i;
  logic signed [17:0] diff5_q;

  sfb_ifft_commutator #(.WIDTH(17), .DELAY(1), .LEAD(0)) u_commutator5 (
    .clk      (gclk),
    .exchange (exchange5_q),
    .upper_i  (sum4_i),
    .upper_q  (sum4_q),
    .lower_i  (twiddled4_i),
    .lower_q  (twiddled4_q),
    .top_i    (top5_i),
    .top_q    (top5_q),
    .bottom_i (bottom5_i),
    .bottom_q (bottom5_q)
  );

  sfb_ifft_butterfly #(.IN_WIDTH(17), .OUT_WIDTH(18), .ROUND(1'b0)) u_butterfly5 (
    .clk    (gclk),
    .a_i    (top5_i),
    .a_q    (top5_q),
    .b_i    (bottom5_i),
    .b_q    (bottom5_q),
    .sum_i  (sum5_i),
    .sum_q  (sum5_q),
    .diff_i (diff5_i),
    .diff_q (diff5_q)
  );

  // OUTPUT BUFFER

  // The last stage gives X[bitreverse5(p)] on its sum and X[32 + bitreverse5(p)] on its
  // difference at position p.
  logic       load;
  logic       load_first;
  logic       load_upper;
  logic [4:0] position_pair;

  assign position_pair = count_q - 5'(AT_PAIR);
  assign load = settle_q >= 7'(AT_PAIR);
  assign load_first = load & (position_pair == 5'd0);
  assign load_upper = settle_q >= 7'(FIRST_UPPER);

  sfb_ifft_output_buffer u_output (
    .clk        (gclk),
    .rst_n      (rst_n),
    .even_i     (sum5_i),
    .even_q     (sum5_q),
    .odd_i      (diff5_i),
    .odd_q      (diff5_q),
    .pass_outer (pass_outer_q),
    .pass_inner (pass_inner_q),
    .load       (load),
    .load_first (load_first),
    .load_upper (load_upper),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_lo_i  (pair_lo_i),
    .pair_lo_q  (pair_lo_q),
    .pair_hi_i  (pair_hi_i),
    .pair_hi_q  (pair_hi_q)
  );

endmodule
