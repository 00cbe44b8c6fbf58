// Delay commutator that pairs the points of the next radix-2 stage on two lanes.
module sfb_ifft_commutator #(
  parameter int WIDTH = 15,
  parameter int DELAY = 16,
  parameter int LEAD  = 2    // cycles by which the lower input trails the upper one
) (
  input  logic                    clk,
  input  logic                    exchange,
  input  logic signed [WIDTH-1:0] upper_i,
  input  logic signed [WIDTH-1:0] upper_q,
  input  logic signed [WIDTH-1:0] lower_i,
  input  logic signed [WIDTH-1:0] lower_q,
  output logic signed [WIDTH-1:0] top_i,
  output logic signed [WIDTH-1:0] top_q,
  output logic signed [WIDTH-1:0] bottom_i,
  output logic signed [WIDTH-1:0] bottom_q
);

  // LOWER DELAY

  // The lower lane comes out of the twiddle pipeline LEAD cycles late, so its delay
  // line is that much shorter.
  logic [2*WIDTH-1:0] lower_late;

  sfb_ifft_delay #(
    .WIDTH (2 * WIDTH),
    .DEPTH (DELAY - LEAD)
  ) u_lower (
    .clk (clk),
    .in  ({lower_i, lower_q}),
    .out (lower_late)
  );

  // SWITCH AND UPPER DELAY

  logic [2*WIDTH-1:0] upper_word;
  logic [2*WIDTH-1:0] switched;
  logic [2*WIDTH-1:0] top_word;

  assign upper_word = {upper_i, upper_q};
  assign switched = exchange ? lower_late : upper_word;

  sfb_ifft_delay #(
    .WIDTH (2 * WIDTH),
    .DEPTH (DELAY)
  ) u_upper (
    .clk (clk),
    .in  (switched),
    .out (top_word)
  );

  assign {top_i, top_q} = top_word;
  assign {bottom_i, bottom_q} = exchange ? upper_word : lower_late;

endmodule
