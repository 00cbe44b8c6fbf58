// Polyphase interpolator over the four newest symbols of a carrier.
module sfb_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [23:0]        history_s5,
  input  logic [1:0]         mod_s5,
  input  logic [3:0]         phase_s5,
  output logic signed [13:0] sample_i,
  output logic signed [13:0] sample_q
);

  function automatic logic signed [13:0] sat14(input logic signed [17:0] value);
    if (value > 18'sd8191) begin
      return 14'sd8191;
    end else if (value < -18'sd8192) begin
      return -14'sd8192;
    end else begin
      return 14'(value);
    end
  endfunction

  // STAGE 5: MAPPER AND TAPS

  logic signed [13:0] symbol_i_s5 [4];
  logic signed [13:0] symbol_q_s5 [4];
  logic signed [15:0] tap_s5 [4];

  for (genvar k = 0; k < 4; k++) begin : g_map
    sfb_mapper u_mapper (
      .modulation (mod_s5),
      .entry      (history_s5[6*k +: 6]),
      .i          (symbol_i_s5[k]),
      .q          (symbol_q_s5[k])
    );
  end

  sfb_interp_rom u_taps (
    .phase (phase_s5),
    .tap0  (tap_s5[0]),
    .tap1  (tap_s5[1]),
    .tap2  (tap_s5[2]),
    .tap3  (tap_s5[3])
  );

  logic signed [13:0] symbol_i_s6 [4];
  logic signed [13:0] symbol_q_s6 [4];
  logic signed [15:0] tap_s6 [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        symbol_i_s6[k] <= '0;
        symbol_q_s6[k] <= '0;
        tap_s6[k]      <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        symbol_i_s6[k] <= symbol_i_s5[k];
        symbol_q_s6[k] <= symbol_q_s5[k];
        tap_s6[k]      <= tap_s5[k];
      end
    end
  end

  // STAGE 6: PRODUCTS

  logic signed [29:0] product_i_s7 [4];
  logic signed [29:0] product_q_s7 [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        product_i_s7[k] <= '0;
        product_q_s7[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        product_i_s7[k] <= symbol_i_s6[k] * tap_s6[k];
        product_q_s7[k] <= symbol_q_s6[k] * tap_s6[k];
      end
    end
  end

  // STAGE 7: SUM, ROUND AND SATURATE

  logic signed [31:0] sum_i_s7;
  logic signed [31:0] sum_q_s7;
  logic signed [17:0] rounded_i_s7;
  logic signed [17:0] rounded_q_s7;

  assign sum_i_s7 = 32'(product_i_s7[0]) + 32'(product_i_s7[1]) + 32'(product_i_s7[2]) + 32'(product_i_s7[3]) + 32'sd8192;
  assign sum_q_s7 = 32'(product_q_s7[0]) + 32'(product_q_s7[1]) + 32'(product_q_s7[2]) + 32'(product_q_s7[3]) + 32'sd8192;

  assign rounded_i_s7 = 18'(sum_i_s7 >>> 14);
  assign rounded_q_s7 = 18'(sum_q_s7 >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= sat14(rounded_i_s7);
      sample_q <= sat14(rounded_q_s7);
    end
  end

endmodule
