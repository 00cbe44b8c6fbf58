--- tb/sfb_tb.sv
+++ tb/sfb_tb.sv
@@ -11,6 +11,7 @@
   localparam int MISMATCH_PRINT_LIMIT = 40;
   localparam int RING_TIMEOUT = 250;
   localparam int START_LATENCY = 112;
+  localparam int INHIBIT_LEAD = 68;
 
   // REGISTERS
 
@@ -18,6 +19,7 @@
   localparam logic [7:0] ADDR_CLK_SEL = 8'h01;
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_LOOP = 8'h03;
+  localparam logic [7:0] ADDR_TX_CTRL = 8'h04;
   localparam logic [7:0] ADDR_CNT_FULL = 8'h08;
   localparam logic [7:0] ADDR_CNT_BAD = 8'h09;
   localparam logic [7:0] ADDR_CNT_DISABLED = 8'h0A;
@@ -29,7 +31,7 @@
   localparam logic [7:0] ADDR_FINE = 8'h80;
   localparam logic [7:0] ADDR_STATE = 8'hA0;
 
-  localparam logic [31:0] ID_VALUE = 32'h5FB0_0006;
+  localparam logic [31:0] ID_VALUE = 32'h5FB0_0016;
   localparam logic [31:0] LOOP_RESET = 32'h0000_0018;
 
   localparam logic [3:0] STATUS_SOURCE = 4'b0001;
@@ -55,6 +57,9 @@
   localparam logic [7:0] OP_FIGURE = 8'h0E;
   localparam logic [7:0] OP_WAIT_FRAMES = 8'h0F;
   localparam logic [7:0] OP_SKIP = 8'h10;
+  localparam logic [7:0] OP_INHIBIT = 8'h11;
+  localparam logic [7:0] OP_INHIBIT_AIMED = 8'h12;
+  localparam logic [7:0] OP_INHIBIT_HELD = 8'h13;
 
   // PACKET WORD FLAGS
   localparam int W_LAST = 32;
@@ -290,7 +295,7 @@
   task automatic load_case(input string name);
     string base;
     case_name = name;
-    base = {"tests/cases/", name};
+    base = {"build/eco1/tests/cases/", name};
     write_mem[0] = '1;
     word_mem[0] = '1;
     expected_mem[0] = '1;
@@ -309,6 +314,8 @@
     expected_index = 0;
     skip_first = -1;
     skip_last = -2;
+    blank_starts.delete();
+    blank_values.delete();
     $display("%s: case %s, %0d register writes, %0d packet words, %0d samples, %0d steps",
              now(), name, write_count, word_count, expected_count, step_count);
   endtask
@@ -407,6 +414,22 @@
   real output_start_ns = 0.0;
   real output_end_ns = 0.0;
 
+  // TX_CTRL changes that the bench places at run time. Each starts at the sample that the
+  // model's write_sample gives, and the case holds the unblanked samples.
+  int blank_starts [$];
+  bit blank_values [$];
+  int frame_sample = -1;
+  realtime frame_rise = 0.0;
+
+  function automatic bit blank_expected(input int sample);
+    bit value;
+    value = 1'b0;
+    for (int i = 0; i < blank_starts.size(); i++)
+      if (blank_starts[i] <= sample - sample % 32)
+        value = blank_values[i];
+    return value;
+  endfunction
+
   function automatic int out_frame();
     return out_samples / 32;
   endfunction
@@ -450,7 +473,11 @@
         $display("%s: output resumed at sample %0d", now(), out_samples);
       end
       if (expected_on && expected_index < expected_count) begin
-        want = expected_mem[expected_index + 1];
+        want = blank_expected(expected_index) ? 32'h0 : expected_mem[expected_index + 1];
+        if (if_frame === 1'b1) begin
+          frame_sample = expected_index;
+          frame_rise = core_source ? rise_b : rise_a;
+        end
         skipped = expected_index / 32 >= skip_first && expected_index / 32 <= skip_last;
         if (!skipped)
           checks++;
@@ -940,7 +967,7 @@
   endtask
 
   // clock switch, optionally requested back
-  task automatic clock_switch(input bit target, input bit request_back);
+  task automatic clock_switch(input bit target, input bit request_back, input bit inhibit, input bit value);
     logic [31:0] status;
     bit source;
     bit reached;
@@ -963,6 +990,8 @@
       core_settled = 1'b0;
       if (leg == 0 && request_back)
         reg_write(ADDR_CLK_SEL, {31'h0, !target});
+      if (leg == 0 && inhibit)
+        inhibit_held(value);
       wait_status_settled(status);
       checks++;
       if (status[0] !== source)
@@ -986,7 +1015,8 @@
     end
     wait_ring_cycles(4);
     reg_read(ADDR_STATUS, status);
-    expect_equal(status & 32'hF, {28'h0, STATUS_RUNNING | (core_source ? STATUS_SOURCE : 4'h0)},
+    expect_equal(status & 32'h1F, {27'h0, blank_expected(expected_index), STATUS_RUNNING |
+                                   (core_source ? STATUS_SOURCE : 4'h0)},
                  "STATUS after the switch");
     reg_check(ADDR_CLK_SEL, 32'hFFFF_FFFF, {31'h0, core_source});
   endtask
@@ -1023,8 +1053,11 @@
           deadline = op[31:0] == 32'h0 ? -1 : int'(op[31:0]);
         end
         OP_HOOK: run_hook(int'(op[31:0]));
-        OP_SWITCH: clock_switch(op[0], op[32]);
+        OP_SWITCH: clock_switch(op[0], op[32], op[33], op[64]);
         OP_FIGURE: print_figures();
+        OP_INHIBIT: inhibit_write(int'(op[31:0]), op[64]);
+        OP_INHIBIT_AIMED: inhibit_aimed(op[64], int'(op[31:0]));
+        OP_INHIBIT_HELD: inhibit_held(op[64]);
         default: fail($sformatf("case %s: unknown step %020h", case_name, op));
       endcase
     end
@@ -1180,7 +1213,7 @@
     framer_drain();
     reg_check(ADDR_LOOP, 32'hFFFF_FFFF, LOOP_RESET);
     reg_check(ADDR_CLK_SEL, 32'hFFFF_FFFF, 32'h0);
-    reg_check(ADDR_STATUS, 32'hF, {28'h0, STATUS_WAITING});
+    reg_check(ADDR_STATUS, 32'h1F, {28'h0, STATUS_WAITING});
     reg_check(ADDR_CNT_DISABLED, 32'hFFFF_FFFF, 32'h1);
     reg_check(ADDR_CNT_CUT, 32'hFFFF_FFFF, 32'h0);
     reg_check(ADDR_CNT_BAD, 32'hFFFF_FFFF, 32'h0);
@@ -1267,6 +1300,93 @@
       reg_write(ADDR_LOOP, LOOP_RESET);
   endtask
 
+  // TRANSMIT INHIBIT
+
+  // A TX_CTRL write applies from the first frame whose sample 0 comes two or more core cycles
+  // after its execute. The request is started INHIBIT_LEAD samples ahead of the frame's sample 0,
+  // which places the execute near the middle of the frame before, clear of the ring's jitter.
+  task automatic inhibit_write(input int frame, input bit value);
+    int target;
+    int begun;
+    int answered;
+    target = 32 * frame - INHIBIT_LEAD;
+    checks++;
+    if (!out_running || expected_index > target)
+      fail($sformatf("case %s: TX_CTRL write for frame %0d begun at sample %0d, after sample %0d",
+                     case_name, frame, expected_index, target));
+    while (out_running && expected_index < target)
+      @(negedge samp_a or negedge samp_b);
+    begun = expected_index;
+    reg_write(ADDR_TX_CTRL, {31'h0, value});
+    answered = expected_index;
+    $display("%s: INHIBIT %0d for frame %0d, request at sample %0d, answered at sample %0d", now(), value,
+             frame, begun, answered);
+  endtask
+
+  // A request started at a falling ring edge has its byte 6 sampled 7.5 ring periods later, and
+  // the node raises its request to the core 3 periods after that. The write is executed in the
+  // core cycle that begins with the fourth core edge after the request. The bench starts the
+  // request at the first ring edge that puts the execute the wanted number of cycles ahead of a
+  // sample 0. It passes over edges whose request falls within 0.1 ns of a core edge, because
+  // those may take one cycle more.
+  task automatic inhibit_aimed(input bit value, input int lead);
+    realtime period;
+    realtime request;
+    real since;
+    longint cycle;
+    int change;
+    bit found;
+    period = core_source ? period_b : period_a;
+    checks++;
+    found = 1'b0;
+    for (int edges = 0; edges < 400 && !found; edges++) begin
+      @(negedge ring_clk);
+      if (!out_running || out_paused || !core_settled || frame_sample < 0)
+        continue;
+      request = $realtime + 10.5 * period_ring;
+      since = (request - frame_rise) / period;
+      if ((since - $floor(since)) * period < 0.1 || ($floor(since) + 1.0 - since) * period < 0.1)
+        continue;
+      cycle = longint'($floor(since)) + 4;
+      found = lead > 31 || (32 - cycle % 32) % 32 == lead;
+    end
+    if (!found) begin
+      fail($sformatf("case %s: no ring edge places a TX_CTRL write %0d cycles ahead of a sample 0", case_name,
+                     lead));
+      return;
+    end
+
+    // the model's write_sample
+    change = frame_sample + int'(cycle) + 2;
+    if (change / 32 + 2 > expected_count / 32)
+      fail($sformatf("case %s: TX_CTRL write for frame %0d, past the case", case_name, (change + 31) / 32));
+    blank_starts.push_back(change);
+    blank_values.push_back(value);
+    $display("%s: INHIBIT %0d executed %0d cycles ahead of sample %0d, from frame %0d", now(), value,
+             (32 - cycle % 32) % 32, frame_sample + int'(cycle + (32 - cycle % 32) % 32), (change + 31) / 32);
+    reg_write(ADDR_TX_CTRL, {31'h0, value});
+  endtask
+
+  // A write while the data path waits or is held applies from the next sample 0. The output
+  // of a clock switch pauses within a frame, because the data path stops at its own frame end.
+  task automatic inhibit_held(input bit value);
+    int change;
+    checks++;
+    if (out_running && !out_paused) begin
+      fail($sformatf("case %s: TX_CTRL write at sample %0d, not held", case_name, expected_index));
+      return;
+    end
+    change = (expected_index + 31) / 32 * 32;
+    blank_starts.push_back(change);
+    blank_values.push_back(value);
+    $display("%s: INHIBIT %0d while held after sample %0d, from frame %0d", now(), value, expected_index,
+             change / 32);
+    reg_write(ADDR_TX_CTRL, {31'h0, value});
+    checks++;
+    if (out_running && !out_paused)
+      fail($sformatf("case %s: the output resumed before the TX_CTRL write was answered", case_name));
+  endtask
+
   // HOOKS
 
   task automatic run_hook(input int hook);
@@ -1286,6 +1406,8 @@
       core_reset_errors();
     else if (test_name == "registers" && hook == 3)
       test_mode_access();
+    else if (test_name == "inhibit" && hook == 1)
+      restart_into("inhibit_2");
     else
       fail($sformatf("case %s: no hook %0d in run %s", case_name, hook, test_name));
   endtask
@@ -1546,6 +1668,7 @@
         next_case = "workload";
       end
       "switch", "playout", "errors", "registers": next_case = test_name;
+      "inhibit": next_case = "inhibit_1";
       "loops": next_case = "loops_1";
       "resets": begin
         case (reset_name)
--- tests/gen_cases.py
+++ tests/gen_cases.py
@@ -18,6 +18,7 @@
 ADDR_CLK_SEL = 0x01
 ADDR_STATUS = 0x02
 ADDR_LOOP = 0x03
+ADDR_TX_CTRL = 0x04
 ADDR_CNT = {"CNT_FULL": 0x08, "CNT_BAD": 0x09, "CNT_DISABLED": 0x0A, "CNT_CUT": 0x0B,
          "CNT_UNDERFLOW": 0x0C, "CNT_ALIGN": 0x0D}
 ADDR_CFG = 0x40
@@ -25,7 +26,7 @@
 ADDR_FINE = 0x80
 ADDR_STATE = 0xA0
 
-ID_VALUE = 0x5FB00006
+ID_VALUE = 0x5FB00016
 LOOP_RESET = 0x18
 LOOP_MASK = 0x03FFFF3F
 CFG_MASK = 0x00003F07
@@ -37,6 +38,8 @@
 STATUS_SOURCE = 1
 STATUS_RUNNING = 2
 STATUS_WAITING = 8
+STATUS_BLANKED = 16
+STATUS_MASK = 0x1F
 
 OP_READ = 0x01
 OP_WRITE = 0x02
@@ -54,6 +57,9 @@
 OP_FIGURE = 0x0E
 OP_WAIT_FRAMES = 0x0F
 OP_SKIP = 0x10
+OP_INHIBIT = 0x11
+OP_INHIBIT_AIMED = 0x12
+OP_INHIBIT_HELD = 0x13
 
 W_LAST = 1 << 32
 W_FIRST = 1 << 33
@@ -64,6 +70,11 @@
 # Frames of data path time that one ring access takes, rounded up.
 FRAMES_PER_ACCESS = 4
 
+# TX_CTRL writes: any lead, and the flag that writes it while a clock switch holds the output
+ANY_LEAD = 32
+SWITCH_INHIBIT = 2
+QUIET_FRAMES = 6
+
 
 def fetch_frame(symbol, rate):
     """Frame of the fetch of symbol ``symbol`` (from 0) at a fixed rate, mu starting at 0."""
@@ -139,12 +150,12 @@
     def write(self, address, value):
         self.step(OP_WRITE, address, value)
 
-    def run_model(self, frames, extra):
+    def run_model(self, frames, extra, inhibit=()):
         """Expected samples of ``frames`` frames, and the counters and carriers that hold for
         ``extra`` frames more."""
         packets = sorted(self.packets, key=lambda packet: packet.available)
-        short = model.run(self.config, packets, frames)
-        long = model.run(self.config, packets, frames + extra)
+        short = model.run(self.config, packets, frames, inhibit=inhibit)
+        long = model.run(self.config, packets, frames + extra, inhibit=inhibit)
         if long.output[:FRAME * frames] != short.output:
             raise RuntimeError(f"{self.name}: the model's output depends on the run length")
         if long.counters != short.counters:
@@ -231,7 +242,7 @@
     case.step(OP_DEADLINE, value=frames + extra - 2)
     for name, address in ADDR_CNT.items():
         case.read(address, result.counters[name])
-    case.read(ADDR_STATUS, status, 0xF)
+    case.read(ADDR_STATUS, status, STATUS_MASK)
     for carrier in carriers:
         if stable[carrier]:
             case.read(ADDR_STATE + carrier, (result.carriers[carrier].ts_error & 0xFFFF) << 16, 0xFFFF0000)
@@ -255,7 +266,7 @@
         schedule(case, rng, carrier, frames + extra, [1, 1, 2])
     merge_by_release(case)
     case.step(OP_PREFILL)
-    case.read(ADDR_STATUS, STATUS_WAITING, 0xF)
+    case.read(ADDR_STATUS, STATUS_WAITING, STATUS_MASK)
     case.step(OP_START, value=0)
     case.step(OP_FINISH)
     case.step(OP_FIGURE)
@@ -341,7 +352,7 @@
     extra = FRAMES_PER_ACCESS * 10 + 8
     case = paced_case(rng, "resets_core_3", carriers, frames, extra)
     case.step(OP_PREFILL)
-    case.read(ADDR_STATUS, STATUS_WAITING, 0xF)
+    case.read(ADDR_STATUS, STATUS_WAITING, STATUS_MASK)
     case.step(OP_START, value=0)
     case.step(OP_FINISH)
     result, stable = case.run_model(frames, extra)
@@ -413,7 +424,7 @@
     case.step(OP_WAIT_FRAME, value=44)
     case.step(OP_HOOK, value=2)
     case.read(ADDR_CLK_SEL, 1)
-    case.read(ADDR_STATUS, STATUS_RUNNING | STATUS_SOURCE, 0xF)
+    case.read(ADDR_STATUS, STATUS_RUNNING | STATUS_SOURCE, STATUS_MASK)
     case.step(OP_FINISH)
     result, stable = case.run_model(frames, extra)
     post_checks(case, result, stable, carriers[:1], frames, extra, STATUS_RUNNING | STATUS_SOURCE)
@@ -426,7 +437,7 @@
     extra = FRAMES_PER_ACCESS * 10 + 8
     case = paced_case(rng, "resets_min", carriers, frames, extra)
     case.step(OP_PREFILL)
-    case.read(ADDR_STATUS, STATUS_WAITING, 0xF)
+    case.read(ADDR_STATUS, STATUS_WAITING, STATUS_MASK)
     case.step(OP_START, value=0)
     case.step(OP_FINISH)
     result, stable = case.run_model(frames, extra)
@@ -482,7 +493,7 @@
     deadline = off + 14
     resume = deadline + 14
     case.step(OP_PREFILL)
-    case.read(ADDR_STATUS, STATUS_WAITING, 0xF)
+    case.read(ADDR_STATUS, STATUS_WAITING, STATUS_MASK)
     case.read(ADDR_STATE + parked, 40, 0x7F)
     case.step(OP_SKIP, value=off, mask=resume - 1)
     case.step(OP_START, value=0)
@@ -622,7 +633,7 @@
     for address in ADDR_CNT.values():
         case.write(address, 0)
         case.read(address, 0)
-    case.read(ADDR_STATUS, STATUS_RUNNING, 0xF)
+    case.read(ADDR_STATUS, STATUS_RUNNING, STATUS_MASK)
     for carrier in (0, 4):
         if stable[carrier]:
             case.read(ADDR_STATE + carrier, (result.carriers[carrier].ts_error & 0xFFFF) << 16, 0xFFFF0000)
@@ -727,17 +738,18 @@
         value = (address * 0x9E3779B1 + 0x7F4A7C15) & ALL
         return value ^ ALL if flip else value
 
-    rw = [(ADDR_LOOP, LOOP_MASK)]
+    rw = [(ADDR_LOOP, LOOP_MASK), (ADDR_TX_CTRL, 1)]
     rw += [(ADDR_CFG + c, CFG_MASK) for c in range(32)]
     rw += [(ADDR_RATE + c, RATE_MASK) for c in range(32)]
     rw += [(ADDR_FINE + c, FINE_MASK) for c in range(32)]
-    unmapped = list(range(0x04, 0x08)) + list(range(0x0E, 0x40)) + list(range(0xC0, 0x100))
+    unmapped = list(range(0x05, 0x08)) + list(range(0x0E, 0x40)) + list(range(0xC0, 0x100))
 
     # RESET VALUES
     case.read(ADDR_ID, ID_VALUE)
     case.read(ADDR_CLK_SEL, 0)
     case.read(ADDR_STATUS, STATUS_WAITING)
     case.read(ADDR_LOOP, LOOP_RESET)
+    case.read(ADDR_TX_CTRL, 0)
     for address in ADDR_CNT.values():
         case.read(address, 0)
     for carrier in range(32):
@@ -768,7 +780,9 @@
         if address >= ADDR_CFG:
             case.write(address, 0)
     case.write(ADDR_LOOP, LOOP_RESET)
+    case.write(ADDR_TX_CTRL, 0)
     case.read(ADDR_CFG + 31, 0)
+    case.read(ADDR_TX_CTRL, 0)
 
     # COUNTERS
     case.write(ADDR_CFG + 0, cfg_value(True, 0, 0))
@@ -809,6 +823,9 @@
         case.write(ADDR_RATE + carrier, TOP_RATE)
         case.write(ADDR_CFG + carrier, cfg_value(True, carrier % 4, carrier))
     case.step(OP_START, value=0)
+    case.step(OP_WAIT_FRAME, value=8)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.read(ADDR_TX_CTRL, 0)
     case.step(OP_WAIT_FRAME, value=4040)
     case.read(ADDR_CNT["CNT_UNDERFLOW"], 0xF000, 0xF000)
     case.step(OP_WAIT_FRAME, value=4110)
@@ -824,7 +841,87 @@
     return [case]
 
 
-GENERATORS = (workload, switch, playout, errors, registers, loops, resets_core, resets_pkt, resets_ring, resets_min)
+def inhibit(rng):
+    cases = []
+    carriers = [1, 6, 10, 15, 19, 23, 28, 31]
+    frames = 60
+    extra = FRAMES_PER_ACCESS * 10 + 8
+    case = paced_case(rng, "inhibit_1", carriers, frames, extra)
+    changes = [(12, 1), (28, 0), (42, 1)]
+    case.step(OP_PREFILL)
+    case.read(ADDR_STATUS, STATUS_WAITING)
+    case.step(OP_START, value=0)
+    case.step(OP_WAIT_FRAME, value=4)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+
+    # set, then clear without a restart
+    case.step(OP_INHIBIT, changes[0][1], changes[0][0])
+    case.read(ADDR_TX_CTRL, 1)
+    case.read(ADDR_STATUS, STATUS_RUNNING | STATUS_BLANKED)
+    case.step(OP_INHIBIT, changes[1][1], changes[1][0])
+    case.read(ADDR_TX_CTRL, 0)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+
+    # core reset while blanked
+    case.step(OP_INHIBIT, changes[2][1], changes[2][0])
+    case.read(ADDR_STATUS, STATUS_RUNNING | STATUS_BLANKED)
+    case.step(OP_WAIT_FRAME, value=frames - 6)
+    case.step(OP_HOOK, value=1)
+    case.run_model(frames, extra)
+    for frame, _ in changes:
+        for near in (frame - 1, frame):
+            if all(sample == (0, 0) for sample in case.expected[FRAME * near:FRAME * (near + 1)]):
+                raise RuntimeError(f"inhibit_1: frame {near} is silent, so its blanking shows nothing")
+    case.run_model(frames, extra, inhibit=[(FRAME * frame, value) for frame, value in changes])
+    cases.append(case)
+
+    carriers = [3, 5, 9, 13, 17, 22, 26, 30]
+    frames = 240
+    case = paced_case(rng, "inhibit_2", carriers, frames, extra)
+    case.read(ADDR_TX_CTRL, 0)
+    case.read(ADDR_STATUS, STATUS_WAITING)
+    case.step(OP_PREFILL)
+
+    # set while waiting for the first strobe
+    case.step(OP_INHIBIT_HELD, 1)
+    case.read(ADDR_TX_CTRL, 1)
+    case.read(ADDR_STATUS, STATUS_WAITING)
+    case.step(OP_START, value=0)
+    case.step(OP_WAIT_FRAME, value=2)
+    case.read(ADDR_STATUS, STATUS_RUNNING | STATUS_BLANKED)
+
+    # clear and set two, one and no cycles ahead of a sample 0
+    for lead in (2, 1, 0):
+        for value in (0, 1):
+            case.step(OP_INHIBIT_AIMED, value, lead)
+            case.read(ADDR_STATUS, STATUS_RUNNING | (STATUS_BLANKED if value else 0))
+
+    # set and clear as close as the ring allows
+    case.step(OP_INHIBIT_AIMED, 0, 2)
+    case.step(OP_INHIBIT_AIMED, 1, ANY_LEAD)
+    case.step(OP_INHIBIT_AIMED, 0, ANY_LEAD)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+
+    # set and clear while held for a clock switch
+    case.step(OP_SWITCH, 1, 1, SWITCH_INHIBIT)
+    case.read(ADDR_STATUS, STATUS_RUNNING | STATUS_SOURCE | STATUS_BLANKED)
+    case.step(OP_SWITCH, 0, 0, SWITCH_INHIBIT)
+    case.step(OP_FINISH)
+    result, stable = case.run_model(frames, extra)
+    # The first frames after a start are silent while the history fills.
+    for frame in range(QUIET_FRAMES, frames):
+        first, last = case.expected[FRAME * frame], case.expected[FRAME * frame + FRAME - 1]
+        if first == (0, 0) or last == (0, 0):
+            raise RuntimeError(f"inhibit_2: frame {frame} starts or ends with a zero sample, so it can hide "
+                               "a blanking one sample early or late")
+    case.read(ADDR_TX_CTRL, 0)
+    post_checks(case, result, stable, carriers[:1], frames, extra, STATUS_RUNNING)
+    cases.append(case)
+    return cases
+
+
+GENERATORS = (workload, switch, playout, errors, registers, loops, resets_core, resets_pkt, resets_ring, resets_min,
+              inhibit)
 
 
 def main():
