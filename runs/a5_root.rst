A5, R24 to R30: the core root path and the cluster balance
===========================================================

R22 missed the core clock targets at ss: the latest sink at 4.57 ns (mode A) against
4.5 ns, and a skew of 0.69 ns against 0.6 ns. Its root path took 1.20 ns and passed
two test muxes in series. Attempt A5 moves each branch gate of the glitch-free mux
ahead of the source root's test mux (plan, "Glitch-free mux"; design review C1 to
C5), and then evens out the clusters below the taps. All figures are the late edge
at ss from the clock report of the extracted layout (``flow/clock_report.tcl``),
mode A unless stated.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core sinks A / B (ns)
     - Skew (ns)
     - High phase ss / tt / ff (ns)
     - Result
   * - R22
     - release 1.0
     - 3.88 to 4.57 / 3.91 to 4.60
     - 0.69
     - 4.502 / 4.511 / 4.515
     - insertion and skew missed
   * - R24
     - branch gates on the ports, enables held low in test mode, cell
       spacing padding
     - not reached
     - not reached
     - 4.468 at ss at the tree stage (placement estimate)
     - stopped at the hand-off views; the sample roots were no root cells, so
       the gates stood at the far end of the root row
   * - R25
     - sample roots in the root row, each gate after its port's first root cell
     - 3.81 to 4.47 / 3.82 to 4.49
     - 0.67
     - 4.496 / 4.503 / 4.510
     - insertion met; high phase 4 ps short at ss
   * - R26
     - combine inverters inv_1; delay cells behind early clusters
     - 3.90 to 4.66 / 3.87 to 4.63
     - 0.76
     - 4.510 / 4.522 / 4.522
     - phases met; write-clock SRAM pins not counted by the balance, and
       delayed past 4.5 ns
   * - R27
     - four middle taps (one tap net was at 0.48 ns of slew), SRAM clock pins
       counted
     - 4.13 to 4.79 / 4.00 to 4.66
     - 0.66
     - 4.505 / 4.513 / 4.518
     - the tree builder put two inverters on the samp_a port ahead of the gate
       (+0.14 ns); the taps' delay cells made an early tap's SRAM leaves the
       latest sinks
   * - R28
     - gates off the port nets while the builder runs, no tap delay cells
     - 3.80 to 4.37 / 3.78 to 4.36
     - 0.58
     - 4.511 / 4.518 / 4.519
     - all clock targets met; sign-off run S6a on this flow failed electrical:
       samp_a and samp_b meet logic with no buffer between
   * - R29
     - a clkbuf_8 at each sample port
     - stopped at the tree stage
     - stopped
     - not measured
     - root path 1.35 ns at the tree stage (placement estimate), 0.17 ns over
       the restored root path's 1.17 ns
   * - R30
     - the root path of R22 with the combine at inv_1, the tree of R28 (release)
     - 3.87 to 4.47 / 3.90 to 4.50
     - 0.60
     - 4.508 / 4.519 / 4.522
     - all clock targets met, mode B's insertion with 5 ps to spare

A fourth attempt was made on R28's tree and dropped before routing: lifting each SRAM
leaf buffer two inverters up its tree hung up to ten leaf buffers on one gate copy,
whose output then took 1.2 ns, and the latest sink at the tree stage moved to 4.82 ns.

Outcome
-------

A5 is dropped. The core path passes one test mux only if the port drives the
branch gate directly, and then the port meets two cells, the gate and its source
root, without a buffer, which the sign-off's electrical check fails (item
``port_buffers`` in run S6a). A clock buffer at the port (R29) costs more than
the source mux saved. The release layout R30 keeps the root path of R22 with the
combine's inverters at inv_1, and the tree of R28.

Root path
---------

Rising edge at the core root, ss, mode A, from the port:

.. list-table::
   :header-rows: 1

   * - Segment
     - R22 (ns)
     - R28 (ns)
   * - port drive and source root's test mux
     - 0.366
     - off the path
   * - port drive and branch gate
     - 0.317 (gate)
     - 0.442
   * - combine (inverter and NAND)
     - 0.259
     - 0.313
   * - core root's test mux
     - 0.254
     - 0.334
   * - root path
     - 1.196
     - 1.088

The saving is 0.11 ns, not the 0.22 ns of the plan. The gate now sees the port's
soft edge, and the combine's inverters went down to inv_1 in R26 to keep the high
phase over 4.5 ns at ss, which slows the combine and the core root's mux behind it.
With inv_2 (R25) the path took 1.015 ns and the high phase was 4.496 ns.

Latest sink by segment
----------------------

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ns)
     - R22 (ns)
     - R28 (ns)
     - R30 (ns)
   * - root
     - 1.20
     - 1.176
     - 1.082
     - 1.196
   * - trunk
     - 1.06
     - 1.373
     - 0.938
     - 1.399
   * - distribution
     - 0.82
     - 0.666
     - 0.375
     - 0.275
   * - gate
     - 0.56
     - 0.461
     - 0.446
     - 0.366
   * - leaves
     - 0.85
     - 0.893
     - 1.532
     - 1.230
   * - latest sink
     - 4.49
     - 4.570
     - 4.373
     - 4.465

The latest sinks lie on different taps: in R22 a far tap with a delay cell, in R30 a
WOLA control register of a far lower tap behind six levels of the builder's tree, with
no delay cell, and in R28 an
SRAM read clock of the upper east tap, near the root, whose cluster
took two delay cells after the builder (a clkbuf_4 and a clkbuf_16, 0.58 ns in all),
which count in its leaves. The second overshot by about 0.1 ns, and the sum stays
under the limit.

Cluster balance
---------------

After the builder, each gate copy or balance buffer whose latest register or SRAM
clock pin arrives more than 0.2 ns before the latest core sink takes a delay cell
behind it. In R28 the first pass found the core sinks from 3.42 to 4.25 ns at the tree
stage and placed 109 delay cells; the second placed 14 more. The taps carry no delay
cells any more: chosen by the tap drivers' own arrivals, they took no account of the
SRAM leaves below a tap, which sit one buffer deeper.

Timing
------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup A / B / shift, ss (ns)
     - Hold A / B / shift, ff (ns)
   * - R22
     - +0.296 / +0.610 / +1.901
     - +0.125 / +0.125 / +0.175
   * - R25
     - +0.178 / +1.931 / +0.741
     - +0.118 / +0.117 / +0.046
   * - R28
     - +0.226 / +1.979 / +1.202
     - +0.120 / +0.120 / +0.120

Setup and hold are the flow's final reports on its own extraction; sign-off run S6
gives the figures on sign-off's extraction.

Not checked
-----------

- The root phases rest on a port driven by a buf_4 with 10 fF, as the sign-off
  configuration models every input. A softer edge from the chip narrows the high
  phase further, at about 2 ps per fF on the port net at ss.
- The cluster balance's delays are nominal figures, and its passes stop after two,
  so a cluster can stay up to the tolerance plus one step early.
