// Bit reversal of both IFFT lanes and a frame of delay for the upper half.
module sfb_ifft_output_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] even_i,        // X[bitreverse5(p)] at position p
  input  logic signed [17:0] even_q,
  input  logic signed [17:0] odd_i,         // X[32 + bitreverse5(p)]
  input  logic signed [17:0] odd_q,
  input  logic               pass_outer,
  input  logic               pass_inner,
  input  logic               load,
  input  logic               load_first,
  input  logic               load_upper,
  output logic               pair_valid,
  output logic               pair_first,
  output logic [13:0]        pair_lo_i,
  output logic [13:0]        pair_lo_q,
  output logic [13:0]        pair_hi_i,
  output logic [13:0]        pair_hi_q
);

  // SATURATION

  function automatic logic [13:0] sat14(input logic signed [17:0] value);
    if (value > 18'sd8191) begin
      return 14'h1fff;
    end
    if (value < -18'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  logic [27:0] lower_word;
  logic [27:0] upper_word;

  assign lower_word = {sat14(even_i), sat14(even_q)};
  assign upper_word = {sat14(odd_i), sat14(odd_q)};

  // BIT REVERSAL

  // Reversing five index bits is an exchange of bits 0 and 4 (pairs 15 apart) followed
  // by an exchange of bits 1 and 3 (pairs 6 apart), 21 cycles in all.
  logic [27:0] lower_outer;
  logic [27:0] lower_ordered;
  logic [27:0] upper_outer;
  logic [27:0] upper_ordered;
  logic [27:0] upper_previous;

  sfb_ifft_swap #(.WIDTH(28), .DELAY(15)) u_lower_outer (
    .clk  (clk),
    .pass (pass_outer),
    .in   (lower_word),
    .out  (lower_outer)
  );

  sfb_ifft_swap #(.WIDTH(28), .DELAY(6)) u_lower_inner (
    .clk  (clk),
    .pass (pass_inner),
    .in   (lower_outer),
    .out  (lower_ordered)
  );

  sfb_ifft_swap #(.WIDTH(28), .DELAY(15)) u_upper_outer (
    .clk  (clk),
    .pass (pass_outer),
    .in   (upper_word),
    .out  (upper_outer)
  );

  sfb_ifft_swap #(.WIDTH(28), .DELAY(6)) u_upper_inner (
    .clk  (clk),
    .pass (pass_inner),
    .in   (upper_outer),
    .out  (upper_ordered)
  );

  // FRAME DELAY

  sfb_ifft_delay #(.WIDTH(28), .DEPTH(32)) u_upper_frame (
    .clk (clk),
    .in  (upper_ordered),
    .out (upper_previous)
  );

  // PAIR REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_lo_i <= '0;
      pair_lo_q <= '0;
      pair_hi_i <= '0;
      pair_hi_q <= '0;
    end else begin
      pair_valid <= load;
      pair_first <= load_first;
      {pair_lo_i, pair_lo_q} <= load ? lower_ordered : 28'd0;
      {pair_hi_i, pair_hi_q} <= load_upper ? upper_previous : 28'd0;
    end
  end

endmodule
