R1: first routed design
=======================

The flow of commit ``73570c9`` was run whole from synthesis: clock tree,
post-tree repair with the SDC sourced again, global route, antenna repair,
detailed route, fill and the ECO stage, then the final DEF, database and
netlist. The whole layout takes about six minutes on eight threads.

.. list-table:: Slack by stage at ss (hold at ff)
   :header-rows: 1

   * - Stage
     - mode_a setup
     - mode_b setup
     - shift hold
   * - placement and repair
     - +0.530
     - +2.188
     - not repaired
   * - after the tree and repair
     - +0.508
     - positive
     - see below
   * - routed, after the ECO stage
     - -0.005
     - -0.428
     - -1.802 (ss), -0.708 (ff)

Lines from the routed reports::

    corner slow: setup -0.005 ns (tns -0.005), hold 0.425 ns (tns 0.000)
    corner fast: setup 3.397 ns (tns 0.000), hold 0.112 ns (tns 0.000)
    Startpoint: u_clocking.u_core_reset.stage2_q$_DFF_PN0_
    Endpoint: u_parser.wr_word[2]$_DFFE_PP0P_ (recovery check against rising-edge clock core)
                              6.38    6.38   clock network delay (propagated)

The worst setup path in both functional modes is the recovery of the core
reset at the parser. Its clock network delay of 6.38 ns at ss is also the
core tree's insertion delay, against the 4.5 ns target, because the root
sits in the north-east pocket and the far playout SRAMs are 3.6 mm away.
The router reported the design routable with no overflow. Shift mode has
hold misses because the flow repairs hold only with the mode A constraints,
where the ring-to-core handshake paths are crossings without a hold check;
in shift all roots take scan_clk and those paths are timed for hold.

The GDS merge stopped: the signal vias of the DEF had no layout, so no GDS
was written. DRC and LVS were not run.

Next: a tree for the two small clock nets of the mux branch flops, hold
repair with the shift constraints as well, a shorter trunk to the playout
column, and the via definitions passed to the merge.
