S4, R10 and D1: sign-off of R9 and the last spacing marker
==========================================================

S4 is ``signoff run signoff/sfb.toml --record`` on the layout of R9 (commit
``7732342``). It took 41 minutes and wrote ``runs/signoff.csv``. 27 checks
passed, electrical now among them; ``rtl`` stays open under its ``tool:`` row.

.. list-table:: Worst slack in S4 (ns)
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
     - +2.586
     - +3.203
     - +0.512
     - +0.238
     - +0.134
   * - mode_b
     - +1.803
     - +3.430
     - +3.854
     - +0.512
     - +0.238
     - +0.134
   * - shift
     - +2.542
     - +5.582
     - +6.823
     - +0.527
     - +0.240
     - +0.141

Other figures: IR drop 0.37 % (6.7 mV), power 162.5 mW, placed cell area
1.368 mm2 in 132,083 instances, wire 6.21 m, coverage 99.7 % of lines and 99.3 %
of branches, mutants 93.3 %.

DRC left one marker::

    fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (798.94, 99.41) in sfb

An ``and2_0`` at (796.72, 97.92) stands 0.46 um diagonally from an ``o21ai_0`` at
(799.02, 100.64) in the row above. The spacing stage had looked only for pairs that
abut in one row. R10 keeps every such pair at least 0.9 um apart in the same or the
next row: it found 9 close pairs and moved 6 cells, with no router violation, and
routed slack stayed as in R9. D1, the DRC check alone on R10 (29 minutes),
passed::

    PASS  drc          3 of 3 items passed, 1740 s

The other checks were not rerun on R10; its change is 6 cells and 21 nets.
