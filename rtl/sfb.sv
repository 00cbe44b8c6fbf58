// Packet-to-IF uplink combiner: 32 carriers onto a 64-bin WOLA synthesis bank.
module sfb #(
  parameter int OVERLAP = 6
) (
  input  logic        samp_a,
  input  logic        samp_b,
  input  logic        pkt_clk,
  input  logic        ring_clk,
  input  logic        scan_clk,

  input  logic [31:0] ing_data,
  input  logic        ing_valid,
  input  logic        ing_first,
  input  logic        ing_last,
  output logic        ing_ready,

  output logic [15:0] if_i,
  output logic [15:0] if_q,
  output logic        if_valid,
  output logic        if_frame,

  input  logic        frame_strobe,

  input  logic [7:0]  ring_din,
  input  logic        ring_din_strobe,
  output logic [7:0]  ring_dout,
  output logic        ring_dout_strobe,

  input  logic        core_rst_n,
  input  logic        pkt_rst_n,
  input  logic        ring_rst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS

  logic core_clk;
  logic pkt_root;
  logic ring_root;
  logic core_rst_sync_n;
  logic pkt_rst_sync_n;
  logic ring_rst_sync_n;
  logic ring_core_rst_n;
  logic pkt_core_rst_n;
  logic mux_sel;
  logic a_on;
  logic b_on;

  sfb_clocking u_clocking (
    .samp_a          (samp_a),
    .samp_b          (samp_b),
    .pkt_clk         (pkt_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .pkt_rst_n       (pkt_rst_n),
    .ring_rst_n      (ring_rst_n),
    .mux_sel         (mux_sel),
    .core_clk        (core_clk),
    .pkt_root        (pkt_root),
    .ring_root       (ring_root),
    .a_on            (a_on),
    .b_on            (b_on),
    .core_rst_sync_n (core_rst_sync_n),
    .pkt_rst_sync_n  (pkt_rst_sync_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .ring_core_rst_n (ring_core_rst_n),
    .pkt_core_rst_n  (pkt_core_rst_n)
  );

  // FRAME TIMING

  logic       run;
  logic [4:0] slot;
  logic [3:0] status;
  logic       tx_inhibit;
  logic       tx_blank;
  logic       ev_align;
  logic       clk_sel;

  sfb_frame_timing u_frame_timing (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .frame_strobe (frame_strobe),
    .clk_sel      (clk_sel),
    .a_on         (a_on),
    .b_on         (b_on),
    .mux_sel      (mux_sel),
    .run          (run),
    .slot         (slot),
    .status       (status),
    .ev_align     (ev_align)
  );

  // REGISTER RING

  logic        xfer_req;
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        xfer_error;

  sfb_ring_node #(.OVERLAP(OVERLAP)) u_ring_node (
    .clk              (ring_root),
    .rst_n            (ring_rst_sync_n),
    .core_rst_n       (ring_core_rst_n),
    .ring_din         (ring_din),
    .ring_din_strobe  (ring_din_strobe),
    .ring_dout        (ring_dout),
    .ring_dout_strobe (ring_dout_strobe),
    .clk_sel          (clk_sel),
    .core_up          (core_rst_sync_n),
    .xfer_req         (xfer_req),
    .xfer_write       (xfer_write),
    .xfer_addr        (xfer_addr),
    .xfer_wdata       (xfer_wdata),
    .xfer_ack         (xfer_ack),
    .xfer_rdata       (xfer_rdata),
    .xfer_error       (xfer_error)
  );

  logic [31:0]  cfg_enable;
  logic [63:0]  cfg_mod;
  logic [191:0] cfg_bin;
  logic [767:0] cfg_rate;
  logic [511:0] cfg_fine;
  logic [5:0]   fill_target;
  logic [3:0]   loop_kp;
  logic [3:0]   loop_ki;
  logic [3:0]   loop_kf;
  logic [3:0]   loop_kt;
  logic         fill_en;
  logic         ts_en;
  logic [4:0]   state_index;
  logic [6:0]   state_fill;
  logic [15:0]  state_ts_err;
  logic         ev_full;
  logic         ev_bad;
  logic         ev_disabled;
  logic         ev_cut;
  logic         ev_underflow;

  sfb_regfile u_regfile (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .run          (run),
    .xfer_req     (xfer_req),
    .xfer_write   (xfer_write),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_ack     (xfer_ack),
    .xfer_rdata   (xfer_rdata),
    .xfer_error   (xfer_error),
    .cfg_enable   (cfg_enable),
    .cfg_mod      (cfg_mod),
    .cfg_bin      (cfg_bin),
    .cfg_rate     (cfg_rate),
    .cfg_fine     (cfg_fine),
    .fill_target  (fill_target),
    .loop_kp      (loop_kp),
    .loop_ki      (loop_ki),
    .loop_kf      (loop_kf),
    .loop_kt      (loop_kt),
    .fill_en      (fill_en),
    .ts_en        (ts_en),
    .status       ({tx_blank, status}),
    .tx_inhibit   (tx_inhibit),
    .state_index  (state_index),
    .state_fill   (state_fill),
    .state_ts_err (state_ts_err),
    .ev_full      (ev_full),
    .ev_bad       (ev_bad),
    .ev_disabled  (ev_disabled),
    .ev_cut       (ev_cut),
    .ev_underflow (ev_underflow),
    .ev_align     (ev_align)
  );

  // INGRESS AND PARSER

  logic        word_valid;
  logic [33:0] word;
  logic        word_pop;
  logic        pkt_down;

  sfb_ingress u_ingress (
    .pkt_clk        (pkt_root),
    .pkt_rst_n      (pkt_rst_sync_n),
    .core_rst_pkt_n (pkt_core_rst_n),
    .ing_data       (ing_data),
    .ing_valid      (ing_valid),
    .ing_first      (ing_first),
    .ing_last       (ing_last),
    .ing_ready      (ing_ready),
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .word_valid     (word_valid),
    .word           (word),
    .word_pop       (word_pop),
    .pkt_down       (pkt_down)
  );

  logic [223:0] rd_ptr_all;
  logic [223:0] commit_ptr_all;
  logic         wr_en;
  logic [4:0]   wr_carrier;
  logic [5:0]   wr_word;
  logic [31:0]  wr_data;
  logic [31:0]  ts_rec_valid;
  logic [511:0] ts_rec_time;
  logic [223:0] ts_rec_ptr;
  logic         ts_clear;
  logic [4:0]   ts_clear_carrier;

  sfb_parser u_parser (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .run              (run),
    .word_valid       (word_valid),
    .word             (word),
    .word_pop         (word_pop),
    .pkt_down         (pkt_down),
    .cfg_enable       (cfg_enable),
    .rd_ptr_all       (rd_ptr_all),
    .commit_ptr_all   (commit_ptr_all),
    .wr_en            (wr_en),
    .wr_carrier       (wr_carrier),
    .wr_word          (wr_word),
    .wr_data          (wr_data),
    .ts_rec_valid     (ts_rec_valid),
    .ts_rec_time      (ts_rec_time),
    .ts_rec_ptr       (ts_rec_ptr),
    .ts_clear         (ts_clear),
    .ts_clear_carrier (ts_clear_carrier),
    .ev_full          (ev_full),
    .ev_bad           (ev_bad),
    .ev_disabled      (ev_disabled),
    .ev_cut           (ev_cut)
  );

  // PLAYOUT BUFFERS

  logic        play_rd_clk;
  logic        rd_en;
  logic [4:0]  rd_carrier;
  logic [5:0]  rd_word;
  logic [31:0] rd_data;

  sfb_playout u_playout (
    .clk        (core_clk),
    .rd_clk     (play_rd_clk),
    .test_mode  (test_mode),
    .wr_en      (wr_en),
    .wr_carrier (wr_carrier),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_carrier (rd_carrier),
    .rd_word    (rd_word),
    .rd_data    (rd_data)
  );

  // CARRIER PATH

  logic        smp_valid;
  logic        smp_enable;
  logic [4:0]  smp_carrier;
  logic        smp_parity;
  logic [5:0]  smp_bin;
  logic [13:0] smp_i;
  logic [13:0] smp_q;
  logic [9:0]  smp_phase;

  sfb_carrier_path u_carrier_path (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .run              (run),
    .slot             (slot),
    .cfg_enable       (cfg_enable),
    .cfg_mod          (cfg_mod),
    .cfg_bin          (cfg_bin),
    .cfg_rate         (cfg_rate),
    .cfg_fine         (cfg_fine),
    .fill_target      (fill_target),
    .loop_kp          (loop_kp),
    .loop_ki          (loop_ki),
    .loop_kf          (loop_kf),
    .loop_kt          (loop_kt),
    .fill_en          (fill_en),
    .ts_en            (ts_en),
    .commit_ptr_all   (commit_ptr_all),
    .ts_rec_valid     (ts_rec_valid),
    .ts_rec_time      (ts_rec_time),
    .ts_rec_ptr       (ts_rec_ptr),
    .ts_clear         (ts_clear),
    .ts_clear_carrier (ts_clear_carrier),
    .rd_clk           (play_rd_clk),
    .rd_en            (rd_en),
    .rd_carrier       (rd_carrier),
    .rd_word          (rd_word),
    .rd_data          (rd_data),
    .rd_ptr_all       (rd_ptr_all),
    .smp_valid        (smp_valid),
    .smp_enable       (smp_enable),
    .smp_carrier      (smp_carrier),
    .smp_parity       (smp_parity),
    .smp_bin          (smp_bin),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_phase        (smp_phase),
    .ev_underflow     (ev_underflow),
    .state_index      (state_index),
    .state_fill       (state_fill),
    .state_ts_err     (state_ts_err)
  );

  // BINS AND ROTATORS

  logic        lane_valid;
  logic        lane_first;
  logic [13:0] lane0_i;
  logic [13:0] lane0_q;
  logic [13:0] lane1_i;
  logic [13:0] lane1_q;

  sfb_bins u_bins (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .run         (run),
    .smp_valid   (smp_valid),
    .smp_enable  (smp_enable),
    .smp_carrier (smp_carrier),
    .smp_parity  (smp_parity),
    .smp_bin     (smp_bin),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_phase   (smp_phase),
    .lane_valid  (lane_valid),
    .lane_first  (lane_first),
    .lane0_i     (lane0_i),
    .lane0_q     (lane0_q),
    .lane1_i     (lane1_i),
    .lane1_q     (lane1_q)
  );

  // IFFT

  logic        pair_valid;
  logic        pair_first;
  logic [13:0] pair_lo_i;
  logic [13:0] pair_lo_q;
  logic [13:0] pair_hi_i;
  logic [13:0] pair_hi_q;

  sfb_ifft u_ifft (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .run        (run),
    .lane_valid (lane_valid),
    .lane_first (lane_first),
    .lane0_i    (lane0_i),
    .lane0_q    (lane0_q),
    .lane1_i    (lane1_i),
    .lane1_q    (lane1_q),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_lo_i  (pair_lo_i),
    .pair_lo_q  (pair_lo_q),
    .pair_hi_i  (pair_hi_i),
    .pair_hi_q  (pair_hi_q)
  );

  // WOLA

  sfb_wola #(.OVERLAP(OVERLAP)) u_wola (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .run        (run),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_lo_i  (pair_lo_i),
    .pair_lo_q  (pair_lo_q),
    .pair_hi_i  (pair_hi_i),
    .pair_hi_q  (pair_hi_q),
    .tx_inhibit (tx_inhibit),
    .tx_blank   (tx_blank),
    .if_i       (if_i),
    .if_q       (if_q),
    .if_valid   (if_valid),
    .if_frame   (if_frame)
  );

  // SCAN

  // Chains are stitched in the layout flow; the outputs stay low until then.
  assign scan_out = '0;

endmodule
