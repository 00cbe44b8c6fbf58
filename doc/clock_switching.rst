Clock switching
===============

The core clock is taken from ``samp_a`` (9.042 ns) or ``samp_b``
(10.850 ns) through the glitch-free mux, whose output passes the test mux
of the core root (the output of ``u_clocking.u_core_root.u_out``). Each
branch enables its own latch-based gate through a two-flop synchroniser in
its own domain, and only once the other branch's enable is seen low. A
``CLK_SEL`` write over the ring is applied by frame timing at the next
frame end: the data path is held, the mux select moves, and the data path
resumes at the first ``frame_strobe`` after the new source is seen. The
design is given in the plan (Clocks, modes and resets) and the interface
note (Clock switch).

Testbench
---------

The testbench drives the whole block, with the sources running throughout.
Each case switches once, from the source in use to the other, so the 32
cases alternate A to B and B to A, each direction at 16 offsets.

- Offset ``k`` (0 to 15) is ``(k + 0.5) * 9.042 / 16`` ns. Before the
  request, the idle source is held low after a full low phase and restarted
  that long after a rising edge of the source in use.
- Six ``samp_a`` periods equal five ``samp_b`` periods, so the edge pattern
  of the two sources depends only on the offset modulo 1.808 ns. The 16
  offsets fall on 16 distinct points of that interval, 0.113 ns apart. The
  testbench's rounded periods drift by 2 ps every 54 ns, which adds up to
  less than 40 ps between the restart and the hand-over.
- ``CLK_SEL`` is written through the ring. Strobes are counted from the
  first byte of that write.
- ``frame_strobe`` comes from a timebase that counts core root cycles and
  runs through the switch, as the chip's would.
- Packets and register settings come from a case of the reference model
  (4 carriers, 360 frames), built by the same generator as the top-level
  cases. Every IF sample is compared with the model, as in the top-level
  testbench, for at least three frames after each resume.

A case fails on any of these:

- a high or low phase at the core root shorter than the half period of
  the source whose edge began it, less 1 ps
- a core root edge that falls on no source edge, or an unknown root
- an IF sample that differs from the model, or ``if_frame`` out of step
- no pause, or no resumed output within 8 strobes of the request
- a pause at another output position than the other pauses (the data path
  holds only at a frame end)
- ``STATUS`` other than running on the target source, or a root period
  other than the target's

The run also checks the start latency (112 cycles) and ends with a read of
``CNT_ALIGN``, which must be 0. The simulator exits non-zero on any
failure, and the make targets also require the verdict line.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Report
     - Run time
   * - ``make switching``
     - RTL
     - ``$(BUILD)/reports/switching_rtl.txt``
     - about 1 s
   * - ``make switching-gate``
     - routed netlist, ``SWITCH_NETLIST`` (default ``build/final/sfb.v``)
     - ``$(BUILD)/reports/switching_gate.txt``
     - 6 to 23 s

Both runs are single-threaded, and the netlist run time varied with the
load of other jobs on the machine. The netlist runs in four states from X
with the kit's functional cell models and the SRAM behavioural models,
without timing, and with ``test_mode`` and ``scan_en`` tied low. The SRAM
models are run-time copies with their per-access messages turned off.
``SWITCH_PLANT=enables`` plants the fault described below.

Results
-------

The netlist run is on the layout of revision 2's mended RTL (run R2-35), the
netlist ``build/final/sfb.v`` of that build (sha256 ``2caabedf128f9270``), with
the testbench and the RTL run at commit ``571421b``. It took 71 s. Both runs pass
all 32 cases, and the netlist run printed exactly the RTL run's table, so one
table serves for both. The same table came from R2-14's layout, from release
1.1's (R30, commit ``d3f216b``) and from the layouts of R10 and R22, since the
inhibit is not applied in these cases and the mends do not touch a switch once
the data path has started.

.. csv-table:: Switching cases (times in ns)
   :header: Case, Switch, Offset, Shortest high, Shortest low, Longest low, Resume strobe, Cycles after strobe, Samples compared, Differ, RTL, Netlist

   0, A to B, 0.283, 4.521, 4.521, 22.870, 3, 3, 237, 0, pass, pass
   1, B to A, 0.283, 4.521, 4.521, 12.970, 4, 3, 271, 0, pass, pass
   2, A to B, 0.848, 4.521, 4.521, 19.817, 3, 3, 242, 0, pass, pass
   3, B to A, 0.848, 4.521, 4.521, 15.343, 4, 3, 271, 0, pass, pass
   4, A to B, 1.413, 4.521, 4.521, 18.574, 3, 3, 238, 0, pass, pass
   5, B to A, 1.413, 4.521, 4.521, 14.088, 3, 3, 241, 0, pass, pass
   6, A to B, 1.978, 4.521, 4.521, 20.947, 3, 3, 242, 0, pass, pass
   7, B to A, 1.978, 4.521, 4.521, 16.473, 4, 3, 266, 0, pass, pass
   8, A to B, 2.543, 4.521, 4.521, 17.894, 3, 3, 243, 0, pass, pass
   9, B to A, 2.543, 4.521, 4.521, 15.218, 3, 3, 241, 0, pass, pass
   10, A to B, 3.108, 4.521, 4.521, 22.077, 3, 3, 241, 0, pass, pass
   11, B to A, 3.108, 4.521, 4.521, 15.795, 4, 3, 267, 0, pass, pass
   12, A to B, 3.673, 4.521, 4.521, 17.216, 3, 3, 241, 0, pass, pass
   13, B to A, 3.673, 4.521, 4.521, 14.540, 3, 3, 242, 0, pass, pass
   14, A to B, 4.238, 4.521, 4.521, 23.207, 3, 3, 241, 0, pass, pass
   15, B to A, 4.238, 4.521, 4.521, 16.925, 4, 3, 271, 0, pass, pass
   16, A to B, 4.804, 4.521, 4.521, 23.773, 3, 3, 240, 0, pass, pass
   17, B to A, 4.804, 4.521, 4.521, 17.491, 4, 3, 271, 0, pass, pass
   18, A to B, 5.369, 4.521, 4.521, 22.530, 3, 3, 239, 0, pass, pass
   19, B to A, 5.369, 4.521, 4.521, 18.056, 4, 3, 271, 0, pass, pass
   20, A to B, 5.934, 4.521, 4.521, 23.095, 3, 3, 239, 0, pass, pass
   21, B to A, 5.934, 4.521, 4.521, 18.621, 4, 3, 270, 0, pass, pass
   22, A to B, 6.499, 4.521, 4.521, 23.660, 3, 3, 239, 0, pass, pass
   23, B to A, 6.499, 4.521, 4.521, 19.186, 4, 3, 270, 0, pass, pass
   24, A to B, 7.064, 4.521, 4.521, 24.225, 3, 3, 239, 0, pass, pass
   25, B to A, 7.064, 4.521, 4.521, 19.751, 4, 3, 274, 0, pass, pass
   26, A to B, 7.629, 4.521, 4.521, 17.558, 3, 3, 235, 0, pass, pass
   27, B to A, 7.629, 4.521, 4.521, 13.082, 3, 3, 270, 0, pass, pass
   28, A to B, 8.194, 4.521, 4.521, 23.547, 3, 3, 235, 0, pass, pass
   29, B to A, 8.194, 4.521, 4.521, 20.869, 3, 3, 239, 0, pass, pass
   30, A to B, 8.759, 4.521, 4.521, 27.728, 3, 3, 239, 0, pass, pass
   31, B to A, 8.759, 4.521, 4.521, 16.008, 3, 3, 235, 0, pass, pass

- Every phase at the root lasts at least the half period of the source
  whose edge began it. The shortest in every case is 4.521 ns, the
  ``samp_a`` half period, since each case runs on ``samp_a`` on one side
  of the switch.
- The hand-over leaves the root low for 17.2 to 27.7 ns from A to B and
  13.0 to 20.9 ns from B to A.
- The IF output resumes at strobe 3 (all 16 A to B cases and six B to A
  cases) or 4 (ten B to A cases) after the request, 3 cycles after that
  strobe.
- The output pauses after sample 17 of its frame every time. The data
  path holds after slot 31, and the output trails it by the start latency.
- 8,191 samples were compared with the model and none differ.
  ``CNT_ALIGN`` stays 0.

What the netlist run shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed netlist, with its scan flops, lockup latches, tree and load
buffers, carries out the same sequence as the RTL: interlock, pause at the
frame end, hand-over, resume at the strobe and the unbroken IF stream. No
root edge appears that a source edge did not cause.

It says nothing about pulse widths. Both simulations have zero delay, so
every phase they print is a source half period by construction. The widths
come from static timing of the routed design, below.

Root phases on the routed design
--------------------------------

The clock report of the same layout (R2-35, extracted parasitics) gives the
delay of each source edge to the core root; release 1.1's R30 is in brackets. The high phase is the half period
plus the fall delay less the rise delay.

We take both sources at 50 % duty cycle. The plan gives no duty cycle for
``samp_a`` and ``samp_b``, and the constraints define them with the default
waveform, which is 50 %. This is an assumption of every figure below.

.. list-table:: Core root phases against the 4.5 ns limit (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Rise delay
     - Fall delay
     - High
     - Low
     - Result
   * - A
     - ss
     - 1.170 (1.196)
     - 1.163 (1.182)
     - 4.514 (4.508)
     - 4.528 (4.534)
     - pass
   * - A
     - tt
     - 0.620 (0.633)
     - 0.621 (0.631)
     - 4.522 (4.519)
     - 4.520 (4.523)
     - pass
   * - A
     - ff
     - 0.411 (0.419)
     - 0.413 (0.419)
     - 4.523 (4.522)
     - 4.519 (4.520)
     - pass
   * - B
     - ss
     - 1.201 (1.226)
     - 1.190 (1.215)
     - 5.414 (5.415)
     - 5.436 (5.435)
     - pass
   * - B
     - tt
     - 0.637 (0.649)
     - 0.634 (0.647)
     - 5.422 (5.422)
     - 5.428 (5.428)
     - pass
   * - B
     - ff
     - 0.422 (0.429)
     - 0.420 (0.429)
     - 5.424 (5.424)
     - 5.426 (5.426)
     - pass

The narrowest phase is the mode A high phase at ss, 14 ps above the limit in
R2-35 (11 ps in R2-14, 8 ps in R30, 2 ps in R22, 7 ps on the stock tree of R10),
since the combine's inverters are inv_1. A ``samp_a`` duty cycle below about
49.85 % would take it under 4.5 ns, so the limit holds only for a source within
about 0.15 % of 50 %. The trunk's first stage beside the core root is a clkinv_8
for this reason: with a clkinv_16 the high phase was 4.500 ns.

The latch-based gates pass whole source pulses, so the hand-over adds no
short high phase. Its low phase runs from the last fall through one branch
to the first rise through the other. At ss in R22 the rise of the new branch is
0.054 ns later than the fall of the old one from A to B, and 0.020 ns later
from B to A, so the shortest hand-over low phase of the routed design at ss
is at least the 12.97 ns simulated.

Planted fault
-------------

With ``SWITCH_PLANT=enables`` the testbench forces the enables of both
branch gates high for 200 ns, from 20 ns after the output pauses in case 0,
so both sources reach the root at once. Both runs fail. From the RTL run:

.. code-block:: text

   17786.009 ns: planted fault: both branch enables forced high
   17796.113 ns: FAIL case 0 (A to B, offset 0.283 ns): low pulse of 2.978 ns at the core root, source half period 4.521 ns
   17815.740 ns: FAIL case 0 (A to B, offset 0.283 ns): low pulse of 3.352 ns at the core root, source half period 5.425 ns
   17824.782 ns: FAIL case 0 (A to B, offset 0.283 ns): low pulse of 1.544 ns at the core root, source half period 5.425 ns
   17839.513 ns: FAIL case 0 (A to B, offset 0.283 ns): low pulse of 1.168 ns at the core root, source half period 4.521 ns
   ...
   SWITCH    0  A>B    0.283    4.521    1.164    5.425       3       3       235       0  FAIL
   VERDICT FAIL switching: 32 cases, 1 failed, 14 short pulses, 0 stray edges, 0 mismatches, 14 failures
   run time 1 s, simulator exit 1

.. list-table:: Case 0 with the planted fault
   :header-rows: 1

   * - Run
     - Short low pulses
     - Shortest low (ns)
     - Longest low (ns)
     - Exit
   * - RTL
     - 14
     - 1.164
     - 5.425
     - 1
   * - Netlist
     - 14
     - 1.164
     - 27.125
     - 1

The runs differ in the hand-over. In the RTL the force stays at the gate
pins, and the B enable comes on while the pins are forced. In the netlist
the forced A pin shares its net with the load buffers that carry the A
enable to the B interlock, so the B enable stays low until the release and
the usual gap follows.

We also saw the testbench fail on a model sample changed by one LSB (one
mismatch at sample 1000), on missing case files, and with the timebase
stopped at the second request (no resume).

Not measured
------------

- Pulse widths in simulation with delays. No timed netlist run was made,
  and the phases above come from static timing alone.
- Phases with a source duty cycle other than 50 %, which the plan does
  not give.
- Metastability of the branch synchronisers, which no simulation here can
  show.
- Switching in test mode, which takes ``scan_clk`` past the mux and is
  not a functional case.
- A Verilator run of the netlist. The four-state run takes seconds, so it
  was not needed.
