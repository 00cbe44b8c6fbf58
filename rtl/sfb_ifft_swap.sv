// Exchange of two index bits in a stream of points, one point a cycle.
module sfb_ifft_swap #(
  parameter int WIDTH = 28,
  parameter int DELAY = 15
) (
  input  logic             clk,
  input  logic             pass,   // the point is the later one of an exchanged pair
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // A point that moves forward goes straight out, while its partner, which arrived DELAY
  // cycles earlier, goes round the buffer once more and leaves DELAY cycles later. Every
  // other point leaves after DELAY cycles.
  logic [WIDTH-1:0] buffer_in;
  logic [WIDTH-1:0] buffer_out;

  assign buffer_in = pass ? buffer_out : in;

  sfb_ifft_delay #(
    .WIDTH (WIDTH),
    .DEPTH (DELAY)
  ) u_buffer (
    .clk (clk),
    .in  (buffer_in),
    .out (buffer_out)
  );

  assign out = pass ? in : buffer_out;

endmodule
