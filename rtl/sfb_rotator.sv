// Rotation of a complex value by a phase of the cosine table, in two register stages.
module sfb_rotator #(
  parameter int WIDTH     = 14,
  parameter bit SYMMETRIC = 1'b0   // the input never takes its most negative value
) (
  input  logic                    clk,
  input  logic [9:0]              phase,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic signed [WIDTH:0]   out_i,
  output logic signed [WIDTH:0]   out_q
);

  // PHASE FOLDING

  // The table is only read in the first eighth of the turn. A quadrant becomes a quarter
  // turn of the input, and the upper half of a quadrant a conjugated input with swapped
  // outputs. Every step is exact, so the result equals the product with the unfolded
  // cosine and sine.
  logic [1:0] quadrant;
  logic [7:0] offset;
  logic       upper;
  logic [7:0] folded;

  assign quadrant = phase[9:8];
  assign offset = phase[7:0];
  assign upper = offset[7] & (offset[6:0] != 7'd0);
  assign folded = upper ? 8'(9'd256 - 9'(offset)) : offset;

  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;

  sfb_cos_rom u_table (
    .phase   ({2'b00, folded}),
    .cos_out (table_cos),
    .sin_out (table_sin)
  );

  // Within the eighth the cosine lies in 11585..16384, so it is carried as its
  // distance below 16384 in 13 bits.
  logic [12:0] deficit;
  logic [13:0] sine;

  assign deficit = 13'(15'sd16384 - table_cos[14:0]);
  assign sine = table_sin[13:0];

  // INPUT TURNS

  // A negated input needs one bit more, unless its range is symmetric.
  localparam int TURN = SYMMETRIC ? WIDTH : WIDTH + 1;

  logic signed [TURN-1:0] plus_i;
  logic signed [TURN-1:0] plus_q;
  logic signed [TURN-1:0] minus_i;
  logic signed [TURN-1:0] minus_q;
  logic signed [TURN-1:0] turned_re;
  logic signed [TURN-1:0] turned_im;

  assign plus_i = TURN'(in_i);
  assign plus_q = TURN'(in_q);
  assign minus_i = -plus_i;
  assign minus_q = -plus_q;

  always_comb begin
    case ({quadrant, upper})
      3'b000:  turned_im = plus_q;
      3'b001:  turned_im = minus_q;
      3'b010:  turned_im = plus_i;
      3'b011:  turned_im = minus_i;
      3'b100:  turned_im = minus_q;
      3'b101:  turned_im = plus_q;
      3'b110:  turned_im = minus_i;
      default: turned_im = plus_i;
    endcase
  end

  always_comb begin
    case (quadrant)
      2'd0:    turned_re = plus_i;
      2'd1:    turned_re = minus_q;
      2'd2:    turned_re = minus_i;
      default: turned_re = plus_q;
    endcase
  end

  logic signed [TURN-1:0] x_re_q;
  logic signed [TURN-1:0] x_im_q;
  logic [12:0]           deficit_q;
  logic [13:0]           sine_q;
  logic                  upper_q;

  always_ff @(posedge clk) begin
    x_re_q <= turned_re;
    x_im_q <= turned_im;
    deficit_q <= deficit;
    sine_q <= sine;
    upper_q <= upper;
  end

  // PRODUCTS

  localparam int SUM_WIDTH = TURN + 16;

  logic signed [SUM_WIDTH-1:0] re_sum;
  logic signed [SUM_WIDTH-1:0] im_sum;
  logic signed [14:0]          deficit_signed;
  logic signed [14:0]          sine_signed;

  assign deficit_signed = {2'b00, deficit_q};
  assign sine_signed = {1'b0, sine_q};

  assign re_sum = (SUM_WIDTH'(x_re_q) <<< 14) - x_re_q * deficit_signed - x_im_q * sine_signed
                  + SUM_WIDTH'(8192);
  assign im_sum = (SUM_WIDTH'(x_im_q) <<< 14) - x_im_q * deficit_signed + x_re_q * sine_signed
                  + SUM_WIDTH'(8192);

  logic signed [WIDTH:0] z_re_q;
  logic signed [WIDTH:0] z_im_q;
  logic                  swap_q;

  always_ff @(posedge clk) begin
    z_re_q <= re_sum[WIDTH+14:14];
    z_im_q <= im_sum[WIDTH+14:14];
    swap_q <= upper_q;
  end

  assign out_i = swap_q ? z_im_q : z_re_q;
  assign out_q = swap_q ? z_re_q : z_im_q;

endmodule
