// Twiddle in steps of 1/16 of a turn with the table values as constants, in two register stages.
module sfb_ifft_sixteenth #(
  parameter int WIDTH     = 15,     // inputs never take the most negative value
  parameter bit ODD_STEPS = 1'b1    // steps 1, 3, 5 and 7 occur
) (
  input  logic                    clk,
  input  logic [2:0]              step,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic signed [WIDTH:0]   out_i,
  output logic signed [WIDTH:0]   out_q
);

  // TABLE VALUES

  // Folding leaves three rotations: none, 1/16 and 1/8 of a turn. At 1/8 the table gives
  // the same value for cosine and sine, so each output is one product of a sum or a
  // difference.
  logic signed [15:0] cos_sixteenth;
  logic signed [15:0] sin_sixteenth;
  logic signed [15:0] cos_eighth;

  sfb_cos_rom u_sixteenth (
    .phase   (10'd64),
    .cos_out (cos_sixteenth),
    .sin_out (sin_sixteenth)
  );

  sfb_cos_rom u_eighth (
    .phase   (10'd128),
    .cos_out (cos_eighth),
    .sin_out ()
  );

  // FOLDING AND PRE-ADDS

  // Steps 4 to 7 are a quarter turn of the input, and step 3 the conjugate of step 1
  // with swapped outputs, all exact.
  logic quarter;
  logic plain;
  logic eighth;
  logic upper;

  assign quarter = step[2];
  assign plain = step[1:0] == 2'd0;
  assign eighth = step[1:0] == 2'd2;
  assign upper = step[1:0] == 2'd3;

  logic signed [WIDTH:0] plus_i;
  logic signed [WIDTH:0] plus_q;
  logic signed [WIDTH:0] minus_i;
  logic signed [WIDTH:0] minus_q;
  logic signed [WIDTH:0] difference;
  logic signed [WIDTH:0] total;
  logic signed [WIDTH:0] total_negated;
  logic signed [WIDTH:0] operand_a;
  logic signed [WIDTH:0] operand_b;

  assign plus_i = (WIDTH + 1)'(in_i);
  assign plus_q = (WIDTH + 1)'(in_q);
  assign minus_i = -plus_i;
  assign minus_q = -plus_q;
  assign difference = plus_i - plus_q;
  assign total = plus_i + plus_q;
  assign total_negated = -plus_i - plus_q;

  always_comb begin
    case ({quarter, eighth})
      2'b00:   operand_a = plus_i;
      2'b01:   operand_a = difference;
      2'b10:   operand_a = minus_q;
      default: operand_a = total_negated;
    endcase
  end

  always_comb begin
    case ({quarter, eighth, upper})
      3'b000:  operand_b = plus_q;
      3'b001:  operand_b = minus_q;
      3'b010:  operand_b = total;
      3'b100:  operand_b = plus_i;
      3'b101:  operand_b = minus_i;
      default: operand_b = difference;
    endcase
  end

  logic signed [WIDTH:0] a_q;
  logic signed [WIDTH:0] b_q;
  logic                  plain_q;
  logic                  eighth_q;
  logic                  upper_q;

  always_ff @(posedge clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
    plain_q <= plain;
    eighth_q <= eighth;
    upper_q <= upper;
  end

  // PRODUCTS

  localparam int SUM_WIDTH = WIDTH + 18;

  logic signed [SUM_WIDTH-1:0] re_sixteenth;
  logic signed [SUM_WIDTH-1:0] im_sixteenth;
  logic signed [SUM_WIDTH-1:0] re_eighth;
  logic signed [SUM_WIDTH-1:0] im_eighth;

  assign re_sixteenth = a_q * cos_sixteenth - b_q * sin_sixteenth + SUM_WIDTH'(8192);
  assign im_sixteenth = a_q * sin_sixteenth + b_q * cos_sixteenth + SUM_WIDTH'(8192);
  assign re_eighth = a_q * cos_eighth + SUM_WIDTH'(8192);
  assign im_eighth = b_q * cos_eighth + SUM_WIDTH'(8192);

  logic signed [WIDTH:0] z_re_q;
  logic signed [WIDTH:0] z_im_q;

  always_ff @(posedge clk) begin
    if (plain_q) begin
      z_re_q <= a_q;
      z_im_q <= b_q;
    end else if (eighth_q || !ODD_STEPS) begin
      z_re_q <= re_eighth[WIDTH+14:14];
      z_im_q <= im_eighth[WIDTH+14:14];
    end else begin
      z_re_q <= re_sixteenth[WIDTH+14:14];
      z_im_q <= im_sixteenth[WIDTH+14:14];
    end
  end

  if (ODD_STEPS) begin : g_swap
    logic swap_q;

    always_ff @(posedge clk) begin
      swap_q <= upper_q;
    end

    assign out_i = swap_q ? z_im_q : z_re_q;
    assign out_q = swap_q ? z_re_q : z_im_q;
  end else begin : g_direct
    assign out_i = z_re_q;
    assign out_q = z_im_q;
  end

endmodule
