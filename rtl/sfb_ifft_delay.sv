// Shift-register delay line of a fixed number of cycles.
module sfb_ifft_delay #(
  parameter int WIDTH = 30,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  if (DEPTH == 0) begin : g_wire
    assign out = in;
  end else begin : g_line
    logic [WIDTH-1:0] line_q [DEPTH];

    always_ff @(posedge clk) begin
      line_q[0] <= in;
      for (int k = 1; k < DEPTH; k++) begin
        line_q[k] <= line_q[k-1];
      end
    end

    assign out = line_q[DEPTH-1];
  end

endmodule
