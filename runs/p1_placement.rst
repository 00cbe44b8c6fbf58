P1: first full-size placement
=============================

The first synthesis of the complete RTL gave 82,893 cells, 20,661 of them
flops, and 0.912 mm2 of standard-cell area. OVERLAP is planned at 6, which
is the top of its range and already the value nearest 90,000 cells, so it
stays.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
   * - WOLA
     - 24,639 to 25,157
   * - carrier path
     - 17,051 to 17,170
   * - IFFT
     - 16,484 to 16,802
   * - bins
     - 10,636 to 10,710
   * - register file
     - about 7,000
   * - parser
     - about 3,900
   * - ingress
     - about 1,700
   * - ring node, playout, frame timing, clocking
     - about 950

The ranges cover the synthesis runs while the units were being closed. The
WOLA is about half of its 45,000-cell plan because its multipliers came out
near 750 cells each, and the IFFT and bins are above theirs.

The die follows from 55 % utilisation on placeable area at 1.3:1: the
synthesized area plus allowances for scan (0.129 mm2), taps (0.040 mm2)
and repair (24 %, 0.250 mm2) gives a die of 2833 x 2179 um (6.17 mm2) and a
placeable area of 2.415 mm2. A first trial with the plan's 4 % repair
allowance placed at 64.6 %, because timing-driven repair grew the cells by
about 23 %, so the allowance was raised.

Results after placement, scan stitching and repair (ideal clocks):

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
   * - mode_a
     - +0.530
     - 0
   * - mode_b
     - +2.188
     - 0
   * - shift
     - +1.916
     - 0

The floorplan check passed (utilisation 54.6 %, keep-out empty, pin sides,
macro spacing at least 59.8 um, 16 chains of 1289 to 1290 flops). The global
router's estimate called the design routable, with the tightest spot at
121 % in the lower read channel of the history grid. The early sign-off
run (lock, placement taps, exceptions, constrained, sdc) passed on this
placement.
