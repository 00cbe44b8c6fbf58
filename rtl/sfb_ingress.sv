// Ingress FIFO from pkt_clk into the core clock.
module sfb_ingress (
  input  logic        pkt_clk,
  input  logic        pkt_rst_n,
  input  logic        core_rst_pkt_n,   // core reset, released on pkt_clk
  input  logic [31:0] ing_data,
  input  logic        ing_valid,
  input  logic        ing_first,
  input  logic        ing_last,
  output logic        ing_ready,

  input  logic        clk,
  input  logic        rst_n,
  output logic        word_valid,
  output logic [33:0] word,
  input  logic        word_pop,
  output logic        pkt_down
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // STORAGE AND POINTERS

  logic [33:0] storage [DEPTH];
  logic [4:0]  wptr_bin_q;
  logic [4:0]  wptr_gray_q;
  logic [4:0]  rptr_bin_q;
  logic [4:0]  rptr_gray_q;

  // WRITE SIDE (pkt_clk)

  logic        write_side_rst_n;
  logic        core_up_pkt;     // core side out of reset, seen on pkt_clk
  logic [4:0]  rptr_gray_pkt;   // read pointer, seen on pkt_clk
  logic        in_valid_q;
  logic [33:0] in_word_q;
  logic        ready_q;
  logic        accept;
  logic        write_clear;
  logic [4:0]  wptr_bin_next;
  logic [4:0]  rptr_bin_pkt;
  logic [4:0]  occupancy_next;

  // A core reset clears the flag and ing_ready as it asserts. The flag rises again only once the
  // core's own synchronised reset has released.
  assign write_side_rst_n = pkt_rst_n && core_rst_pkt_n;

  sfb_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_up_sync (
    .clk   (pkt_clk),
    .rst_n (write_side_rst_n),
    .d     (rst_n),
    .q     (core_up_pkt)
  );

  sfb_sync #(
    .WIDTH       (5),
    .STAGES      (3),
    .RESET_VALUE (5'd0)
  ) u_rptr_sync (
    .clk   (pkt_clk),
    .rst_n (pkt_rst_n),
    .d     (rptr_gray_q),
    .q     (rptr_gray_pkt)
  );

  assign accept = ing_valid && ready_q;

  always_ff @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  always_ff @(posedge pkt_clk) begin
    in_word_q <= {ing_first, ing_last, ing_data};
  end

  always_ff @(posedge pkt_clk) begin
    if (in_valid_q) begin
      storage[wptr_bin_q[3:0]] <= in_word_q;
    end
  end

  // The write pointer is cleared through its D input rather than by an asynchronous reset. A
  // pointer that dropped asynchronously could be caught half-changed by the core before the
  // reset-seen flag got there. Cleared on a pkt_clk edge, the change takes three stages to reach
  // the core and the flag only two, so the flag always comes first.
  assign write_clear   = !pkt_rst_n || !core_up_pkt;
  assign wptr_bin_next = wptr_bin_q + {4'd0, in_valid_q};

  always_ff @(posedge pkt_clk) begin
    if (write_clear) begin
      wptr_bin_q  <= 5'd0;
      wptr_gray_q <= 5'd0;
    end else begin
      wptr_bin_q  <= wptr_bin_next;
      wptr_gray_q <= to_gray(wptr_bin_next);
    end
  end

  // Words held after this edge, counting the one in the port register. The synchronised read
  // pointer lags, so the count errs high.
  assign rptr_bin_pkt   = from_gray(rptr_gray_pkt);
  assign occupancy_next = wptr_bin_next + {4'd0, accept} - rptr_bin_pkt;

  always_ff @(posedge pkt_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_up_pkt && occupancy_next < 5'd16;
    end
  end

  assign ing_ready = ready_q;

  // READ SIDE (core clock)

  logic       pkt_up_core;      // ingress side out of reset, seen on the core clock
  logic [4:0] wptr_gray_core;   // write pointer, seen on the core clock
  logic [4:0] rptr_bin_next;
  logic       read_clear;
  logic       not_empty;
  logic       take;

  sfb_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_pkt_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pkt_rst_n),
    .q     (pkt_up_core)
  );

  sfb_sync #(
    .WIDTH       (5),
    .STAGES      (3),
    .RESET_VALUE (5'd0)
  ) u_wptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wptr_gray_q),
    .q     (wptr_gray_core)
  );

  assign not_empty  = rptr_gray_q != wptr_gray_core;
  assign word_valid = pkt_up_core && not_empty;
  assign word       = storage[rptr_bin_q[3:0]];
  assign take       = word_pop && word_valid;

  // Cleared through D for the same reason as the write pointer.
  assign read_clear    = !rst_n || !pkt_up_core;
  assign rptr_bin_next = rptr_bin_q + {4'd0, take};

  always_ff @(posedge clk) begin
    if (read_clear) begin
      rptr_bin_q  <= 5'd0;
      rptr_gray_q <= 5'd0;
    end else begin
      rptr_bin_q  <= rptr_bin_next;
      rptr_gray_q <= to_gray(rptr_bin_next);
    end
  end

  assign pkt_down = !pkt_up_core;

endmodule
