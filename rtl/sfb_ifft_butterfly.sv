// Radix-2 butterfly with optional rounding by one bit and registered outputs.
module sfb_ifft_butterfly #(
  parameter int IN_WIDTH  = 14,
  parameter int OUT_WIDTH = 15,
  parameter bit ROUND     = 1'b1
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  a_i,
  input  logic signed [IN_WIDTH-1:0]  a_q,
  input  logic signed [IN_WIDTH-1:0]  b_i,
  input  logic signed [IN_WIDTH-1:0]  b_q,
  output logic signed [OUT_WIDTH-1:0] sum_i,
  output logic signed [OUT_WIDTH-1:0] sum_q,
  output logic signed [OUT_WIDTH-1:0] diff_i,
  output logic signed [OUT_WIDTH-1:0] diff_q
);

  localparam int FULL = IN_WIDTH + 2;

  logic signed [FULL-1:0] add_i;
  logic signed [FULL-1:0] add_q;
  logic signed [FULL-1:0] sub_i;
  logic signed [FULL-1:0] sub_q;

  // SUM AND DIFFERENCE

  // The rounding constant rides in the same carry chain as the sum.
  if (ROUND) begin : g_round
    assign add_i = (FULL'(a_i) + FULL'(b_i) + FULL'(1)) >>> 1;
    assign add_q = (FULL'(a_q) + FULL'(b_q) + FULL'(1)) >>> 1;
    assign sub_i = (FULL'(a_i) - FULL'(b_i) + FULL'(1)) >>> 1;
    assign sub_q = (FULL'(a_q) - FULL'(b_q) + FULL'(1)) >>> 1;
  end else begin : g_exact
    assign add_i = FULL'(a_i) + FULL'(b_i);
    assign add_q = FULL'(a_q) + FULL'(b_q);
    assign sub_i = FULL'(a_i) - FULL'(b_i);
    assign sub_q = FULL'(a_q) - FULL'(b_q);
  end

  // OUTPUT REGISTERS

  // The caller sizes OUT_WIDTH from the value range, so only redundant sign bits are cut.
  always_ff @(posedge clk) begin
    sum_i <= OUT_WIDTH'(add_i);
    sum_q <= OUT_WIDTH'(add_q);
    diff_i <= OUT_WIDTH'(sub_i);
    diff_q <= OUT_WIDTH'(sub_q);
  end

endmodule
