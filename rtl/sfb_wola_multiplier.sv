// Signed 14 x 16 multiplier in two pipeline stages.
module sfb_wola_multiplier (
  input  logic               clk,
  input  logic signed [13:0] sample,
  input  logic signed [15:0] coef,
  output logic signed [29:0] product
);

  // HALF PRODUCTS

  // The sample is split into a signed upper and an unsigned lower 7-bit half, so each stage
  // holds a 16 x 7 product and one add.
  logic signed [6:0]  sample_upper;
  logic signed [7:0]  sample_lower;
  logic signed [22:0] upper_product;
  logic signed [22:0] lower_product;

  assign sample_upper = sample[13:7];
  assign sample_lower = {1'b0, sample[6:0]};

  always_ff @(posedge clk) begin
    upper_product <= coef * sample_upper;
    lower_product <= coef * sample_lower;
  end

  // SUM OF HALVES

  always_ff @(posedge clk) begin
    product <= (30'(upper_product) <<< 7) + 30'(lower_product);
  end

endmodule
