Revision 2 mends: tests, layout R2-22 to R2-35, sign-off S12
============================================================

Top-level runs of revision 2 found five faults in its RTL and a check of the flow that
passed misses no pending row named. This record gives the test that showed each fault,
the layout of the mended RTL and its sign-off. Layout runs are at ``THREADS=8``;
slack is from the flow's own reports (setup at ss, hold at ff), and clock figures from
our clock report at ss, mode A first.

Faults and tests
----------------

Each test was written from the interface note and the plan, and was run on the RTL
before the mend and after it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Before the mend
     - After
   * - ``CLK_SEL`` written before the first strobe is applied after frame 0
     - main bench ``+test=start_b`` (after power-on and after a core reset)
     - ``STATUS`` read ``0x8`` in all 7 reads, start latency 144 core cycles
       against 112
     - 7 reads ``0x9``, output 112 cycles after the strobe
   * - ``ing_ready`` high for three ``pkt_clk`` edges into a core reset
     - main bench ``+test=resets +reset=core``, after its three cases (eight
       full-rate core resets, each at its own offset)
     - ``ing_ready high at edges 1 2 3 of 20, 3 words taken`` in every reset
     - low at all 20 edges in all eight resets
   * - the timestamp loop never measures with several packets buffered
     - main bench ``+test=loops``, case ``timestamps_1``
     - ``CARRIER_STATE`` read ``0x00000017`` where ``0x00640017`` was due, to
       the end
     - error 100 measured, samples equal to the model
   * - an early packet stops the carrier for good
     - ``+test=loops``, case ``timestamps_2``
     - fill 17 and error -40 at frame 1200; 38,209 of 38,912 samples differ
     - errors -40, -39, -38, -36, -33, fill 2 at frame 1200
   * - a packet completed in the fetch's cycle loses its record
     - record unit bench (``make unit-sfb_record``), completion one cycle
       before, in and after the fetch
     - in the fetch's cycle ``error 14270 in frame 24, expected -13737``
     - all three pass
   * - ``check-clocks``, ``check-held-slew`` and the slew stage pass misses that
       no row names; ``check-slack`` the same
     - the checkers run by hand on reports in the flow's formats
       (``runs/own_checks.rst``, Pending items)
     - ``clock-tree: 2 misses, listed``, exit 0, for a root phase of 4.480 ns
       and a ``pkt_clk`` skew of 0.950 ns
     - ``no item of clock-tree names it``, exit 1; each other bad input fails

The parser and carrier unit benches now follow the revised record and loop rules,
and failed on the old RTL. With the mends, ``make model-test``, the 10 unit benches
and all main-bench runs pass in the simulator at seed 1. The sign-off allows twelve
runs, so the three new runs were then folded into others: the timestamps cases
follow the loops cases, the full-rate core resets follow the core reset cases, and
the switch case follows the start on ``samp_b``. The folded runs pass, and fail on
the RTL before the mends (40, 8 and 16 mismatches).

The loop change was reviewed before its RTL was written (design review, Revision 2
mends). So was a second change, the bins' word gates on the ungated clock, which was
written, laid out (R2-27, R2-28) and reverted (commit ``caea2f5``).

Layout
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - R2-22
     - the mended RTL (``985a1bc``) with R2-14's flow, placement seed 1
     - the tree builder stopped (CTS-0900). The placement is the mirror of
       R2-14's: WOLA in the south band of the history SRAMs, IFFT in the north,
       bins in the north-west block. A tie cell left out of the root cells
       changed nothing; with clock buffers allowed in the builder the flow went
       on to a global route at -0.459 ns with 3,068 tracks over 115 % near
       (1504, 469) um, and the first ECO reached -3.009 ns (a WOLA adder net
       rerouted 1.6 mm round the congestion); the slew stage stopped
   * - R2-23
     - the SRAM leaves on copies of their own (R2-16's fix), seed 1
     - the tree completes; global route -0.469 ns, 8,160 tracks over 115 %
       after the repairs; the slew stage stopped on buffers in the congestion
       (0.8 to 1.7 ns)
   * - R2-24
     - placement alone with seeds 2 and 3
     - seed 2 gives R2-14's arrangement (WOLA registers at y 1573 um, IFFT at
       674 um), seed 3 seed 1's (818 and 1789 um)
   * - R2-25
     - seed 2
     - the flow completes; global route +0.374 ns without a congestion warning;
       insertion 4.998 ns and skew 0.924 ns behind the bins' early branch
       (2.283 ns from the root), the bins lying at (865, 585) um; no held net
       over the limit
   * - R2-26
     - R2-25 with early stages of 1 mm on clkinv_16
     - insertion 4.782 ns, skew 0.686 ns; setup +0.184 / +1.937 / -0.011 ns
   * - R2-27
     - the bins' word gates on the ungated clock, seed 2
     - a third arrangement (IFFT in the middle); global route -0.414 ns with
       4,303 tracks over 115 %; the slew stage stopped
   * - R2-28
     - the same with the units' registers seeded in boxes (two runs)
     - word registers at 5.31 and 5.26 ns at the tree stage (a balance buffer,
       the word gate and the builder's leaves, or 3,019 clock pins at 0.86 ns
       of slew without them); the global route or the slew stage stopped. The
       word gates were reverted
   * - R2-29, R2-30, R2-31
     - on the mended RTL: seeded boxes; a region for the bins; the bins'
       registers moved to the north-west block and held while the rest was
       placed again
     - the first two came out in other arrangements, which the placement's
       check stopped. The third put the bins' early taps 0.36 ns ahead of
       their target (tree stage 4.268 ns) but its routes ran 132,737 tracks
       over 115 %: the bins' 3,584 word outputs run to the lane multiplexers
       by the IFFT
   * - R2-32
     - seed 2 with R2-16 to R2-20's tree (``66194f0``)
     - insertion 4.665 / 4.692 ns, skew 0.619 ns; the latest sinks are the
       history SRAMs' read clocks, whose clusters took two delay cells by the
       estimate (0.46 ns) and came out 0.19 ns over the mean; setup +0.046 /
       +0.847 ns
   * - R2-33
     - R2-32 with 0.3 ns of room for the SRAM clusters in the cluster balance
     - insertion 4.680 / 4.707 ns, skew 0.657 ns: the bins became the latest
       (early branch 2.186 ns); dropped
   * - R2-34
     - R2-33 with early stages of 1 mm on clkinv_16
     - insertion 4.615 / 4.639 ns, skew 0.615 ns, the latest a WOLA
       coefficient register behind two delay cells; setup -0.078 ns in mode A;
       dropped
   * - R2-35
     - R2-32's flow committed (``a2c89e3``), ``make all`` from an empty build
       folder
     - the same figures as R2-32: insertion 4.665 / 4.692 ns, skew 0.619 ns;
       setup +0.046 / +0.847 / +0.778 ns, hold +0.125 ns; no held net over the
       limit; final DEF sha256 ``fb60d4cd48f46eb8...``; the layout of S12 and of
       the README

The placer's arrangement moved with each change of the netlist (R2-22, R2-27,
R2-29, R2-30), and only seed 2 of the mended netlist gives R2-14's. The placement
stage therefore checks the arrangement and stops in the mirror one.

Runs on R2-35's routed netlist
------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make switching-gate`` (netlist sha256 ``2caabedf128f9270``) and
       ``make switching`` (RTL)
     - PASS, 32 cases each, the same table as before; no core root pulse under
       4.521 ns; 8,191 samples equal to the model; 71 s
   * - ``make scan-sim``
     - 16 chains of 1293 or 1294 flops and 16 lockup latches traced as
       stitched; PASS scan shift, 4,074 cycles
   * - ``make xsim-netlist`` (new) and ``make xsim``
     - PASS on the netlist and on the RTL, 762 samples in 24 frames. The
       netlist run first failed on ``scan_out``, the chains' last flops, which
       no functional reset sets, and now leaves it out; with the reset pins of
       frame timing's state flops tied high in a copy it failed (``if_valid``
       and ``if_frame`` unknown from 606 ns)
   * - ``make equiv``
     - synthesized netlist EQUIVALENT in 34 s, routed netlist in 255 s
   * - our other checks (``make check`` on the build of R2-35)
     - all pass: floorplan, routed slack (``slack: 0 misses``), held slew (no
       misses), clock tree (``clock-tree: 4 misses, each within its item``),
       trunk (39 nets), abstract, exceptions, feed points

Sign-off
--------

S12 (``signoff run -j 6 signoff/sfb.toml`` on the build of R2-35 at commit
``571421b``, for information, not recorded) ended SIGNOFF FAIL with 26 checks
passed, DRC, LVS, antennas, slack (setup +0.235 ns, hold +0.125 ns), equivalence,
clocks, IR drop (0.57 %), power (164.4 mW), gate-level simulation, crossings,
coverage (99.6 % of lines, 98.8 % of branches) and mutants (28 of 30, 19 of 20 in
control logic) among them. It failed on two checks:

- faults: the two switch faults named the run ``+test=switch``, which the
  twelve-run bench folded into ``+test=start_b``. Named after that run, the
  faults check passed 9 of 9 (``--only faults``, 183 s).
- rtl: 308 of 13,154 registers and 25 of 804 SRAM inputs differed, with 7,563
  registers of the RTL without a partner. The check read the RTL by its optimised
  path with 100 conflicts a proof. Run alone on R2-33's netlist of the same RTL
  and synthesis (``--only rtl``) it had read the written path with 3,000 and
  passed 7 of 7 items (19,449 of 20,763 registers proved, 0 differences in 64
  random runs); run alone on R2-35's netlist it took the optimised path again and
  failed as S12. S11 failed the same way. ``tool:`` rows now hold both items;
  ``make equiv`` stands in.

Electrical (two pins at 0.516 and 0.501 ns of slew at ss) and record (release
1.1's figures) were open on their rows.

S13, the same run at commit ``c378dae`` with the faults renamed and the register
check's rows, ended SIGNOFF OPEN: 27 checks passed, faults 9 of 9 among them, and
rtl, electrical and record open on their rows, with the same figures as S12::

    OPEN  rtl          4 of 6 items passed, 3914 s
    PASS  faults       9 of 9 items passed, 204 s
    SIGNOFF OPEN sfb (not signed off): 27 passed; open: rtl, electrical, record;
      not applicable: lock, frozen, rebuilt, levels

The lock check is N/A in a clone outside the project folder, as in S11 and S12.
A clean clone's ``.ci/run`` on ``c378dae`` passed in 26 min 47 s and rebuilt
R2-35's final DEF exactly (sha256 ``fb60d4cd...``).

RTL8: the register check at patience 8
--------------------------------------

``signoff run`` of the register check alone on R2-35's build, with the
configuration's patience raised from 4 to 8 (a copy of ``signoff/sfb.toml``), passed
7 of 7 items in 2,684 s: 19,640 of 20,758 registers proved equal to the RTL, 804 of
804 SRAM inputs, 0 differences in 64 random runs of 20,000 cycles. It read the RTL
by the written path with 3,000 conflicts a proof, where S11 to S13 and a run alone at
4 had fallen back to the optimised path with 100 and left 7,563 registers without a
partner. The configuration has 8 since, and the check's rows left
``signoff/pending``.

S14: the whole sign-off at patience 8
-------------------------------------

``signoff run -j 6 signoff/sfb.toml`` on the build of R2-35 at commit ``f89f647``
(for information, not recorded; the layout is R2-35's, final DEF sha256
``fb60d4cd...``) ended SIGNOFF OPEN with 28 checks passed and two open on their
rows, in about 53 minutes::

    PASS  rtl          7 of 7 items passed, 3033 s
    OPEN  electrical   25 of 28 items passed, 522 s
    OPEN  record       18 of 20 items passed, 0 s
    SIGNOFF OPEN sfb (not signed off): 28 passed; open: electrical, record;
      not applicable: lock, frozen, rebuilt, levels

- rtl passed in the whole run with RTL8's figures: 19,640 of 20,758 registers
  proved, 804 of 804 SRAM inputs, 0 differences in 64 random runs of 20,000
  cycles. It is not a full proof: 1,118 of its 63,118 compare points, the bins'
  rotator among them, rest on the random runs.
- electrical: the same two pins as S12 and S13, load_slew84902/A at 0.516 ns and
  clock_trunk_tap_middle_0/A at 0.501 ns at ss in every mode.
- record: 18,477 excepted endpoints and 6.39 m of wire against release 1.1's
  18,331 and 6.56 m. The pending row gave run S11's figures of R2-14 and now
  gives these.
- The other figures equal S13's: setup +0.235 / +0.805 / +0.774 ns, hold
  +0.125 ns, IR drop 0.57 %, power 164.4 mW, coverage 99.6 % of lines and 98.8 %
  of branches, mutants 28 of 30 (19 of 20 in control logic), faults 9 of 9.
