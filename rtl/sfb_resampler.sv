// Fractional resampler with the symbol fetch from the playout buffers.
module sfb_resampler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   ring_slot,

  input  logic         valid_s1,
  input  logic [4:0]   carrier_s1,
  input  logic         enable_s1,
  input  logic [1:0]   mod_s1,
  input  logic [23:0]  step_s1,
  input  logic [6:0]   commit_s1,
  input  logic [15:0]  frame_count,

  input  logic [31:0]  ts_rec_valid,
  input  logic [511:0] ts_rec_time,
  input  logic [223:0] ts_rec_ptr,

  output logic [6:0]   read_ptr_s1,
  output logic         ts_hit_s1,
  output logic [15:0]  ts_error_s1,
  output logic         ts_clear,
  output logic [4:0]   ts_clear_carrier,

  output logic         rd_en,
  output logic [4:0]   rd_carrier,
  output logic [5:0]   rd_word,
  input  logic [31:0]  rd_data,
  output logic [223:0] rd_ptr_all,
  output logic         ev_underflow,

  output logic [23:0]  history_s5,
  output logic [3:0]   phase_s5,
  output logic [1:0]   mod_s5
);

  // Resampler state rotates with the slot: position p holds the carrier of stage p. The history
  // keeps the raw codes of s0 (bits 5:0) to s3, each as {present, code}.
  logic [23:0] mu_ring [32];
  logic [3:0]  index_ring [32];
  logic [23:0] history_ring [32];

  logic [6:0]  read_ptr [32];

  // READ POINTER SELECT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_s1 <= '0;
    end else begin
      read_ptr_s1 <= read_ptr[ring_slot];
    end
  end

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      rd_ptr_all[c*7 +: 7] = read_ptr[c];
    end
  end

  // STAGE 1: PHASE STEP AND FETCH

  logic [24:0] sum_s1;
  logic        fetch_s1;
  logic        empty_s1;
  logic        take_s1;
  logic        last_s1;
  logic [3:0]  index_s1;
  logic [3:0]  index_next_s1;
  logic [6:0]  read_ptr_inc_s1;
  logic [6:0]  read_ptr_next_s1;
  logic [4:0]  offset_s1;
  logic        record_valid_s1;
  logic [6:0]  record_ptr_s1;
  logic [15:0] record_time_s1;

  assign index_s1 = index_ring[1];
  assign sum_s1   = {1'b0, mu_ring[1]} + {1'b0, step_s1};
  assign fetch_s1 = enable_s1 && sum_s1[24];
  assign empty_s1 = commit_s1 == read_ptr_s1;
  assign take_s1  = fetch_s1 && !empty_s1;

  always_comb begin
    case (mod_s1)
      2'd0:    last_s1 = index_s1 >= 4'd15;
      2'd1:    last_s1 = index_s1 >= 4'd9;
      2'd2:    last_s1 = index_s1 >= 4'd7;
      default: last_s1 = index_s1 >= 4'd5;
    endcase
  end

  always_comb begin
    case (mod_s1)
      2'd0:    offset_s1 = {index_s1, 1'b0};
      2'd1:    offset_s1 = {index_s1, 1'b0} + {1'b0, index_s1};
      2'd2:    offset_s1 = {index_s1[2:0], 2'b00};
      default: offset_s1 = {index_s1[2:0], 2'b00} + {1'b0, index_s1};
    endcase
  end

  assign read_ptr_inc_s1 = (read_ptr_s1 == 7'd95) ? 7'd0 : read_ptr_s1 + 7'd1;

  always_comb begin
    if (!enable_s1) begin
      read_ptr_next_s1 = commit_s1;
      index_next_s1    = 4'd0;
    end else if (take_s1 && last_s1) begin
      read_ptr_next_s1 = read_ptr_inc_s1;
      index_next_s1    = 4'd0;
    end else if (take_s1) begin
      read_ptr_next_s1 = read_ptr_s1;
      index_next_s1    = index_s1 + 4'd1;
    end else begin
      read_ptr_next_s1 = read_ptr_s1;
      index_next_s1    = index_s1;
    end
  end

  // POINTER RELEASE

  // A pointer is written back only after its word has been read and captured, two edges
  // late, so that the parser never refills a word in the cycle in which it is read.
  logic       release_valid [2:3];
  logic [4:0] release_carrier [2:3];
  logic [6:0] release_ptr [2:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 2; k <= 3; k++) begin
        release_valid[k]   <= 1'b0;
        release_carrier[k] <= '0;
        release_ptr[k]     <= '0;
      end
    end else begin
      release_valid[2]   <= valid_s1;
      release_carrier[2] <= carrier_s1;
      release_ptr[2]     <= read_ptr_next_s1;
      release_valid[3]   <= release_valid[2];
      release_carrier[3] <= release_carrier[2];
      release_ptr[3]     <= release_ptr[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        read_ptr[c] <= '0;
      end
    end else if (release_valid[3]) begin
      read_ptr[release_carrier[3]] <= release_ptr[3];
    end
  end

  // TIMESTAMP RECORD

  // The record is read in stage 1 beside the fetch decision and freed by a pulse one edge later.
  assign record_valid_s1 = ts_rec_valid[carrier_s1];
  assign record_ptr_s1   = ts_rec_ptr[carrier_s1*7 +: 7];
  assign record_time_s1  = ts_rec_time[carrier_s1*16 +: 16];

  assign ts_hit_s1   = take_s1 && index_s1 == 4'd0 && record_valid_s1 && record_ptr_s1 == read_ptr_s1;
  assign ts_error_s1 = frame_count - record_time_s1 - {15'd0, carrier_s1 == 5'd31};

  // READ PORT AND EVENTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en            <= 1'b0;
      rd_carrier       <= '0;
      rd_word          <= '0;
      ev_underflow     <= 1'b0;
      ts_clear         <= 1'b0;
      ts_clear_carrier <= '0;
    end else begin
      rd_en            <= valid_s1 && take_s1;
      rd_carrier       <= carrier_s1;
      rd_word          <= (read_ptr_s1 >= 7'd48) ? 6'(read_ptr_s1 - 7'd48) : read_ptr_s1[5:0];
      ev_underflow     <= valid_s1 && fetch_s1 && empty_s1;
      ts_clear         <= valid_s1 && (ts_hit_s1 || (!enable_s1 && record_valid_s1));
      ts_clear_carrier <= carrier_s1;
    end
  end

  // STAGES 2 TO 4: READ IN FLIGHT

  logic       enable_s [2:4];
  logic       fetch_s [2:4];
  logic       take_s [2:4];
  logic [4:0] offset_s [2:4];
  logic [1:0] mod_s [2:4];
  logic [3:0] phase_s [2:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 2; k <= 4; k++) begin
        enable_s[k] <= 1'b0;
        fetch_s[k]  <= 1'b0;
        take_s[k]   <= 1'b0;
        offset_s[k] <= '0;
        mod_s[k]    <= '0;
        phase_s[k]  <= '0;
      end
      mod_s5   <= '0;
      phase_s5 <= '0;
    end else begin
      enable_s[2] <= enable_s1;
      fetch_s[2]  <= fetch_s1;
      take_s[2]   <= take_s1;
      offset_s[2] <= offset_s1;
      mod_s[2]    <= mod_s1;
      phase_s[2]  <= enable_s1 ? sum_s1[23:20] : 4'd0;
      for (int k = 3; k <= 4; k++) begin
        enable_s[k] <= enable_s[k-1];
        fetch_s[k]  <= fetch_s[k-1];
        take_s[k]   <= take_s[k-1];
        offset_s[k] <= offset_s[k-1];
        mod_s[k]    <= mod_s[k-1];
        phase_s[k]  <= phase_s[k-1];
      end
      mod_s5   <= mod_s[4];
      phase_s5 <= phase_s[4];
    end
  end

  // STAGE 4: SYMBOL EXTRACT

  logic [4:0]  shifted_s4;
  logic [4:0]  code_s4;
  logic [5:0]  entry_s4;
  logic [23:0] history_next_s4;

  assign shifted_s4 = 5'(rd_data >> offset_s[4]);

  always_comb begin
    case (mod_s[4])
      2'd0:    code_s4 = {3'b000, shifted_s4[1:0]};
      2'd1:    code_s4 = {2'b00, shifted_s4[2:0]};
      2'd2:    code_s4 = {1'b0, shifted_s4[3:0]};
      default: code_s4 = shifted_s4[4:0];
    endcase
  end

  // An underflow enters the history as an absent symbol, which maps to (0, 0).
  assign entry_s4 = take_s[4] ? {1'b1, code_s4} : 6'd0;

  always_comb begin
    if (!enable_s[4]) begin
      history_next_s4 = '0;
    end else if (fetch_s[4]) begin
      history_next_s4 = {history_ring[4][17:0], entry_s4};
    end else begin
      history_next_s4 = history_ring[4];
    end
  end

  assign history_s5 = history_ring[5];

  // RINGS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 32; p++) begin
        mu_ring[p]      <= '0;
        index_ring[p]   <= '0;
        history_ring[p] <= '0;
      end
    end else begin
      mu_ring[0]      <= mu_ring[31];
      index_ring[0]   <= index_ring[31];
      history_ring[0] <= history_ring[31];
      for (int p = 1; p < 32; p++) begin
        mu_ring[p]      <= mu_ring[p-1];
        index_ring[p]   <= index_ring[p-1];
        history_ring[p] <= history_ring[p-1];
      end
      mu_ring[2]      <= enable_s1 ? sum_s1[23:0] : 24'd0;
      index_ring[2]   <= index_next_s1;
      history_ring[5] <= history_next_s4;
    end
  end

endmodule
