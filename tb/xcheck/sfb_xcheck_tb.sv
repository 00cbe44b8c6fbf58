`timescale 1ns/1ps

module sfb_xcheck_tb;

  localparam real PERIOD_A = 9.042;
  localparam real PERIOD_B = 10.850;
  localparam real PERIOD_PKT = 16.0;
  localparam real PERIOD_RING = 40.0;
  localparam real PERIOD_SCAN = 40.0;
  localparam real RESET_TIME = 320.0;
  localparam int CORE_CYCLES = 600;
  localparam int RING_TIMEOUT = 200;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_LOOP = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h5FB0_0026;  // revision 2
  localparam logic [31:0] LOOP_RESET = 32'h0000_0018;
  localparam logic [7:0] ADDR_TX_CTRL = 8'h04;

  // CLOCKS

  logic samp_a = 1'b0;
  logic samp_b = 1'b0;
  logic pkt_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(PERIOD_A / 2) samp_a = !samp_a;
  always #(PERIOD_B / 2) samp_b = !samp_b;
  always #(PERIOD_PKT / 2) pkt_clk = !pkt_clk;
  always #(PERIOD_RING / 2) ring_clk = !ring_clk;
  always #(PERIOD_SCAN / 2) scan_clk = !scan_clk;

  // DESIGN

  logic core_rst_n;
  logic pkt_rst_n;
  logic ring_rst_n;
  logic frame_strobe = 1'b0;
  logic [7:0] ring_din = '0;
  logic ring_din_strobe = 1'b0;

  wire ing_ready;
  wire [15:0] if_i;
  wire [15:0] if_q;
  wire if_valid;
  wire if_frame;
  wire [7:0] ring_dout;
  wire ring_dout_strobe;
  wire [15:0] scan_out;

  sfb dut (
    .samp_a           (samp_a),
    .samp_b           (samp_b),
    .pkt_clk          (pkt_clk),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .ing_data         (32'h0),
    .ing_valid        (1'b0),
    .ing_first        (1'b0),
    .ing_last         (1'b0),
    .ing_ready        (ing_ready),
    .if_i             (if_i),
    .if_q             (if_q),
    .if_valid         (if_valid),
    .if_frame         (if_frame),
    .frame_strobe     (frame_strobe),
    .ring_din         (ring_din),
    .ring_din_strobe  (ring_din_strobe),
    .ring_dout        (ring_dout),
    .ring_dout_strobe (ring_dout_strobe),
    .core_rst_n       (core_rst_n),
    .pkt_rst_n        (pkt_rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  // CONTROL OUTPUTS

  // In a stitched netlist scan_out is the last flop of each chain, which no functional
  // reset sets, so a netlist run (+netlist) leaves it out.
  bit         netlist = $test$plusargs("netlist");
  wire [15:0] scan_seen = netlist ? 16'h0000 : scan_out;
  wire [27:0] controls = {scan_seen, ring_dout, ring_dout_strobe, if_frame, if_valid, ing_ready};

  function automatic string describe(logic [27:0] value);
    return $sformatf("ing_ready %b if_valid %b if_frame %b ring_dout_strobe %b ring_dout %b scan_out %b",
                     value[0], value[1], value[2], value[3], value[11:4], value[27:12]);
  endfunction

  // Every change of a control output is looked at from the release of the resets on, and
  // so is the value at the release itself, which need not change.
  bit watching = 1'b0;
  int unknowns = 0;

  always @(controls) begin
    if (watching && $isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("FAIL control output unknown at %0t: %s", $time, describe(controls));
      end
    end
  end

  // ACTIVITY

  // A check of outputs that never move says little, so the bench counts the samples and
  // frames that the data path puts out.
  int samples = 0;
  int frames = 0;

  always @(posedge samp_a) begin
    if (watching && if_valid === 1'b1) begin
      samples++;
    end
    if (watching && if_valid === 1'b1 && if_frame === 1'b1) begin
      frames++;
    end
  end

  // RING

  logic [7:0] received [$];

  always @(posedge ring_clk) begin
    if (watching && ring_dout_strobe === 1'b1) begin
      received.push_back(ring_dout);
    end
  end

  task automatic ring_read(input logic [7:0] address, input logic [31:0] expected, inout int failures);
    logic [55:0] request;
    logic [55:0] response;
    int waited;

    request = {8'h00, 8'h00, address, 32'h0};
    received.delete();
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_din_strobe = 1'b1;
      ring_din = request[55 - 8 * index -: 8];
    end
    @(negedge ring_clk);
    ring_din_strobe = 1'b0;
    ring_din = '0;

    waited = 0;
    while (received.size() < 7 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (received.size() < 7) begin
      $error("FAIL ring read of 0x%02h: %0d of 7 response bytes", address, received.size());
      failures++;
      return;
    end
    for (int index = 0; index < 7; index++) begin
      response[55 - 8 * index -: 8] = received[index];
    end
    if (response !== {8'h80, 8'h00, address, expected}) begin
      $error("FAIL ring read of 0x%02h: response %014h, expected %014h", address, response,
             {8'h80, 8'h00, address, expected});
      failures++;
    end else begin
      $display("PASS ring read of 0x%02h: 0x%08h", address, response[31:0]);
    end
  endtask

  // SEQUENCE

  initial begin
    int failures;

    $timeformat(-9, 1, " ns", 12);
    failures = 0;
    core_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_TIME);
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    watching = 1'b1;
    if ($isunknown(controls)) begin
      unknowns++;
      $error("FAIL control output unknown at the reset release: %s", describe(controls));
    end

    // The core leaves reset on samp_a. One strobe starts the data path; later ones fall
    // on the frame grid, 32 core cycles apart.
    repeat (32) @(posedge samp_a);
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(negedge samp_a);
      frame_strobe = cycle % 32 == 0;
    end
    frame_strobe = 1'b0;

    ring_read(ADDR_ID, ID_VALUE, failures);
    ring_read(ADDR_LOOP, LOOP_RESET, failures);
    ring_read(ADDR_TX_CTRL, 32'h0000_0000, failures);

    if (samples == 0) begin
      $error("FAIL four-state check: the data path put out no sample");
      failures++;
    end
    if (unknowns != 0 || failures != 0) begin
      $fatal(1, "FAIL four-state check: %0d unknown control outputs, %0d other faults", unknowns,
             failures);
    end
    $display("PASS four-state check: no unknown control output from the reset release to %0t, %0d samples in %0d frames",
             $time, samples, frames);
    $finish;
  end

endmodule
