// Core register file behind the four-phase transfer from the ring node.
module sfb_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  input  logic         xfer_req,
  input  logic         xfer_write,
  input  logic [7:0]   xfer_addr,
  input  logic [31:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,
  output logic         xfer_error,

  output logic [31:0]  cfg_enable,
  output logic [63:0]  cfg_mod,
  output logic [191:0] cfg_bin,
  output logic [767:0] cfg_rate,
  output logic [511:0] cfg_fine,
  output logic [5:0]   fill_target,
  output logic [3:0]   loop_kp,
  output logic [3:0]   loop_ki,
  output logic [3:0]   loop_kf,
  output logic [3:0]   loop_kt,
  output logic         fill_en,
  output logic         ts_en,

  input  logic [4:0]   status,
  output logic         tx_inhibit,
  output logic [4:0]   state_index,
  input  logic [6:0]   state_fill,
  input  logic [15:0]  state_ts_err,

  input  logic         ev_full,
  input  logic         ev_bad,
  input  logic         ev_disabled,
  input  logic         ev_cut,
  input  logic         ev_underflow,
  input  logic         ev_align
);

  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_LOOP   = 8'h03;
  localparam logic [7:0] ADDR_TX_CTRL = 8'h04;
  localparam logic [7:0] ADDR_COUNT  = 8'h08;  // six counters from here
  localparam logic [2:0] PAGE_CFG    = 3'd2;   // 0x40 + c
  localparam logic [2:0] PAGE_RATE   = 3'd3;   // 0x60 + c
  localparam logic [2:0] PAGE_FINE   = 3'd4;   // 0x80 + c
  localparam logic [2:0] PAGE_STATE  = 3'd5;   // 0xA0 + c

  localparam int COUNTERS = 6;

  // TRANSFER HANDSHAKE

  logic        req_seen;
  logic        armed_q;
  logic        access_q;        // address taken, decode under way
  logic        execute_q;       // registers written and read
  logic        ack_q;
  logic        start;
  logic        access_write_q;
  logic [7:0]  access_addr_q;
  logic [25:0] access_wdata_q;  // widest field ends at bit 25

  // The stages come out of reset showing a request, so that a request still held from before
  // a core reset has to be seen low before it can arm the handshake.
  sfb_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (req_seen)
  );

  assign start = req_seen && armed_q && !access_q && !execute_q && !ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q   <= 1'b0;
      access_q  <= 1'b0;
      execute_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      if (!req_seen) begin
        armed_q <= 1'b1;
      end
      access_q  <= start;
      execute_q <= access_q;
      ack_q     <= (ack_q || execute_q) && req_seen;
    end
  end

  // The ring holds these stable while its request is high. The address is reset because it
  // also selects the carrier state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_addr_q <= 8'd0;
    end else if (start) begin
      access_addr_q <= xfer_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write_q <= xfer_write;
      access_wdata_q <= xfer_wdata[25:0];
    end
  end

  assign xfer_ack    = ack_q;
  assign state_index = access_addr_q[4:0];

  // DECODE

  logic [4:0]  index;
  logic [2:0]  page;
  logic [2:0]  count_index;
  logic        hit_status_q;
  logic        hit_loop_q;
  logic        hit_tx_q;
  logic        hit_count_q;
  logic        hit_cfg_q;
  logic        hit_rate_q;
  logic        hit_fine_q;
  logic        hit_state_q;
  logic [15:0] state_ts_err_q;
  logic [6:0]  state_fill_q;
  logic        read_only;
  logic        mapped;
  logic        write_ok;

  assign index       = access_addr_q[4:0];
  assign page        = access_addr_q[7:5];
  assign count_index = 3'(access_addr_q - ADDR_COUNT);

  // The carrier state is taken here too, which gives its multiplexer in the carrier path a
  // cycle of its own.
  always_ff @(posedge clk) begin
    if (access_q) begin
      hit_status_q   <= access_addr_q == ADDR_STATUS;
      hit_loop_q     <= access_addr_q == ADDR_LOOP;
      hit_tx_q       <= access_addr_q == ADDR_TX_CTRL;
      hit_count_q    <= access_addr_q >= ADDR_COUNT && access_addr_q < ADDR_COUNT + 8'(COUNTERS);
      hit_cfg_q      <= page == PAGE_CFG;
      hit_rate_q     <= page == PAGE_RATE;
      hit_fine_q     <= page == PAGE_FINE;
      hit_state_q    <= page == PAGE_STATE;
      state_ts_err_q <= state_ts_err;
      state_fill_q   <= state_fill;
    end
  end

  assign read_only = hit_status_q || hit_state_q;
  assign mapped    = hit_status_q || hit_loop_q || hit_tx_q || hit_count_q || hit_cfg_q ||
                     hit_rate_q || hit_fine_q || hit_state_q;
  assign write_ok  = execute_q && access_write_q && mapped && !read_only;

  // LOOP REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_target <= 6'd24;
      loop_kp     <= 4'd0;
      loop_ki     <= 4'd0;
      loop_kf     <= 4'd0;
      loop_kt     <= 4'd0;
      fill_en     <= 1'b0;
      ts_en       <= 1'b0;
    end else if (write_ok && hit_loop_q) begin
      fill_target <= access_wdata_q[5:0];
      loop_kp     <= access_wdata_q[11:8];
      loop_ki     <= access_wdata_q[15:12];
      loop_kf     <= access_wdata_q[19:16];
      loop_kt     <= access_wdata_q[23:20];
      fill_en     <= access_wdata_q[24];
      ts_en       <= access_wdata_q[25];
    end
  end

  // TRANSMIT CONTROL

  // INHIBIT is applied by the IF output at the next sample 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_inhibit <= 1'b0;
    end else if (write_ok && hit_tx_q) begin
      tx_inhibit <= access_wdata_q[0];
    end
  end

  // CARRIER REGISTERS

  logic [31:0] enable_q;
  logic [1:0]  mod_q [32];
  logic [5:0]  bin_q [32];
  logic [23:0] rate_q [32];
  logic [15:0] fine_q [32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        enable_q[c] <= 1'b0;
        mod_q[c]    <= 2'd0;
        bin_q[c]    <= 6'd0;
      end
    end else if (write_ok && hit_cfg_q) begin
      enable_q[index] <= access_wdata_q[0];
      mod_q[index]    <= access_wdata_q[2:1];
      bin_q[index]    <= access_wdata_q[13:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        rate_q[c] <= 24'd0;
      end
    end else if (write_ok && hit_rate_q) begin
      rate_q[index] <= access_wdata_q[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        fine_q[c] <= 16'd0;
      end
    end else if (write_ok && hit_fine_q) begin
      fine_q[index] <= access_wdata_q[15:0];
    end
  end

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      cfg_enable[c]          = enable_q[c];
      cfg_mod[c*2 +: 2]      = mod_q[c];
      cfg_bin[c*6 +: 6]      = bin_q[c];
      cfg_rate[c*24 +: 24]   = rate_q[c];
      cfg_fine[c*16 +: 16]   = fine_q[c];
    end
  end

  // COUNTERS

  logic [15:0]         count_q [COUNTERS];
  logic [COUNTERS-1:0] events;

  // Order of the counter addresses from 0x08.
  assign events = {ev_align, ev_underflow && run, ev_cut, ev_disabled, ev_bad, ev_full};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count_q[i] <= 16'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (write_ok && hit_count_q && count_index == 3'(i)) begin
          count_q[i] <= 16'd0;
        end else if (events[i] && count_q[i] != 16'hFFFF) begin
          count_q[i] <= count_q[i] + 16'd1;
        end
      end
    end
  end

  // READ DATA

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (hit_status_q) begin
      read_value[4:0] = status;
    end
    if (hit_loop_q) begin
      read_value[5:0]   = fill_target;
      read_value[11:8]  = loop_kp;
      read_value[15:12] = loop_ki;
      read_value[19:16] = loop_kf;
      read_value[23:20] = loop_kt;
      read_value[24]    = fill_en;
      read_value[25]    = ts_en;
    end
    if (hit_tx_q) begin
      read_value[0] = tx_inhibit;
    end
    if (hit_count_q) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (count_index == 3'(i)) begin
          read_value[15:0] = count_q[i];
        end
      end
    end
    if (hit_cfg_q) begin
      read_value[0]    = enable_q[index];
      read_value[2:1]  = mod_q[index];
      read_value[13:8] = bin_q[index];
    end
    if (hit_rate_q) begin
      read_value[23:0] = rate_q[index];
    end
    if (hit_fine_q) begin
      read_value[15:0] = fine_q[index];
    end
    if (hit_state_q) begin
      read_value[6:0]   = state_fill_q;
      read_value[31:16] = state_ts_err_q;
    end
  end

  // The hold registers have no reset, so a core reset cannot change them while the ring may
  // still be taking them under a late acknowledge.
  always_ff @(posedge clk) begin
    if (execute_q) begin
      xfer_error <= !mapped || (access_write_q && read_only);
      xfer_rdata <= (access_write_q || !mapped) ? 32'd0 : read_value;
    end
  end

endmodule
