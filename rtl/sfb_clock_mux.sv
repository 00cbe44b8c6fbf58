// Glitch-free mux between the two sample clock roots.
module sfb_clock_mux (
  input  logic a_clk,
  input  logic b_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic sel,        // 0 = a_clk, 1 = b_clk
  output logic clk,
  output logic a_on,
  output logic b_on
);

  logic a_flop_clk;
  logic b_flop_clk;
  logic a_rst_n;
  logic b_rst_n;
  logic a_want;
  logic a_gclk;
  logic b_gclk;

  // BRANCH FLOP CLOCKS

  // The branch flops hang on buffers of their own, so that each gate's clock pin is alone
  // on the root path and no tree built for these few flops lands in front of it.
  sky130_fd_sc_hd__clkbuf_2 u_a_flop_buf (
    .A (a_clk),
    .X (a_flop_clk)
  );

  sky130_fd_sc_hd__clkbuf_2 u_b_flop_buf (
    .A (b_clk),
    .X (b_flop_clk)
  );

  // RESETS

  sfb_reset_sync u_a_reset (
    .clk       (a_flop_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (a_rst_n)
  );

  sfb_reset_sync u_b_reset (
    .clk       (b_flop_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (b_rst_n)
  );

  // BRANCH ENABLES

  // A reset clears B at once but asks for A only through the interlock. Setting A at once
  // could start an A pulse right behind the last B pulse and leave a runt low phase.
  assign a_want = !sel || !a_rst_n;

  sfb_sync #(
    .STAGES (2)
  ) u_a_sync (
    .clk   (a_flop_clk),
    .rst_n (1'b1),         // reset through a_want
    .d     (a_want && !b_on),
    .q     (a_on)
  );

  sfb_sync #(
    .STAGES (2)
  ) u_b_sync (
    .clk   (b_flop_clk),
    .rst_n (b_rst_n),
    .d     (sel && !a_on),
    .q     (b_on)
  );

  // GATES AND COMBINE

  // No test enable: in test mode the core root takes scan_clk past this mux.
  sfb_clock_gate u_a_gate (
    .clk     (a_clk),
    .en      (a_on),
    .test_en (1'b0),
    .gclk    (a_gclk)
  );

  sfb_clock_gate u_b_gate (
    .clk     (b_clk),
    .en      (b_on),
    .test_en (1'b0),
    .gclk    (b_gclk)
  );

  sfb_clock_combine u_combine (
    .a_clk (a_gclk),
    .b_clk (b_gclk),
    .clk   (clk)
  );

endmodule
