// Packet parser writing payload words into the per-carrier playout buffers.
module sfb_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  input  logic         word_valid,
  input  logic [33:0]  word,
  output logic         word_pop,
  input  logic         pkt_down,

  input  logic [31:0]  cfg_enable,
  input  logic [223:0] rd_ptr_all,
  output logic [223:0] commit_ptr_all,

  output logic         wr_en,
  output logic [4:0]   wr_carrier,
  output logic [5:0]   wr_word,
  output logic [31:0]  wr_data,

  output logic [31:0]  ts_rec_valid,
  output logic [511:0] ts_rec_time,
  output logic [223:0] ts_rec_ptr,
  input  logic         ts_clear,
  input  logic [4:0]   ts_clear_carrier,

  output logic         ev_full,
  output logic         ev_bad,
  output logic         ev_disabled,
  output logic         ev_cut
);

  localparam logic [2:0] TAG = 3'b101;

  typedef enum logic {
    IDLE,
    PAYLOAD
  } state_t;

  // INPUT REGISTER

  logic        in_valid_q;
  logic        in_first_q;
  logic        in_last_q;
  logic [31:0] in_data_q;

  assign word_pop = word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      in_first_q <= word[33];
      in_last_q  <= word[32];
      in_data_q  <= word[31:0];
    end
  end

  // PACKET STATE

  state_t      state_q;
  logic [4:0]  carrier_q;
  logic [6:0]  working_q;       // next word to write, modulo 96
  logic [6:0]  start_q;         // commit pointer before the packet
  logic [15:0] time_q;
  logic        commit_pending_q; // last word is on the write port

  logic [6:0]  commit_ptr_q [32];

  // HEADER CHECKS

  logic [4:0]  header_carrier;
  logic        header_bad;
  logic        header_enabled;
  logic [6:0]  header_start;
  logic        take;
  logic        take_header;
  logic        take_payload;

  assign take           = in_valid_q && !pkt_down;
  assign take_header    = take && in_first_q;
  assign take_payload   = take && !in_first_q && state_q == PAYLOAD;
  assign header_carrier = in_data_q[31:27];
  assign header_bad     = in_data_q[26:24] != TAG || in_last_q;
  assign header_enabled = cfg_enable[header_carrier];

  // A packet committed in the previous cycle is not yet in the commit array.
  always_comb begin
    if (commit_pending_q && carrier_q == header_carrier) begin
      header_start = working_q;
    end else begin
      header_start = commit_ptr_q[header_carrier];
    end
  end

  // BUFFER FULL CHECK

  logic [6:0] read_ptr;
  logic [6:0] full_read_ptr;    // read pointer at which the working pointer is 48 ahead
  logic       buffer_full;
  logic [6:0] working_next;
  logic [5:0] working_word;

  // The offset goes on the working pointer, which is early, so the late read pointer only
  // passes its multiplexer and one compare.
  assign read_ptr      = rd_ptr_all[carrier_q*7 +: 7];
  assign full_read_ptr = (working_q >= 7'd48) ? working_q - 7'd48 : working_q + 7'd48;
  assign buffer_full   = read_ptr == full_read_ptr;
  assign working_next  = (working_q == 7'd95) ? 7'd0 : working_q + 7'd1;
  assign working_word  = (working_q >= 7'd48) ? 6'(working_q - 7'd48) : working_q[5:0];

  // OUTCOMES

  logic write_word;
  logic drop_full;
  logic cut;

  assign write_word = take_payload && !buffer_full;
  assign drop_full  = take_payload && buffer_full;
  assign cut        = state_q == PAYLOAD && (pkt_down || take_header);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else if (pkt_down) begin
      state_q <= IDLE;
    end else if (take_header) begin
      state_q <= (header_bad || !header_enabled) ? IDLE : PAYLOAD;
    end else if (drop_full || (write_word && in_last_q)) begin
      state_q <= IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_q <= 5'd0;
      working_q <= 7'd0;
      start_q   <= 7'd0;
      time_q    <= 16'd0;
    end else if (take_header) begin
      carrier_q <= header_carrier;
      working_q <= header_start;
      start_q   <= header_start;
      time_q    <= in_data_q[15:0];
    end else if (write_word) begin
      working_q <= working_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_full     <= 1'b0;
      ev_bad      <= 1'b0;
      ev_disabled <= 1'b0;
      ev_cut      <= 1'b0;
    end else begin
      ev_full     <= drop_full;
      ev_bad      <= take_header && header_bad;
      ev_disabled <= take_header && !header_bad && !header_enabled;
      ev_cut      <= cut;
    end
  end

  // WRITE PORT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en      <= 1'b0;
      wr_carrier <= 5'd0;
      wr_word    <= 6'd0;
    end else begin
      wr_en <= write_word;
      if (write_word) begin
        wr_carrier <= carrier_q;
        wr_word    <= working_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      wr_data <= in_data_q;
    end
  end

  // COMMIT AND TIMESTAMP RECORDS

  // The commit waits one cycle so that it lands on the edge at which the memory takes the last
  // word; a fetch can then never read a committed word before it is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending_q <= 1'b0;
    end else begin
      commit_pending_q <= write_word && in_last_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        commit_ptr_q[c] <= 7'd0;
      end
    end else if (commit_pending_q) begin
      commit_ptr_q[carrier_q] <= working_q;
    end
  end

  logic [31:0] record_valid_q;
  logic [15:0] record_time_q [32];
  logic [6:0]  record_ptr_q [32];
  logic        clear_now;
  logic        clear_waits;
  logic        held_take;
  logic        commit_take;
  logic        commit_held;
  logic [4:0]  record_index;
  logic [15:0] record_time_in;
  logic [6:0]  record_ptr_in;

  // A packet that completes while its carrier's record is taken is held for one clear. The
  // resampler frees a record one edge after the fetch that reaches it, so a packet completed in
  // the fetch's own cycle takes the record here. A clear that waits through a hold keeps it.
  logic        held_valid_q;
  logic [4:0]  held_carrier_q;
  logic [15:0] held_time_q;
  logic [6:0]  held_ptr_q;

  assign clear_now   = ts_clear && run;
  assign clear_waits = ts_clear && !run;
  assign held_take   = clear_now && held_valid_q && held_carrier_q == ts_clear_carrier;
  assign commit_take = commit_pending_q && (!record_valid_q[carrier_q] ||
                       (clear_now && ts_clear_carrier == carrier_q));
  assign commit_held = commit_pending_q && !commit_take &&
                       (!clear_waits || carrier_q == ts_clear_carrier);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_q   <= 1'b0;
      held_carrier_q <= '0;
      held_time_q    <= '0;
      held_ptr_q     <= '0;
    end else if (!(clear_waits && held_valid_q)) begin
      held_valid_q   <= commit_held;
      held_carrier_q <= carrier_q;
      held_time_q    <= time_q;
      held_ptr_q     <= start_q;
    end
  end

  // Every packet has a header and a payload word, so commits are at least two cycles apart, and
  // a held packet and a new one never take a record in the same cycle.
  assign record_index   = held_take ? held_carrier_q : carrier_q;
  assign record_time_in = held_take ? held_time_q : time_q;
  assign record_ptr_in  = held_take ? held_ptr_q : start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= 32'd0;
    end else begin
      if (clear_now) begin
        record_valid_q[ts_clear_carrier] <= held_take;
      end
      if (commit_take) begin
        record_valid_q[carrier_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        record_time_q[c] <= 16'd0;
        record_ptr_q[c]  <= 7'd0;
      end
    end else if (held_take || commit_take) begin
      record_time_q[record_index] <= record_time_in;
      record_ptr_q[record_index]  <= record_ptr_in;
    end
  end

  // FLAT OUTPUTS

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      commit_ptr_all[c*7 +: 7] = commit_ptr_q[c];
      ts_rec_time[c*16 +: 16]  = record_time_q[c];
      ts_rec_ptr[c*7 +: 7]     = record_ptr_q[c];
    end
  end

  assign ts_rec_valid = record_valid_q;

endmodule
