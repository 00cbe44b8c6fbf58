R4 to R8: electrical closure, ECO rounds and tree trials
========================================================

All runs keep the synthesized netlist and placement of R1 and redo the layout from
the repair stage or later. Slack is routed and extracted, setup at ss and hold at ff.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup A / B / shift (ns)
     - Hold A / B / shift (ns)
     - Core insertion, ss (ns)
     - Result
   * - R4
     - scan_en free in the layout stages, input buffers kept, chains end on the
       core tree
     - +0.080 / +0.605 / +2.051
     - +0.116 / +0.116 / +0.125
     - 5.615
     - slew misses down from 2,333 to 15 pins (test_mode nets); port skew met
   * - R5
     - test_mode free in the placement repair
     - -0.915 / +0.838 / +1.580
     - +0.118 / +0.118 / +0.129
     - 5.833
     - the ECO's design repair lengthened a long net from a playout capture flop
   * - R6
     - R5 with up to three ECO rounds
     - -3.415 / -1.662 / +1.580
     - +0.118 / +0.118 / +0.129
     - not measured
     - each round added buffers to the same net's chain (0.239, -0.519, -0.889,
       -1.044 ns in the flow's view); stopped
   * - R7
     - placement repair as in R4, test_mode free in the tree repair, one ECO round
     - +0.157 / +1.794 / +1.159
     - +0.086 / +0.086 / -0.014
     - 5.565
     - one shift hold miss at a scan input (the ECO had seen +0.021 ns)
   * - R8
     - R7 with the ECO mending hold up to its 0.05 ns margin
     - +0.158 / +1.794 / +1.158
     - +0.117 / +0.117 / +0.122
     - 5.565
     - all slack met; whole sign-off S3

R5 and R6 show that the ECO's design repair is harmful on this layout when it has
work to do: the path from ``u_playout.u_ram2.capture_data_q[19]`` to the resampler
crosses the die, and each round put another run of slew buffers on it::

    2    0.40    1.22    0.99    9.13 ^ load_slew97548/X (sky130_fd_sc_hd__buf_6)
    2    0.41    0.60    0.57   10.57 v load_slew97653/X (sky130_fd_sc_hd__buf_6)

The ECO now runs one round, and R8 left it no design-rule work.

Tree trials
-----------

Three trials on the placement of R3 tried to bring the core insertion delay toward
4.5 ns. Each stopped at global route; the tree stage's own latency figure is given.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree options
     - Tree latency (ns)
     - Setup A at global route (ns)
   * - R3 (reference)
     - stock cells, ``-max_skew 0.3``
     - 4.966 to 5.100
     - +0.128
   * - E1
     - clkbuf_8 and clkbuf_16 only, clkbuf_16 at the root
     - 6.826 to 6.958
     - +0.251
   * - E2
     - clkbuf_4, 8 and 16, clusters of 24
     - 6.465 to 6.721
     - +0.272
   * - E3
     - clock gates may be copied
     - 4.852 to 4.996
     - +0.334

Stronger cells made the tree slower, because the tree builder then drives longer
wires between fewer cells. Copied gates saved about 0.1 ns. The delay is set by the
distance from the north-east pocket: the root path takes 1.2 ns, the trunk to the
clock gates about 1.6 ns and the trees behind the gates about 2.1 ns at ss. The
target stays open (row ``clock-tree``). The next step would be a trunk of our own
from the pocket to the centre of the core, as the plan has it, with the gates fed
from its end.
