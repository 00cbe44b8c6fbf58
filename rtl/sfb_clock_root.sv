// Test clock mux at a clock root, built from matched NAND pairs.
module sfb_clock_root (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic root
);

  logic test_mode_n;
  logic clk_n;
  logic scan_clk_n;

  sky130_fd_sc_hd__inv_2 u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // Each edge passes one rising and one falling NAND stage, so the two delays stay alike;
  // the sizes are chosen for that balance together with the combine, not for drive.
  sky130_fd_sc_hd__nand2_8 u_func (
    .A (clk),
    .B (test_mode_n),
    .Y (clk_n)
  );

  sky130_fd_sc_hd__nand2_4 u_scan (
    .A (scan_clk),
    .B (test_mode),
    .Y (scan_clk_n)
  );

  sky130_fd_sc_hd__nand2_8 u_out (
    .A (clk_n),
    .B (scan_clk_n),
    .Y (root)
  );

endmodule
