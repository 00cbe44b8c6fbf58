`timescale 1ps/1ps

module sfb_ring_tb;

  localparam int RING_HALF = 20000;   // 25 MHz
  localparam int CORE_HALF = 4521;    // 110.592 MHz
  localparam int RESET_LOW = 320000;
  localparam int OVERLAP   = 6;

  // CLOCKS AND RESETS

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_port_n = 1'b0;
  logic core_rst_port_n = 1'b0;
  logic ring_rst_n;
  logic core_rst_n;
  logic ring_core_rst_n;
  int   seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #($urandom_range(1, 2 * CORE_HALF - 1));
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  always #(RING_HALF) ring_clk = ~ring_clk;

  sfb_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_port_n),
    .test_mode (1'b0),
    .rst_out_n (ring_rst_n)
  );

  sfb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_port_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  sfb_reset_sync u_ring_core_reset (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_port_n),
    .test_mode (1'b0),
    .rst_out_n (ring_core_rst_n)
  );

  // DUT

  logic [7:0]   ring_din;
  logic         ring_din_strobe;
  logic [7:0]   ring_dout;
  logic         ring_dout_strobe;
  logic         clk_sel;
  logic         xfer_req;
  logic         xfer_write;
  logic [7:0]   xfer_addr;
  logic [31:0]  xfer_wdata;
  logic         xfer_ack;
  logic [31:0]  xfer_rdata;
  logic         xfer_error;
  logic         run;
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
  logic [4:0]   status;           // STATUS[4] is the WOLA's blanking
  logic         tx_inhibit;
  logic [4:0]   state_index;
  logic [6:0]   state_fill;
  logic [15:0]  state_ts_err;
  logic [5:0]   events;           // full, bad, disabled, cut, underflow, align

  sfb_ring_node #(.OVERLAP(OVERLAP)) node (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n),
    .core_rst_n       (ring_core_rst_n),
    .ring_din         (ring_din),
    .ring_din_strobe  (ring_din_strobe),
    .ring_dout        (ring_dout),
    .ring_dout_strobe (ring_dout_strobe),
    .clk_sel          (clk_sel),
    .core_up          (core_rst_n),
    .xfer_req         (xfer_req),
    .xfer_write       (xfer_write),
    .xfer_addr        (xfer_addr),
    .xfer_wdata       (xfer_wdata),
    .xfer_ack         (xfer_ack),
    .xfer_rdata       (xfer_rdata),
    .xfer_error       (xfer_error)
  );

  sfb_regfile regfile (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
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
    .status       (status),
    .tx_inhibit   (tx_inhibit),
    .state_index  (state_index),
    .state_fill   (state_fill),
    .state_ts_err (state_ts_err),
    .ev_full      (events[0]),
    .ev_bad       (events[1]),
    .ev_disabled  (events[2]),
    .ev_cut       (events[3]),
    .ev_underflow (events[4]),
    .ev_align     (events[5])
  );

  // Carrier state stand-in: a fixed pattern of the index.
  assign state_fill   = 7'(state_index) + 7'd17;
  assign state_ts_err = {state_index, 11'h4B3} ^ 16'h8001;

  // CHECKING

  int errors;
  int checks;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] want);
    checks++;
    if (seen !== want) begin
      fail($sformatf("%s: %h, expected %h", what, seen, want));
    end
  endtask

  // Under a four-state simulator the control outputs must be known outside reset.
  always @(posedge ring_clk) begin
    if (ring_rst_n && $isunknown({ring_dout, ring_dout_strobe, xfer_req})) begin
      fail("ring node output unknown");
    end
    if (ring_core_rst_n && $isunknown(clk_sel)) begin
      fail("clk_sel unknown");
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && $isunknown({xfer_ack, cfg_enable, cfg_mod, cfg_bin, cfg_rate, cfg_fine,
                                  fill_target, loop_kp, loop_ki, loop_kf, loop_kt, fill_en,
                                  ts_en, state_index})) begin
      fail("register file output unknown");
    end
  end

  // RING MASTER

  typedef logic [7:0] frame_t [7];

  int     ring_cycle;
  int     in_cycle [$];
  int     out_cycle [$];
  logic [7:0] out_bytes [$];

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_din_strobe) begin
      in_cycle.push_back(ring_cycle);
    end
    if (ring_dout_strobe) begin
      out_cycle.push_back(ring_cycle);
      out_bytes.push_back(ring_dout);
    end
  end

  initial begin
    ring_din        = 8'd0;
    ring_din_strobe = 1'b0;
  end

  task automatic send_frame(input frame_t bytes, input int length = 7);
    in_cycle.delete();
    out_cycle.delete();
    out_bytes.delete();
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_din        = bytes[i];
      ring_din_strobe = 1'b1;
    end
    @(negedge ring_clk);
    ring_din        = 8'd0;
    ring_din_strobe = 1'b0;
  endtask

  // Collects one frame from the output, or gives up after the given number of cycles.
  task automatic receive_frame(output frame_t bytes, output bit got, input int limit = 400);
    int waited;
    waited = 0;
    while (out_bytes.size() < 7 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    got = out_bytes.size() >= 7;
    for (int i = 0; i < 7; i++) begin
      bytes[i] = got ? out_bytes[i] : 8'hxx;
    end
    repeat (3) @(posedge ring_clk);
    if (got && out_bytes.size() != 7) begin
      fail($sformatf("frame of %0d bytes on the output", out_bytes.size()));
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output bit error, output logic [31:0] result);
    frame_t request;
    frame_t response;
    bit     got;
    request = '{8'h00, {write, 7'd0}, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    send_frame(request);
    receive_frame(response, got);
    if (!got) begin
      fail($sformatf("no response to %s of %h", write ? "write" : "read", address));
      error  = 1'b1;
      result = 32'hxxxx_xxxx;
      return;
    end
    error  = response[1][0];
    result = {response[3], response[4], response[5], response[6]};
    checks++;
    if (response[0] !== 8'h80 || response[1][7] !== write || response[1][6:1] !== 6'd0 ||
        response[2] !== address) begin
      fail($sformatf("response header %h %h %h to %h", response[0], response[1], response[2],
                     address));
    end
    if (error && result !== 32'd0) begin
      fail($sformatf("error response to %h carries %h", address, result));
    end
    if (!error && write && result !== data) begin
      fail($sformatf("write response to %h carries %h, wrote %h", address, result, data));
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] want,
                             input bit want_error = 1'b0);
    bit          error;
    logic [31:0] value;
    access(1'b0, address, 32'd0, error, value);
    checks++;
    if (error !== want_error) begin
      fail($sformatf("read of %h: error %b, expected %b", address, error, want_error));
    end else if (!error) begin
      expect_equal($sformatf("read of %h", address), value, want);
    end
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data,
                              input bit want_error = 1'b0);
    bit          error;
    logic [31:0] value;
    access(1'b1, address, data, error, value);
    checks++;
    if (error !== want_error) begin
      fail($sformatf("write of %h: error %b, expected %b", address, error, want_error));
    end
  endtask

  // REGISTER MODEL

  logic [31:0] model_loop;
  logic [31:0] model_cfg [32];
  logic [31:0] model_rate [32];
  logic [31:0] model_fine [32];
  int          model_count [6];
  bit          model_clk_sel;
  bit          model_tx;

  localparam logic [31:0] LOOP_MASK = 32'h03FF_FF3F;
  localparam logic [31:0] CFG_MASK  = 32'h0000_3F07;
  localparam logic [31:0] RATE_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] FINE_MASK = 32'h0000_FFFF;

  function automatic void model_reset();
    model_loop = 32'h0000_0018;
    for (int c = 0; c < 32; c++) begin
      model_cfg[c]  = 32'd0;
      model_rate[c] = 32'd0;
      model_fine[c] = 32'd0;
    end
    for (int i = 0; i < 6; i++) begin
      model_count[i] = 0;
    end
    model_clk_sel = 1'b0;
    model_tx = 1'b0;
  endfunction

  function automatic logic [31:0] state_value(input int carrier);
    logic [4:0] index;
    index = 5'(carrier);
    return {{index, 11'h4B3} ^ 16'h8001, 9'd0, 7'(index) + 7'd17};
  endfunction

  task automatic check_fields(input string where);
    expect_equal({where, " fill_target"}, 32'(fill_target), model_loop[5:0]);
    expect_equal({where, " kp"}, 32'(loop_kp), model_loop[11:8]);
    expect_equal({where, " ki"}, 32'(loop_ki), model_loop[15:12]);
    expect_equal({where, " kf"}, 32'(loop_kf), model_loop[19:16]);
    expect_equal({where, " kt"}, 32'(loop_kt), model_loop[23:20]);
    expect_equal({where, " fill_en"}, 32'(fill_en), model_loop[24]);
    expect_equal({where, " ts_en"}, 32'(ts_en), model_loop[25]);
    for (int c = 0; c < 32; c++) begin
      expect_equal($sformatf("%s enable %0d", where, c), 32'(cfg_enable[c]), model_cfg[c][0]);
      expect_equal($sformatf("%s mod %0d", where, c), 32'(cfg_mod[c*2 +: 2]), model_cfg[c][2:1]);
      expect_equal($sformatf("%s bin %0d", where, c), 32'(cfg_bin[c*6 +: 6]), model_cfg[c][13:8]);
      expect_equal($sformatf("%s rate %0d", where, c), 32'(cfg_rate[c*24 +: 24]), model_rate[c]);
      expect_equal($sformatf("%s fine %0d", where, c), 32'(cfg_fine[c*16 +: 16]), model_fine[c]);
    end
    expect_equal({where, " clk_sel"}, 32'(clk_sel), 32'(model_clk_sel));
    expect_equal({where, " tx_inhibit"}, 32'(tx_inhibit), 32'(model_tx));
  endtask

  task automatic read_all(input string where);
    read_expect(8'h00, 32'h5FB0_0020 | OVERLAP);
    read_expect(8'h01, 32'(model_clk_sel));
    read_expect(8'h02, 32'(status));
    read_expect(8'h03, model_loop);
    read_expect(8'h04, 32'(model_tx));
    for (int i = 0; i < 6; i++) begin
      read_expect(8'h08 + 8'(i), 32'(model_count[i]));
    end
    for (int c = 0; c < 32; c++) begin
      read_expect(8'h40 + 8'(c), model_cfg[c]);
      read_expect(8'h60 + 8'(c), model_rate[c]);
      read_expect(8'h80 + 8'(c), model_fine[c]);
      read_expect(8'hA0 + 8'(c), state_value(c));
    end
    check_fields(where);
  endtask

  // EVENTS

  // Pulses of one counter event, each one core cycle long.
  task automatic pulse_events(input int index, input int count, input bit with_run = 1'b1);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      events[index] = 1'b1;
      run           = with_run;
      @(negedge core_clk);
      events[index] = 1'b0;
      run           = 1'b1;
    end
  endtask

  // An event held in every core cycle in which the register file executes an access, so that
  // a counter write meets a count on the same edge.
  int  collide_index = -1;
  int  collisions;

  always @(negedge core_clk) begin
    if (collide_index >= 0) begin
      events[collide_index] = regfile.execute_q;
      collisions += int'(regfile.execute_q);
    end
  end

  // FORWARDING

  task automatic forward_check(input frame_t bytes);
    frame_t expected;
    bit     got;
    frame_t seen;
    expected = bytes;
    if (!bytes[0][7]) begin
      expected[0] = bytes[0] - 8'd1;
    end
    send_frame(bytes);
    receive_frame(seen, got, 20);
    checks++;
    if (!got) begin
      fail($sformatf("frame %h not forwarded", bytes[0]));
      return;
    end
    for (int i = 0; i < 7; i++) begin
      if (seen[i] !== expected[i]) begin
        fail($sformatf("forwarded byte %0d is %h, expected %h", i, seen[i], expected[i]));
      end
      if (out_cycle[i] - in_cycle[i] != 2) begin
        fail($sformatf("forwarded byte %0d took %0d cycles", i, out_cycle[i] - in_cycle[i]));
      end
    end
  endtask

  // RESETS DURING A TRANSFER

  int core_cut_ok;
  int core_cut_error;
  int ring_cut_done;
  int ring_cut_dropped;

  task automatic core_reset_in_transfer(input int delay);
    frame_t      request;
    frame_t      response;
    bit          got;
    logic [31:0] value;
    value   = $urandom & RATE_MASK;
    request = '{8'h00, 8'h00, 8'h65, 8'h00, 8'h00, 8'h00, 8'h00};
    fork
      send_frame(request);
      begin
        @(posedge xfer_req);
        #(delay);
        core_rst_port_n = 1'b0;
      end
    join
    receive_frame(response, got);
    checks++;
    if (!got) begin
      fail($sformatf("no response after a core reset %0d ps into a transfer", delay));
    end else if (response[1][0]) begin
      core_cut_error++;
      expect_equal("data of an aborted read", {response[3], response[4], response[5], response[6]},
                   32'd0);
    end else begin
      core_cut_ok++;
      expect_equal("data of a read cut by a core reset",
                   {response[3], response[4], response[5], response[6]}, model_rate[5]);
    end
    #(RESET_LOW);
    read_expect(8'h65, 32'd0, 1'b1);
    read_expect(8'h00, 32'h5FB0_0020 | OVERLAP);
    core_rst_port_n = 1'b1;
    model_reset();
    #(RESET_LOW / 4);
  endtask

  task automatic ring_reset_in_transfer(input int delay);
    frame_t      request;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          error;
    logic [31:0] seen;
    old_value = model_rate[7];
    new_value = ~old_value & RATE_MASK;
    request = '{8'h00, 8'h80, 8'h67, new_value[31:24], new_value[23:16], new_value[15:8],
                new_value[7:0]};
    fork
      send_frame(request);
      begin
        @(posedge xfer_req);
        #(delay);
        ring_rst_port_n = 1'b0;
      end
    join
    #(RESET_LOW);
    if (ring_dout_strobe !== 1'b0) begin
      fail("ring output active in reset");
    end
    ring_rst_port_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    access(1'b0, 8'h67, 32'd0, error, seen);
    checks++;
    if (error) begin
      fail("read after a ring reset failed");
    end else if (seen === new_value) begin
      ring_cut_done++;
      model_rate[7] = new_value;
    end else if (seen === old_value) begin
      ring_cut_dropped++;
    end else begin
      fail($sformatf("write cut by a ring reset left %h, old %h, new %h", seen, old_value,
                     new_value));
    end
    expect_equal("clk_sel after a ring reset", 32'(clk_sel), 32'(model_clk_sel));
  endtask

  // SEQUENCE

  initial begin
    logic [31:0] value;
    run    = 1'b1;
    events = '0;
    status = 5'($urandom);
    model_reset();
    #(RESET_LOW);
    ring_rst_port_n = 1'b1;
    core_rst_port_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // Reset values and every register.
    read_all("reset");
    write_expect(8'h03, 32'hFFFF_FFFF);
    model_loop = LOOP_MASK;
    write_expect(8'h01, 32'h0000_0001);
    model_clk_sel = 1'b1;
    write_expect(8'h04, 32'hFFFF_FFFF);
    model_tx = 1'b1;
    read_expect(8'h04, 32'h0000_0001);
    check_fields("TX_CTRL set");
    write_expect(8'h04, 32'hFFFF_FFFE);
    model_tx = 1'b0;
    read_expect(8'h04, 32'h0000_0000);
    check_fields("TX_CTRL cleared");
    for (int c = 0; c < 32; c++) begin
      value = $urandom;
      write_expect(8'h40 + 8'(c), value);
      model_cfg[c] = value & CFG_MASK;
      value = $urandom;
      write_expect(8'h60 + 8'(c), value);
      model_rate[c] = value & RATE_MASK;
      value = $urandom;
      write_expect(8'h80 + 8'(c), value);
      model_fine[c] = value & FINE_MASK;
    end
    value = $urandom;
    write_expect(8'h03, value);
    model_loop = value & LOOP_MASK;
    value = $urandom | 32'h1;
    write_expect(8'h04, value);
    model_tx = 1'b1;
    status = 5'($urandom);
    read_all("written");

    // Counters: count, saturate, clear by a write, and the write beats a count.
    for (int i = 0; i < 6; i++) begin
      pulse_events(i, i + 3);
      model_count[i] += i + 3;
    end
    pulse_events(4, 5, 1'b0);
    read_all("counted");
    for (int i = 0; i < 6; i++) begin
      write_expect(8'h08 + 8'(i), $urandom);
      model_count[i] = 0;
    end
    read_all("cleared");
    pulse_events(2, 65540);
    model_count[2] = 65535;
    read_expect(8'h0A, 32'h0000_FFFF);
    for (int i = 0; i < 6; i++) begin
      collide_index = i;
      collisions = 0;
      write_expect(8'h08 + 8'(i), 32'd0);
      collide_index = -1;
      events = '0;
      model_count[i] = 0;
      if (collisions == 0) begin
        fail("counter write and count never met");
      end
    end
    read_all("write beats count");

    // Errors: writes to read-only registers and unmapped addresses change nothing.
    write_expect(8'h00, 32'h1234_5678, 1'b1);
    write_expect(8'h02, 32'hFFFF_FFFF, 1'b1);
    for (int c = 0; c < 32; c += 7) begin
      write_expect(8'hA0 + 8'(c), 32'hFFFF_FFFF, 1'b1);
    end
    for (int a = 8'h05; a < 8'h08; a++) begin
      write_expect(8'(a), 32'hFFFF_FFFF, 1'b1);
      read_expect(8'(a), 32'd0, 1'b1);
    end
    for (int a = 8'h0E; a < 8'h40; a += 3) begin
      write_expect(8'(a), 32'hFFFF_FFFF, 1'b1);
      read_expect(8'(a), 32'd0, 1'b1);
    end
    for (int a = 8'hC0; a < 9'h100; a += 5) begin
      write_expect(8'(a), 32'hFFFF_FFFF, 1'b1);
      read_expect(8'(a), 32'd0, 1'b1);
    end
    read_all("after errors");

    // Frames for other nodes and responses pass with two cycles of latency.
    for (int i = 0; i < 20; i++) begin
      frame_t bytes;
      bytes[0] = (i % 4 == 0) ? 8'h80 | 8'($urandom) : 8'($urandom_range(1, 127));
      for (int b = 1; b < 7; b++) begin
        bytes[b] = 8'($urandom);
      end
      forward_check(bytes);
    end

    // A short frame for this node is ignored.
    begin
      frame_t bytes;
      frame_t seen;
      bit     got;
      bytes = '{8'h00, 8'h80, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00};
      send_frame(bytes, 5);
      receive_frame(seen, got, 30);
      if (got) begin
        fail("short frame answered");
      end
      read_expect(8'h03, model_loop);
    end

    // The last write before a core reset must not run again when the core comes back, and the
    // reset clears TX_CTRL.
    write_expect(8'h04, 32'h0000_0001);
    model_tx = 1'b1;
    write_expect(8'h03, 32'h0123_4567);
    core_rst_port_n = 1'b0;
    #(RESET_LOW);
    core_rst_port_n = 1'b1;
    model_reset();
    repeat (8) @(posedge ring_clk);
    read_all("core reset after a write");

    // Core in reset: core registers answer with an error, ID still answers.
    core_rst_port_n = 1'b0;
    #(RESET_LOW);
    read_expect(8'h03, 32'd0, 1'b1);
    write_expect(8'h43, 32'h1, 1'b1);
    write_expect(8'h04, 32'h1, 1'b1);
    write_expect(8'h01, 32'h1, 1'b1);
    read_expect(8'h00, 32'h5FB0_0020 | OVERLAP);
    core_rst_port_n = 1'b1;
    model_reset();
    repeat (8) @(posedge ring_clk);
    read_all("after core reset");

    // Core reset at every phase of a transfer.
    write_expect(8'h01, 32'h1);
    model_clk_sel = 1'b1;
    for (int delay = 0; delay < 200000; delay += 7000) begin
      write_expect(8'h65, 32'h00AB_CDEF);
      model_rate[5] = 32'h00AB_CDEF;
      core_reset_in_transfer(delay);
    end
    read_all("after core resets in transfers");

    // Ring reset at every phase of a transfer, with CLK_SEL kept.
    write_expect(8'h01, 32'h1);
    model_clk_sel = 1'b1;
    for (int delay = 0; delay < 60000; delay += 1500) begin
      ring_reset_in_transfer(delay);
    end
    read_all("after ring resets in transfers");

    $display("checks %0d, core resets in a transfer: %0d answered, %0d errors", checks,
             core_cut_ok, core_cut_error);
    $display("ring resets in a transfer: %0d writes done, %0d dropped", ring_cut_done,
             ring_cut_dropped);
    if (core_cut_error == 0 || ring_cut_done == 0 || ring_cut_dropped == 0) begin
      fail("resets in a transfer did not reach both outcomes");
    end
    if (errors == 0) begin
      $display("UNIT PASS sfb_ring");
      $finish;
    end else begin
      $display("UNIT FAIL sfb_ring: %0d errors", errors);
      $fatal(1, "sfb_ring");
    end
  end

  initial begin
    #(64'd20_000_000_000);
    $display("UNIT FAIL sfb_ring: time-out");
    $fatal(1, "sfb_ring time-out");
  end

endmodule
