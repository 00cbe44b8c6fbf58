// Time-shared fill-level and timestamp loops that set each carrier's rate.
module sfb_loops (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0]  fill_target,
  input  logic [3:0]  loop_kp,
  input  logic [3:0]  loop_ki,
  input  logic [3:0]  loop_kf,
  input  logic [3:0]  loop_kt,
  input  logic        fill_en,
  input  logic        ts_en,

  input  logic        enable_s1,
  input  logic        rate_ready_s1,
  input  logic [23:0] rate_s1,
  input  logic [6:0]  commit_s1,
  input  logic [6:0]  read_ptr_s1,
  input  logic        ts_hit_s1,
  input  logic [15:0] ts_error_s1,
  output logic [23:0] step_s1,

  input  logic [4:0]  ring_slot,
  input  logic [4:0]  state_index,
  output logic [15:0] state_ts_err
);

  localparam logic signed [23:0] MAX24 = 24'sh7FFFFF;
  localparam logic signed [23:0] MIN24 = 24'sh800000;

  // Loop state rotates with the slot: position p holds the carrier of stage p.
  logic signed [23:0] integ_ring [32];
  logic        [23:0] rate_ring [32];
  logic signed [15:0] ts_error_ring [32];
  logic        [31:0] ts_new_ring;        // error measured since the carrier's last slot

  // SETTINGS

  // Taken in the carrier's slot so that a write to LOOP never splits one carrier's update.
  logic [5:0] target_s1;
  logic [3:0] kp_s1;
  logic [3:0] ki_s1;
  logic [3:0] kf_s1;
  logic [3:0] kt_s1;
  logic       fill_on_s1;
  logic       ts_on_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_s1  <= '0;
      kp_s1      <= '0;
      ki_s1      <= '0;
      kf_s1      <= '0;
      kt_s1      <= '0;
      fill_on_s1 <= 1'b0;
      ts_on_s1   <= 1'b0;
    end else begin
      target_s1  <= fill_target;
      kp_s1      <= loop_kp;
      ki_s1      <= loop_ki;
      kf_s1      <= loop_kf;
      kt_s1      <= loop_kt;
      fill_on_s1 <= fill_en;
      ts_on_s1   <= ts_en;
    end
  end

  // STAGE 1: RATE IN USE, FILL AND TIMESTAMP TERMS

  logic                active_s1;
  logic        [7:0]   fill_diff_s1;
  logic        [6:0]   fill_s1;
  logic signed [15:0]  ts_new_error_s1;
  logic signed [30:0]  ts_shifted_s1;
  logic signed [23:0]  ts_term_s1;

  assign step_s1   = (rate_ready_s1 && (fill_on_s1 || ts_on_s1)) ? rate_ring[1] : rate_s1;
  assign active_s1 = enable_s1 && (fill_on_s1 || ts_on_s1);

  assign fill_diff_s1 = {1'b0, commit_s1} - {1'b0, read_ptr_s1};
  assign fill_s1      = fill_diff_s1[7] ? 7'(fill_diff_s1 + 8'd96) : fill_diff_s1[6:0];

  // A measurement acts in one slot only. Held on, an early packet's error could stop the carrier,
  // and a stopped carrier fetches nothing that would measure again.
  assign ts_new_error_s1 = ts_new_ring[1] ? ts_error_ring[1] : 16'sd0;
  assign ts_shifted_s1   = 31'(ts_new_error_s1) <<< kt_s1;

  always_comb begin
    if (ts_shifted_s1 > 31'(MAX24)) begin
      ts_term_s1 = MAX24;
    end else if (ts_shifted_s1 < 31'(MIN24)) begin
      ts_term_s1 = MIN24;
    end else begin
      ts_term_s1 = 24'(ts_shifted_s1);
    end
  end

  logic signed [7:0]  fill_error_s2;
  logic signed [23:0] ts_term_s2;
  logic [3:0]         kp_s2;
  logic [3:0]         ki_s2;
  logic [3:0]         kf_s2;
  logic               active_s2;
  logic [23:0]        rate_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_error_s2 <= '0;
      ts_term_s2    <= '0;
      kp_s2         <= '0;
      ki_s2         <= '0;
      kf_s2         <= '0;
      active_s2     <= 1'b0;
      rate_s2       <= '0;
    end else begin
      fill_error_s2 <= (active_s1 && fill_on_s1) ? $signed({1'b0, fill_s1}) - $signed({2'b00, target_s1}) : 8'sd0;
      ts_term_s2    <= (active_s1 && ts_on_s1) ? ts_term_s1 : 24'sd0;
      kp_s2         <= kp_s1;
      ki_s2         <= ki_s1;
      kf_s2         <= kf_s1;
      active_s2     <= active_s1;
      rate_s2       <= rate_s1;
    end
  end

  // STAGE 2: LOOP ERROR

  logic signed [23:0] fill_term_s2;
  logic signed [24:0] error_sum_s2;
  logic signed [23:0] error_s2;

  assign fill_term_s2 = 24'(fill_error_s2) <<< kf_s2;
  assign error_sum_s2 = 25'(fill_term_s2) + 25'(ts_term_s2);

  always_comb begin
    if (error_sum_s2 > 25'(MAX24)) begin
      error_s2 = MAX24;
    end else if (error_sum_s2 < 25'(MIN24)) begin
      error_s2 = MIN24;
    end else begin
      error_s2 = 24'(error_sum_s2);
    end
  end

  logic signed [23:0] error_s3;
  logic [3:0]         kp_s3;
  logic [3:0]         ki_s3;
  logic               active_s3;
  logic [23:0]        rate_s3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_s3  <= '0;
      kp_s3     <= '0;
      ki_s3     <= '0;
      active_s3 <= 1'b0;
      rate_s3   <= '0;
    end else begin
      error_s3  <= error_s2;
      kp_s3     <= kp_s2;
      ki_s3     <= ki_s2;
      active_s3 <= active_s2;
      rate_s3   <= rate_s2;
    end
  end

  // STAGE 3: INTEGRATOR

  logic signed [24:0] integ_sum_s3;
  logic signed [24:0] integ_floor_s3;
  logic signed [23:0] integ_s3;

  assign integ_sum_s3   = 25'(integ_ring[3]) + 25'(error_s3 >>> ki_s3);
  assign integ_floor_s3 = -$signed({2'b00, rate_s3[23:1]});

  // The floor, half the nominal rate, keeps an old error from holding the carrier at rate 0.
  always_comb begin
    if (!active_s3) begin
      integ_s3 = 24'sd0;
    end else if (integ_sum_s3 < integ_floor_s3) begin
      integ_s3 = 24'(integ_floor_s3);
    end else if (integ_sum_s3 > 25'(MAX24)) begin
      integ_s3 = MAX24;
    end else begin
      integ_s3 = 24'(integ_sum_s3);
    end
  end

  logic signed [23:0] proportional_s4;
  logic [23:0]        rate_s4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_s4 <= '0;
      rate_s4         <= '0;
    end else begin
      proportional_s4 <= error_s3 >>> kp_s3;
      rate_s4         <= rate_s3;
    end
  end

  // STAGE 4: RATE OF THE NEXT FRAME

  logic signed [25:0] rate_sum_s4;
  logic [23:0]        rate_next_s4;

  assign rate_sum_s4 = $signed({2'b00, rate_s4}) + 26'(proportional_s4) + 26'(integ_ring[4]);

  always_comb begin
    if (rate_sum_s4 < 26'sd0) begin
      rate_next_s4 = 24'd0;
    end else if (rate_sum_s4 > 26'sh800000) begin
      rate_next_s4 = 24'h800000;
    end else begin
      rate_next_s4 = rate_sum_s4[23:0];
    end
  end

  // RINGS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 32; p++) begin
        integ_ring[p]    <= '0;
        rate_ring[p]     <= '0;
        ts_error_ring[p] <= '0;
      end
      ts_new_ring <= '0;
    end else begin
      integ_ring[0]    <= integ_ring[31];
      rate_ring[0]     <= rate_ring[31];
      ts_error_ring[0] <= ts_error_ring[31];
      for (int p = 1; p < 32; p++) begin
        integ_ring[p]    <= integ_ring[p-1];
        rate_ring[p]     <= rate_ring[p-1];
        ts_error_ring[p] <= ts_error_ring[p-1];
      end
      ts_error_ring[2] <= ts_hit_s1 ? ts_error_s1 : ts_error_ring[1];
      ts_new_ring      <= {ts_new_ring[30:2], ts_hit_s1, ts_new_ring[0], ts_new_ring[31]};
      integ_ring[4]    <= integ_s3;
      rate_ring[5]     <= rate_next_s4;
    end
  end

  // STATE READBACK

  logic [4:0] state_position;

  assign state_position = ring_slot - state_index;
  assign state_ts_err   = ts_error_ring[state_position];

endmodule
