// Clock roots, glitch-free core clock mux and reset synchronisers.
module sfb_clocking (
  input  logic samp_a,
  input  logic samp_b,
  input  logic pkt_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic pkt_rst_n,
  input  logic ring_rst_n,
  input  logic mux_sel,
  output logic core_clk,
  output logic pkt_root,
  output logic ring_root,
  output logic a_on,
  output logic b_on,
  output logic core_rst_sync_n,
  output logic pkt_rst_sync_n,
  output logic ring_rst_sync_n,
  output logic ring_core_rst_n,
  output logic pkt_core_rst_n
);

  logic a_root;
  logic b_root;
  logic mux_clk;

  // SOURCE ROOTS

  sfb_clock_root u_samp_a_root (
    .clk       (samp_a),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root      (a_root)
  );

  sfb_clock_root u_samp_b_root (
    .clk       (samp_b),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root      (b_root)
  );

  sfb_clock_root u_pkt_root (
    .clk       (pkt_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root      (pkt_root)
  );

  sfb_clock_root u_ring_root (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root      (ring_root)
  );

  // CORE ROOT

  sfb_clock_mux u_mux (
    .a_clk     (a_root),
    .b_clk     (b_root),
    .test_mode (test_mode),
    .rst_n     (core_rst_n),
    .sel       (mux_sel),
    .clk       (mux_clk),
    .a_on      (a_on),
    .b_on      (b_on)
  );

  sfb_clock_root u_core_root (
    .clk       (mux_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root      (core_clk)
  );

  // RESET SYNCHRONISERS

  sfb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  sfb_reset_sync u_pkt_reset (
    .clk       (pkt_root),
    .rst_in_n  (pkt_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pkt_rst_sync_n)
  );

  sfb_reset_sync u_ring_reset (
    .clk       (ring_root),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // CLK_SEL in the ring node is reset by the core reset alone.
  sfb_reset_sync u_ring_core_reset (
    .clk       (ring_root),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_core_rst_n)
  );

  // The ingress drops ing_ready with the core reset itself, not a cycle of its own clock later.
  sfb_reset_sync u_pkt_core_reset (
    .clk       (pkt_root),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pkt_core_rst_n)
  );

endmodule
