// Carrier path with loops, resampler, mapper and interpolator, one carrier a slot.
module sfb_carrier_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic [4:0]   slot,

  input  logic [31:0]  cfg_enable,
  input  logic [63:0]  cfg_mod,
  input  logic [191:0] cfg_bin,
  input  logic [767:0] cfg_rate,
  input  logic [511:0] cfg_fine,
  input  logic [5:0]   fill_target,
  input  logic [3:0]   loop_kp,
  input  logic [3:0]   loop_ki,
  input  logic [3:0]   loop_kf,
  input  logic [3:0]   loop_kt,
  input  logic         fill_en,
  input  logic         ts_en,

  input  logic [223:0] commit_ptr_all,
  input  logic [31:0]  ts_rec_valid,
  input  logic [511:0] ts_rec_time,
  input  logic [223:0] ts_rec_ptr,
  output logic         ts_clear,
  output logic [4:0]   ts_clear_carrier,

  output logic         rd_clk,
  output logic         rd_en,
  output logic [4:0]   rd_carrier,
  output logic [5:0]   rd_word,
  input  logic [31:0]  rd_data,
  output logic [223:0] rd_ptr_all,

  output logic         smp_valid,
  output logic         smp_enable,
  output logic [4:0]   smp_carrier,
  output logic         smp_parity,
  output logic [5:0]   smp_bin,
  output logic [13:0]  smp_i,
  output logic [13:0]  smp_q,
  output logic [9:0]   smp_phase,
  output logic         ev_underflow,

  input  logic [4:0]   state_index,
  output logic [6:0]   state_fill,
  output logic [15:0]  state_ts_err
);

  // CLOCK GATE

  logic gclk;

  sfb_clock_gate u_gate (
    .clk     (clk),
    .en      (run),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  assign rd_clk = gclk;

  // FRAME COUNT

  // The slot is counted here on the gated edges, which keeps the wide selects on local
  // registers and holds it through a pause. The count and the ring of per-carrier state stay
  // in step with frame timing because every gated edge advances its slot by one.
  logic [15:0] frame_count;
  logic        rate_ready;    // frame 0 has left a loop output
  logic [4:0]  ring_slot;     // slot of the next gated edge, carrier at ring position 0

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      rate_ready  <= 1'b0;
      ring_slot   <= '0;
    end else begin
      ring_slot <= ring_slot + 5'd1;
      if (ring_slot == 5'd31) begin
        frame_count <= frame_count + 16'd1;
        rate_ready  <= 1'b1;
      end
    end
  end

  // synthesis translate_off
  // The flops take a defined slot only at the falling edge of reset, so the check waits
  // for that edge.
  bit reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  ring_alignment: assert property (@(posedge gclk) disable iff (!rst_n || !reset_seen) slot == ring_slot);
  // synthesis translate_on

  // SLOT SELECT

  logic [6:0]  stage_valid;    // bit k-1 for stage k
  logic [4:0]  carrier_s1;
  logic        enable_s1;
  logic [1:0]  mod_s1;
  logic [5:0]  bin_s1;
  logic [23:0] rate_s1;
  logic [15:0] fine_s1;
  logic [6:0]  commit_s1;
  logic        rate_ready_s1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      carrier_s1    <= '0;
      enable_s1     <= 1'b0;
      mod_s1        <= '0;
      bin_s1        <= '0;
      rate_s1       <= '0;
      fine_s1       <= '0;
      commit_s1     <= '0;
      rate_ready_s1 <= 1'b0;
    end else begin
      stage_valid   <= {stage_valid[5:0], 1'b1};
      carrier_s1    <= ring_slot;
      enable_s1     <= cfg_enable[ring_slot];
      mod_s1        <= cfg_mod[ring_slot*2 +: 2];
      bin_s1        <= cfg_bin[ring_slot*6 +: 6];
      rate_s1       <= cfg_rate[ring_slot*24 +: 24];
      fine_s1       <= cfg_fine[ring_slot*16 +: 16];
      commit_s1     <= commit_ptr_all[ring_slot*7 +: 7];
      rate_ready_s1 <= rate_ready;
    end
  end

  // LOOPS

  logic [23:0] step_s1;
  logic [6:0]  read_ptr_s1;
  logic        ts_hit_s1;
  logic [15:0] ts_error_s1;

  sfb_loops u_loops (
    .clk           (gclk),
    .rst_n         (rst_n),
    .fill_target   (fill_target),
    .loop_kp       (loop_kp),
    .loop_ki       (loop_ki),
    .loop_kf       (loop_kf),
    .loop_kt       (loop_kt),
    .fill_en       (fill_en),
    .ts_en         (ts_en),
    .enable_s1     (enable_s1),
    .rate_ready_s1 (rate_ready_s1),
    .rate_s1       (rate_s1),
    .commit_s1     (commit_s1),
    .read_ptr_s1   (read_ptr_s1),
    .ts_hit_s1     (ts_hit_s1),
    .ts_error_s1   (ts_error_s1),
    .step_s1       (step_s1),
    .ring_slot     (ring_slot),
    .state_index   (state_index),
    .state_ts_err  (state_ts_err)
  );

  // RESAMPLER

  logic [23:0] history_s5;
  logic [3:0]  phase_s5;
  logic [1:0]  mod_s5;

  sfb_resampler u_resampler (
    .clk              (gclk),
    .rst_n            (rst_n),
    .ring_slot        (ring_slot),
    .valid_s1         (stage_valid[0]),
    .carrier_s1       (carrier_s1),
    .enable_s1        (enable_s1),
    .mod_s1           (mod_s1),
    .step_s1          (step_s1),
    .commit_s1        (commit_s1),
    .frame_count      (frame_count),
    .ts_rec_valid     (ts_rec_valid),
    .ts_rec_time      (ts_rec_time),
    .ts_rec_ptr       (ts_rec_ptr),
    .read_ptr_s1      (read_ptr_s1),
    .ts_hit_s1        (ts_hit_s1),
    .ts_error_s1      (ts_error_s1),
    .ts_clear         (ts_clear),
    .ts_clear_carrier (ts_clear_carrier),
    .rd_en            (rd_en),
    .rd_carrier       (rd_carrier),
    .rd_word          (rd_word),
    .rd_data          (rd_data),
    .rd_ptr_all       (rd_ptr_all),
    .ev_underflow     (ev_underflow),
    .history_s5       (history_s5),
    .phase_s5         (phase_s5),
    .mod_s5           (mod_s5)
  );

  // INTERPOLATOR

  sfb_interp u_interp (
    .clk        (gclk),
    .rst_n      (rst_n),
    .history_s5 (history_s5),
    .mod_s5     (mod_s5),
    .phase_s5   (phase_s5),
    .sample_i   (smp_i),
    .sample_q   (smp_q)
  );

  // FINE PHASE

  logic [9:0] phase_s2;

  sfb_carrier_phase u_phase (
    .clk       (gclk),
    .rst_n     (rst_n),
    .enable_s1 (enable_s1),
    .fine_s1   (fine_s1),
    .phase_s2  (phase_s2)
  );

  // RECORD TAGS

  logic [5:0] enable_tag;    // bit k-2 for stage k
  logic [5:0] bin_tag [2:7];
  logic [9:0] phase_tag [3:7];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      enable_tag <= '0;
      for (int k = 2; k <= 7; k++) begin
        bin_tag[k] <= '0;
      end
      for (int k = 3; k <= 7; k++) begin
        phase_tag[k] <= '0;
      end
    end else begin
      enable_tag   <= {enable_tag[4:0], enable_s1};
      bin_tag[2]   <= bin_s1;
      phase_tag[3] <= phase_s2;
      for (int k = 3; k <= 7; k++) begin
        bin_tag[k] <= bin_tag[k-1];
      end
      for (int k = 4; k <= 7; k++) begin
        phase_tag[k] <= phase_tag[k-1];
      end
    end
  end

  // OUTPUT RECORD

  // Carrier and frame parity follow from the slot count seven cycles on.
  logic [4:0] record_carrier;

  assign record_carrier = ring_slot - 5'd7;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid   <= 1'b0;
      smp_enable  <= 1'b0;
      smp_carrier <= '0;
      smp_parity  <= 1'b0;
      smp_bin     <= '0;
      smp_phase   <= '0;
    end else begin
      smp_valid   <= stage_valid[6];
      smp_enable  <= enable_tag[5];
      smp_carrier <= record_carrier;
      smp_parity  <= frame_count[0] ^ (ring_slot < 5'd7);
      smp_bin     <= bin_tag[7];
      smp_phase   <= phase_tag[7];
    end
  end

  // STATE READBACK

  logic [7:0] state_diff;

  assign state_diff = {1'b0, commit_ptr_all[state_index*7 +: 7]} - {1'b0, rd_ptr_all[state_index*7 +: 7]};
  assign state_fill = state_diff[7] ? 7'(state_diff + 8'd96) : state_diff[6:0];

endmodule
