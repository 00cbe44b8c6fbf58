R2-1 to R2-21: revision 2 laid out anew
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
   * - R2-16
     - the tree builder's stop traced at the tree stage on R2-14's placement,
       then the SRAM leaves given gate copies of their own (commit ``41e52d6``)
     - each net named by a stop drove SRAM leaf buffers beside registers; with
       the leaves apart, four north taps, copies of 100 to 180 registers and
       ``-clk_nets`` all pass; tree stage 4.024 to 4.590 ns, skew 0.566 ns
   * - R2-17
     - copies of 100 registers for every gate, five north taps
     - tree stage 3.781 to 4.299 ns, skew 0.518 ns; global route -0.372 ns
       after the second route, the slew stage stopped at -0.236 ns
   * - R2-18
     - copies of 100 on the early branches only, four north taps, SRAM write
       clock pins on copies of their own, cluster tolerance 0.1 ns
     - tree stage 3.867 to 4.319 ns; routed 4.024 to 4.538 ns, skew 0.514 ns;
       setup +0.119 / +0.676 / +1.025 ns, hold +0.123 ns; the early root's net
       at 0.500 ns of slew
   * - R2-19
     - R2-18 without clkinv_2 in the builder
     - routed 4.013 to 4.455 ns (A), skew 0.442 ns; setup +0.062 / +1.815 /
       +0.756 ns, hold +0.132 ns; the early root's net still at 0.500 ns
   * - R2-20
     - R2-19 with the early branch stages rounded up to at most 600 um
       (commit ``66194f0``)
     - routed 3.950 to 4.397 ns (A) and 3.964 to 4.413 ns (B), skew 0.447 and
       0.449 ns; setup +0.111 / +1.864 / +0.996 ns, hold +0.123 / +0.123 /
       +0.176 ns; no held net over 0.47 ns; final DEF sha256
       ``8d483cf51f6bd09c...``
   * - R2-21
     - R2-20's flow committed, built from an empty build folder
     - the same final DEF as R2-20 (sha256 ``8d483cf51f6bd09c...``), the same
       figures; check-clocks, check-held-slew and check-slack pass without the
       rows clock-tree and held-slew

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

The tree builder stopped, unable to join a tree to its root, in six of the twelve
tree variants of R2-6 to R2-15. The trigger is a gate copy that drives SRAM leaf
buffers beside registers (R2-16). A gate's few sinks at a tap joined its nearest
larger group, and a group of one or two SRAM leaves joined registers that way. With
``-clk_nets`` the builder names such a net: in R2-15's placement the copy
``u_carrier_path_u_gate_u_cell_middle_3_1`` drove 96 registers and the leaf buffer
of a playout SRAM, and with copies of 150 registers the stop named the WOLA gate's
net, which drove 6 leaf buffers and 28 registers. Without ``-clk_nets`` the stop
came and went with the rest of the tree: leaving the leaf nets to the builder
turned a passing variant into a stop and a stopping one into a pass. Holding the
leaf buffers with ``set_dont_touch``, or naming them to the builder as leaves of
the tree, changed nothing. With the
leaves on copies of their own, each variant that had stopped passes.

Bins' path
~~~~~~~~~~

We kept revision 2's placement. The placer puts the bins between the carrier path,
which writes them, and the IFFT, which reads them, because the wire is shorter
there: 4.39 m of HPWL at the end of global placement, against 4.67 m for release
1.1's netlist placed with its own flow on this machine, where the bins lay in the
north-west block. Neither the IF output region nor the placer's register spreading
moves them: without the one or the other, the bins stay in the middle column.

The bins' path was slow in its copy as much as in its branch. At the tree stage of
R2-14's flow the latest bins register took 1.82 ns of branch, 0.67 ns in a copy
that drove seven bin gates, 0.53 ns in the bin gate and 0.38 ns of leaves. Copies
of 100 registers drive three or four bin gates, and the latest bins register fell
from 4.59 to 4.26 ns. Copies of 100 for every gate (R2-17) took 0.1 to 0.2 ns
of clock skew away from the WOLA paths from the multipliers to the adder trees,
which had it in their favour, and setup failed after the second global route.
The early branch stages were 711 um long, since their count was rounded to the
nearest: rounded up, they are 474 um, the first is a clkinv_8, and the branch
arrives sooner.

Once the bins came early, the routed tree ran 0.22 ns later than the estimate at
the tree stage (R2-18), behind chains of clkinv_2 with which the builder padded a
cluster of carrier path registers in the west bands. Without clkinv_2 the routed
latest sink comes 0.12 to 0.16 ns after the estimate (R2-19, R2-20).

.. list-table:: R2-14 and R2-20, routed (flow's extraction and clock report at ss)
   :header-rows: 1

   * - Figure
     - R2-14
     - R2-20
   * - core sinks, mode A (ns)
     - 4.036 to 4.694
     - 3.950 to 4.397
   * - core sinks, mode B (ns)
     - 4.055 to 4.713
     - 3.964 to 4.413
   * - core skew, A / B (ns)
     - 0.658 / 0.658
     - 0.447 / 0.449
   * - worst held clock net at ss (ns)
     - 0.509 (tap north_1)
     - 0.462 (group middle)
   * - setup at ss, A / B / shift (ns)
     - +0.120 / +1.873 / +0.214
     - +0.111 / +1.864 / +0.996
   * - hold at ff, A / B / shift (ns)
     - +0.127 / +0.127 / +0.127
     - +0.123 / +0.123 / +0.176
   * - root phases at ss, mode A (ns)
     - 4.511 / 4.531
     - 4.512 / 4.530

At the tree stage some trials were dropped without routing. Clock delay cells
ahead of the early tap drivers made an SRAM leaf of a delayed upper tap the latest
sink (4.582 ns), as in R26 and R27. SRAM leaf copies left out of the builder drove
their leaves directly and took 2.07 ns. With copies of 100 for every gate, four
north taps left tap north_2 at 0.483 ns of estimated slew.

Not checked: the sign-off on R2-20 or R2-21, the equivalence, scan shift, four-state
and switching runs on their routed netlists, and the views beyond the abstract.

RB1: release 1.1 rebuilt
------------------------

A clone at release 1.1's commit ``1f71065``, built with ``make all THREADS=8``
from an empty build folder, gave release 1.1's final DEF exactly (sha256
``b8e549c39a4b3f807e50944b42edfa9ed3f17feefa56e3b293e3e8715841c52b``). Its LEF has
sha256 ``9679843640e59009cda3c24e90934db2434deb4dba3dd4cdf60771c13eacd71a``, which
``make check-abstract`` takes as release 1.1's abstract. Its clock report gives
the core 3.870 to 4.465 ns at ss in mode A, with the root high phase at
4.508 ns, as S6 recorded.
