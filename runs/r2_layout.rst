R2-1 to R2-14: revision 2 laid out anew
========================================

Revision 2 is the merged RTL of commit ``ffdb6b9`` synthesised and laid out
with the released flow and floorplan. All runs are at ``THREADS=8`` on the same
synthesis. Slack is from the flow's own reports, setup at ss and hold at ff,
extracted after detailed routing; clock figures are from our clock report at ss
in mode A (``flow/clock_report.tcl``), the late edge with the 5 % derate.

Synthesis
---------

The released script gives 83,444 cells for revision 2 against 82,893 for
release 1.1's RTL, rebuilt in run RB1 (the sign-off's size check counts 14
fewer, without the SRAMs: 83,430 against 82,879). The inhibit itself is 3
registers and about 40 gates. The rest of the difference is the synthesis
choosing other forms for the same logic: a changed text in the core clock domain
moves its operator planning (run KEY). By unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Revision 2
   * - ``u_wola``
     - 24,843
     - 24,942
   * - ``u_ifft``
     - 16,674
     - 16,950
   * - ``u_carrier_path``
     - 17,120
     - 17,094
   * - ``u_bins``
     - 10,663
     - 10,804
   * - ``u_regfile``
     - 7,167
     - 7,140
   * - ``u_parser``
     - 3,882
     - 3,926
   * - ``u_ingress``
     - 1,687
     - 1,727
   * - others
     - 857
     - 861

Registers went from 20,661 to 20,664. By cell type the largest moves are
``a22oi_1`` +511, ``inv_1`` +352, ``a221oi_1`` -234, ``o22ai_1`` -224,
``o21ai_1`` -179, ``xor2_1`` -160, ``nand2_2`` +120 and ``buf_12`` +102.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - R2-1
     - the released flow unchanged
     - tree stage +0.443 ns; global route -0.834 ns, 1,390 tracks over 115 %
       against 317 in release 1.1; routed -0.423 ns, and the ECO's reroutes
       took it to -2.04 ns; ``if_valid`` and ``if_frame`` placed 1.9 mm from
       their pins; insertion 4.605 ns; the slew stage stopped on the early
       branch ``clock_trunk_net_early_0_feed_0`` (0.542 ns)
   * - R2-2
     - routability-driven placement
     - the same placement to the bit; dropped
   * - R2-3
     - bins' registers held in the block north of the playout SRAMs
     - the region kept all other cells out of it; routing estimate 4.0 times
       the target in the top 1 %, global route not routable; stopped
   * - R2-4
     - IF output registers held by their pins; trunk at double width and
       spacing
     - tree +0.430 ns; global route -0.652 ns, +0.302 ns after repair; one
       edge one track over after the incremental route; stopped
   * - R2-5, R2-6
     - strips along the SRAM pin faces of the wide channels kept free, at half
       density and then soft
     - the density limit failed the placement check on the taps; the soft
       strips stopped the tree builder; dropped
   * - R2-7
     - R2-4, with the whole design routed again where the incremental route
       leaves overflow
     - global route 0 overflow, +0.271 ns; routed +0.019 ns; insertion
       4.975 ns behind the bins' early branch, skew 0.924 ns; the slew stage
       stopped on ``clock_trunk_net_early_1_feed_0`` (0.621 ns)
   * - R2-8
     - bins' registers held north of the playout SRAMs and west of the
       history SRAMs
     - as R2-3 (routing estimate 3.6 times the target); stopped
   * - R2-9
     - early branch stages of at most 600 um
     - routed +0.020 ns; insertion 4.793 ns, skew 0.641 ns; the slew stage
       stopped on ``clock_trunk_net_tap_north_1`` (0.598 ns)
   * - R2-10
     - double width on the trunk proper only, double spacing on the
       distribution
     - routed +0.131 ns; insertion 4.697 ns, skew 0.661 ns; tap north_1 at
       0.509 ns
   * - R2-10s
     - R2-10 with double spacing alone everywhere (diagnostic)
     - insertion 4.683 ns, skew 0.708 ns: the wide rule costs 14 ps on the
       latest path
   * - R2-10c, R2-10d
     - two early branches, from a clkinv_4 and from a clkinv_8 on the root
     - the first stopped the tree builder; the second gave 4.721 ns
       (an SRAM leaf at ``g_hist[7]``, 1.65 ns of leaves), skew 0.623 ns, and
       0.549 ns on a bins gate copy's net
   * - R2-11
     - early branches fed from the splitter nearest their gates
     - tree builder stopped
   * - R2-12, R2-12b
     - four taps in the north block
     - tree builder stopped
   * - R2-13
     - R2-10, with the slew miss of tap north_1 listed in
       ``signoff/pending`` (row ``held-slew``)
     - the flow completes: setup +0.120 / +1.873 / +0.214 ns (A / B / shift),
       hold +0.127 ns; held slew 0.509 ns at ss
   * - R2-14
     - R2-13's flow committed, built from an empty build folder
     - the same final DEF as R2-13 (sha256 ``1559c7cea702cc53...``), the
       same figures; the source of the README's figures
   * - R2-15
     - the tree builder given the nets to build (``-clk_nets``), with the
       early branches fed from the splitters (working folder)
     - tree builder stopped, now naming one gate copy's net of the
       middle column, ``u_carrier_path_u_gate_u_cell_middle_3_1_clock``, whose
       copy, tap and 97 registers are connected as in passing runs; not taken

Runs on the routed netlist of R2-14
-----------------------------------

All rows ran on R2-14's routed netlist except ``make xsim``, which simulates
the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make switching-gate`` (32 switches, 16 offsets each way, running
       sources)
     - PASS, the RTL run's table exactly; no core root pulse under the source
       half period (shortest 4.521 ns), output resumed at strobe 3 or 4 and
       8,191 samples equal to the model; 72 s
   * - ``make scan-sim``
     - chains traced as stitched (16 chains of 1289 or 1290 flops, 18 lockup
       latches); PASS scan shift, 16 chains, 4,062 cycles
   * - ``make xsim`` (four-state check, which runs the RTL, not the netlist)
     - PASS, no unknown control output from the reset release to 8,520 ns;
       ``ID`` reads ``0x5fb00026``
   * - ``make equiv``
     - synthesized netlist equivalent in 36 to 40 s; routed netlist undecided
       when the 400 s budget ran out beside two other runs, then equivalent in
       330 s beside one (budget now 900 s)
   * - our other checks (``make check`` on R2-14)
     - floorplan, exceptions (4 / 4 / 123 pins), feed points (145), routed
       slack, check-trunk, check-abstract pass; check-clocks and
       check-held-slew pass on their pending rows

S11: whole sign-off on R2-14
----------------------------

``signoff run -j 6 signoff/sfb.toml --out build/signoff/s11`` on the build of
R2-14 (commit ``0263502``), for information and not recorded, ended SIGNOFF FAIL
after 69 minutes: 27 checks passed (among them DRC, LVS, antenna, slack in every
mode and corner, equivalence, clocks, IR drop, power, gate-level simulation,
mutants and the 9 planted faults), and three failed:

- electrical: 25 pins over 0.5 ns of slew at ss in each mode, worst 0.540 ns at
  ``u_carrier_path.u_gate.u_cell/CLK`` on tap net north_1;
- rtl: 306 of 13,090 registers' next states and 25 of 804 SRAM inputs differ
  from the RTL, with 7,563 registers of the RTL without a partner, while the
  equivalence check passed;
- record: 2 of 20 figures differ from the recorded ones, which are release
  1.1's (excepted endpoints 18,329 against 18,331, wire 5.88 m against 6.56 m).

Its figures: setup +0.238 ns, hold +0.125 ns, 83,430 cells, 1.371 mm2 of cells,
161.8 mW at the workload.

Causes
------

The placement of revision 2 differs from release 1.1's throughout, although the
floorplan and the settings are the same. The bins moved from the north-west
block into the middle column, the register file went north, and ``blank_q``
drew ``if_valid`` and ``if_frame`` towards the register file. The IF output
region mends the last. The first two lengthen the bins' early clock branches
from the core root to about 2.5 mm, and the bins' registers become the latest
core sinks: root 1.19 ns, early branch 1.83 ns (budget 0.82 ns), gate copy
0.72 ns and the bins' own gate and leaves 0.96 ns. The cluster balance then
delays every other cluster to within 0.2 ns of them, so the whole tree comes
late. Holding the bins in the north block with a region did not work, because
the layout tool's region keeps every other cell out of it.

The tree builder stopped, unable to join a tree to its root (the message is in
``tools/README.rst``), in six of the twelve tree variants. Release 1.1's trial A4
saw the same stop with a gate copy for every 100 registers, and R2-15's message
names a copy of 97 registers. Copies of 100 to 200 registers come out of every
variant, though, passing ones too, so the trigger is not found. The variants that
stopped differ from ones that passed by one cell or one tap.

RB1: release 1.1 rebuilt
------------------------

A clone at release 1.1's commit ``1f71065``, built with ``make all THREADS=8``
from an empty build folder, gave release 1.1's final DEF exactly (sha256
``b8e549c39a4b3f807e50944b42edfa9ed3f17feefa56e3b293e3e8715841c52b``). Its LEF has
sha256 ``9679843640e59009cda3c24e90934db2434deb4dba3dd4cdf60771c13eacd71a``, which
``make check-abstract`` takes as release 1.1's abstract. Its clock report gives
the core 3.870 to 4.465 ns at ss in mode A, with the root high phase at
4.508 ns, as S6 recorded.
