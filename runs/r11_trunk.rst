A1 to A4, R11 to R14: the core clock trunk
==========================================

The stock tree of R10 put the latest core sink 5.57 ns behind the samp_a port at
ss, against 4.5 ns. We designed a trunk of our own from the floorplan (plan,
"Core clock tree") and judged four attempts at the tree stage and global route, on
the placement of R10 (the synthesized netlist and the placement of R10 are unchanged
throughout). Tree-stage figures use placement parasitics, routed ones the
extraction of the final layout; all are the late edge at ss in mode A, from
flow/clock_report.tcl.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Structure
     - Core sinks at the tree stage (ns)
     - Result
   * - stock (R10)
     - tree builder from the core root, gates at their loads' centroids
     - 5.11 to 5.24, skew 0.14
     - routed 5.23 to 5.57
   * - A1
     - four inverter levels from two root drivers to a tap per region, one copy
       of each data-path gate per region, a balance buffer per region, trees
       only on the gate and buffer nets
     - 3.00 to 5.96, skew about 3.0
     - taps 0.75 ns apart; a lockup latch 1.2 mm from its gate; reviewed
       (design review T1 to T12)
   * - A2
     - three root drivers, twelve taps of at most about 400 um, a copy per
       gate and tap and one for its SRAM leaves, bin gates back to sdlclkp_4,
       inverter leaves
     - 3.33 to 5.85, median 4.55
     - the root's load cost its high phase (4.476 ns); far sinks still on
       single copies
   * - A3 (R11, R12)
     - copies per cluster of 200 registers, the builder balancing below a
       fixed trunk, one clkinv_8 beside the root, five tap groups, early
       branches for the bins' copies, delay cells on early taps
     - 3.82 to 4.36, skew 0.54
     - routed 4.00 to 4.67 (R11); trunk nets over the slew limit, and the
       ECO's design repair cost setup (-1.23 ns in R11, -2.67 ns in R12 with
       four early branches)
   * - A4 (R13)
     - repeater pairs on the groups' long wires (at most 1 mm a stage), a rule
       of double spacing only, the other clock nets free of met3 and met4
     - 3.88 to 4.35, skew 0.47
     - global route without overflow, setup +0.049 ns; routed 3.94 to 4.56
       (skew 0.62), setup -0.020 ns

A1 to A3 each fixed what the one before showed. Taps near the root came in up to
0.75 ns early until the trunk was timed once built and early taps got clock delay
cells. The bins' registers sit behind a second gate, which costs a level: their
copies of the bins gate now stand beside the bin gates and take the clock from
branches two stages ahead of the taps. The root phase needs the root's load small:
with three trunk drivers on the root the high phase fell to 4.476 ns, with one
clkinv_16 to 4.500 ns, and with one clkinv_8 (and a clkinv_4 for the early
branches) it is 4.502 ns at ss, 4.512 ns at tt and 4.516 ns at ff.

The long nets of A3 (up to 2.5 mm for one clkinv_16) broke the 0.5 ns slew limit,
which the ECO then counted among 48 to 71 limit misses. Its design repair
buffered long routed data nets and lengthened them (the playout capture path to
the resampler, and the parser to the playout SRAM's chip select), as in R5 and R6.
A4 cut those nets with repeaters, and the ECO's setup loss fell to 0.05 ns.

Segments
--------

The latest sink of each routed run, cut at the core root, the group splitter, the
tap driver and the gate (clock report at ss, mode A):

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ns)
     - R10, stock tree
     - R13, A4
   * - root path
     - 1.15
     - 1.15
     - 1.19
   * - trunk
     - 1.06
     - 1.61 (root to the data-path gates)
     - 0.92
   * - distribution
     - 0.82
     -
     - 0.96
   * - gate
     - 0.56
     - 0.49
     - 0.42
   * - leaves
     - 0.85
     - 2.32 (with the bin gate level)
     - 1.07
   * - total
     - 4.44
     - 5.57
     - 4.56

R13 in the other figures: core 3.95 to 4.57 ns in mode B (skew 0.63), 2.18 to
2.54 ns at tt and 1.44 to 1.70 ns at ff; pkt_clk and ring_clk well inside 0.8 ns
and 4.0 ns; worst setup -0.020 / +1.133 / +1.639 ns and hold +0.122 / +0.122 /
+0.177 ns (mode A / B / shift, the flow's final report). The setup miss is a
WOLA multiplier path launched by a late coefficient register (4.34 ns) and
captured by an early one (3.70 ns).

What limits it
--------------

The root path takes 1.19 ns and the trunk about 1.9 ns to the taps: 3.6 mm of
Manhattan distance to the farthest region, four to six inverter stages of 0.25 to
0.35 ns each at ss. Below the taps, a gate copy and two or three builder levels
take another 1.1 to 1.4 ns, and the SRAM read-clock leaves one level more. The
latest sinks of R13 are SRAM capture flops and a few WOLA registers on leaves of a
single sink. The budget had 60 ps to spare, and routing added about 0.2 ns to the
tree stage's figures.

R14 and R15: closing setup
--------------------------

R14 tried a clock ECO on the routed layout of R13: its first round took the clock
leaves of the 348 core sinks later than 4.42 ns one size up (or their parent, where
the leaf was already the largest of its kind), 24 cells in all, and routed the
touched nets again. The latest sink came out later (4.64 ns) and setup worse
(-0.044 ns), so the stage was taken out again. The layout tool's own tree repair
on the routed design of R13 changed only pkt_clk's tree.

R15 keeps the tree of A4 and repairs setup with 0.15 ns of margin after the tree
and at global route, since the ECO on the extracted layout lost 0.05 to 0.2 ns on
paths between late and early copies and did not win it back. The ECO then found
setup met (+0.136 ns) and mended only limits and hold.

.. list-table:: R13 and R15, routed (flow's final report and clock report)
   :header-rows: 1

   * - Figure
     - R13
     - R15
   * - setup at ss, A / B / shift (ns)
     - -0.020 / +1.133 / +1.639
     - +0.136 / +1.429 / +1.721
   * - hold at ff, A / B / shift (ns)
     - +0.122 / +0.122 / +0.177
     - +0.123 / +0.123 / +0.177
   * - core sinks at ss, mode A (ns)
     - 3.94 to 4.56, skew 0.62
     - 3.96 to 4.60, skew 0.64
   * - core sinks at ss, mode B (ns)
     - 3.95 to 4.57, skew 0.63
     - 3.98 to 4.63, skew 0.65
   * - core sinks at tt and ff, mode A (ns)
     - 2.18 to 2.54, 1.44 to 1.70
     - 2.18 to 2.55, 1.44 to 1.71
   * - root phases at ss / tt / ff, mode A (ns)
     - 4.502 / 4.512 / 4.516 high
     - 4.502 / 4.511 / 4.515 high
   * - cells and SRAMs at global route (mm2)
     - 4.341
     - 4.368

R15's latest sink is the WOLA coefficient register
``u_wola.u_rotate.coef[5]`` on a leaf of its own (segments 1.21 / 0.92 / 0.96 /
0.42 / 1.10 ns), and its earliest is a lockup latch. Against R10 the insertion
delay fell by 0.96 ns; insertion and skew stay 0.10 to 0.13 ns and 0.04 to
0.05 ns over their targets (row ``clock-tree``).

R16 and R17: names and the early branches
-----------------------------------------

R16 is R15 rebuilt from a clean checkout with new names for the trunk's nets: R15
named each trunk stage, gate copy and balance buffer's net like the instance, which
the sign-off's netlist reader refuses. R16 gave R15's figures exactly. Its sign-off
(first S5 attempt, stopped) failed electrical on 24 pins: the bins' copies took
0.70 ns of slew at the ends of the early branches, which ran 1.5 to 2.3 mm on a
single stage each. The repeater count had also been rounded down, so no way under
2 mm got a pair.

R17 gives each early branch a pair of repeaters from a clkinv_8 beside the root and
a last stage at the centroid of its gates, and rounds the count up (the lower
group's way now also has a pair). Its sign-off and the runs after it, up to the
release layout R22, are in the record of S5.

.. list-table:: R17, routed
   :header-rows: 1

   * - Figure
     - Value
   * - setup at ss, A / B / shift (ns)
     - +0.390 / +1.135 / +1.521
   * - hold at ff, A / B / shift (ns)
     - +0.123 / +0.123 / +0.177
   * - core sinks at ss, mode A / B (ns)
     - 3.92 to 4.58, skew 0.65 / 3.94 to 4.59, skew 0.65
   * - core sinks at tt, mode A (ns)
     - 2.13 to 2.55, skew 0.42
   * - core sinks at ff, mode A (ns)
     - 1.42 to 1.72, skew 0.30
   * - 1 %, median and 99 % of core sinks at ss, mode A (ns)
     - 3.97, 4.23, 4.49
   * - root phases, mode A, ss / tt / ff (ns)
     - 4.501 / 4.511 / 4.515 high, 4.541 / 4.531 / 4.527 low
   * - segments of the latest sink (ns)
     - root 1.18, trunk 1.36, distribution 0.67, gate 0.46, leaves 0.90
   * - cells and SRAMs at global route (mm2)
     - 4.374

The latest sink is the read-clock pin of a history SRAM behind its leaf buffer,
and the earliest a lockup latch. Against R10 the insertion delay fell by 0.99 ns
(mode A) and 1.03 ns (mode B); it stays 0.08 to 0.09 ns over the target, and the
skew 0.05 ns over (row ``clock-tree``). The mode A high phase keeps 1 ps.
