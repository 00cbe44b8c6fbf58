S3 and R9: sign-off of R8, spacing and test_mode repairs
========================================================

S3 is ``signoff run signoff/sfb.toml`` on the layout of R8 (commit ``ba41b04``).
It took 37 minutes. 26 checks passed, among them slack, clocks, crossings, LVS,
routing, IR drop, coverage and mutants.

.. list-table:: Worst slack in S3 (ns)
   :header-rows: 1

   * - Mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - mode_a
     - +0.329
     - +2.590
     - +3.205
     - +0.458
     - +0.189
     - +0.102
   * - mode_b
     - +1.810
     - +3.434
     - +3.854
     - +0.458
     - +0.189
     - +0.102
   * - shift
     - +2.544
     - +5.582
     - +6.824
     - +0.393
     - +0.198
     - +0.116

Other figures: static IR drop 0.37 % (6.7 mV), power 162.5 mW at the workload,
placed cell area 1.364 mm2 in 131,533 instances, coverage 99.7 % of lines and
99.3 % of branches, mutants 28 of 30 (both survivors in the data path, the same
as in S2).

Three checks missed::

    FAIL  drc          3 of 4 items passed, 2226 s
            fail rule/npc.2: 4 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (759.54, 447.64) in sfb, (1138.88, 678.44) in sfb, (1066.82, 1799.02) in sfb and 1 more
    OPEN  electrical   22 of 28 items passed
            fail slew/mode_a/ss_100C_1v60: 16 pins over; worst _086327_/S 1.04 ns (at most 0.5)
    OPEN  rtl          5 of 6 items passed
            fail registers: 36 of 20680 registers' next states differ from the RTL

Causes and fixes:

- npc.2: at each of the three places an ``o21ai_0`` abuts an ``and2_0`` in its row.
  The router and the placer do not check implant spacing. A scripted ECO stage on
  the routed database (``flow/eco_spacing.tcl``, stage 18) finds every such pair,
  moves one cell of each with all other cells held, and routes the touched nets
  again. On R8 it moved 3 cells and redrew 11 nets, with no router violation.
- Slew: the nets behind ``test_mode`` (the select pins of the reset bypass muxes)
  are constant in every mode, so neither the tree repair nor the ECO timed them.
  The ECO now leaves test_mode free. A trial of that ECO on R8 passed the
  electrical check (28 of 29 items, the 29th being the stale open row) with slack
  unchanged (+0.158 ns mode A setup in the flow's view).
- rtl: a fault of the sign-off command, listed as a ``tool:`` row; see the README.

R9 is R8 with both changes, and gets the next whole sign-off run.
