// Frame timing: slot count, data path run and the clock switch sequence.
module sfb_frame_timing (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_strobe,
  input  logic       clk_sel,       // ring domain
  input  logic       a_on,          // samp_a domain
  input  logic       b_on,          // samp_b domain
  output logic       mux_sel,
  output logic       run,
  output logic [4:0] slot,
  output logic [3:0] status,
  output logic       ev_align
);

  typedef enum logic [1:0] {
    WAIT_STROBE,
    RUN,
    PAUSE,
    SWITCHING
  } state_t;

  state_t state_q;
  logic   strobe_q;
  logic   clk_sel_seen;
  logic   a_seen;
  logic   b_seen;
  logic   frame_end;
  logic   switch_due;
  logic   target_seen;
  logic   started_q;     // data path has run since the core reset
  logic   start_switch;

  // PORT REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= frame_strobe;
    end
  end

  // SYNCHRONISERS

  sfb_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_clk_sel_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clk_sel),
    .q     (clk_sel_seen)
  );

  sfb_sync #(
    .WIDTH       (2),
    .STAGES      (2),
    .RESET_VALUE (2'b01)
  ) u_on_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({b_on, a_on}),
    .q     ({b_seen, a_seen})
  );

  // SEQUENCE

  assign frame_end = slot == 5'd31;
  assign switch_due = frame_end && (clk_sel_seen != mux_sel);
  assign target_seen = mux_sel ? (b_seen && !a_seen) : (a_seen && !b_seen);

  // Before the first start the data path holds no frame, so a new select is applied at once.
  assign start_switch = !started_q && (clk_sel_seen != mux_sel);

  // A strobe is on time when the cycle after it would be slot 0, which is where a start puts it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= WAIT_STROBE;
      run <= 1'b0;
      slot <= 5'd0;
      mux_sel <= 1'b0;
      ev_align <= 1'b0;
      started_q <= 1'b0;
    end else begin
      ev_align <= (state_q == RUN) && strobe_q && !frame_end;
      case (state_q)
        WAIT_STROBE: begin
          if (start_switch) begin
            state_q <= PAUSE;
          end else if (strobe_q) begin
            state_q <= RUN;
            run <= 1'b1;
            slot <= 5'd0;
            started_q <= 1'b1;
          end
        end
        RUN: begin
          slot <= slot + 5'd1;
          if (switch_due) begin
            state_q <= PAUSE;
            run <= 1'b0;
          end
        end
        // The data path is held from here on, so the mux may move.
        PAUSE: begin
          mux_sel <= !mux_sel;
          state_q <= SWITCHING;
        end
        SWITCHING: begin
          if (target_seen) begin
            state_q <= WAIT_STROBE;
          end
        end
      endcase
    end
  end

  // STATUS

  assign status[0] = b_seen;
  assign status[1] = run;
  assign status[2] = (state_q == PAUSE) || (state_q == SWITCHING);
  assign status[3] = state_q == WAIT_STROBE;

endmodule
