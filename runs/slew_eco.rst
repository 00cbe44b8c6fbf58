E1: slew ECO on the extracted layout of R22
============================================

Sign-off S5 failed the electrical check of R22 on 5 pins over the 0.5 ns slew limit
at ss. E1 runs the new stage ``18_eco_slew`` on a copy of R22's ``18_spacing``
database and the shift ECO with hold buffers beside their sinks on a copy of R22's
``16_eco``. Slews and slack are from the flow's extraction at ss, tt and ff unless
stated otherwise.

Cause
-----

The worst net, ``net91636`` from ``load_slew106700`` to ``load_slew106701``, comes
from the functional ECO's design repair. Before the ECO, ``net70461`` ran from
``load_slew75488`` at (52.9, 590.2) um, in the channel under the playout SRAM
``u_playout.u_ram1``, to ``load_slew75489`` at (65.8, 1085.3) um, in the channel
above it. The SRAM spans x 40 to 723 um and y 626 to 1043 um and blocks met1 to met4.
The only short way past it is the strip between the core edge (x 10.1 um) and the
SRAM, 30 um wide, whose west half is a soft channel blockage and whose east half is
the SRAM's halo. The global route takes the strip, but in detail the strip is full:
at y = 890 um, 54 met2 and 35 met4 wires cross it, against some 65 met2 and 32 met4
tracks. The router therefore went round the east end of the SRAM, and ``net70461``
came out at 2,049 um in ``15_fill``.

The ECO's design repair found that net over the limit and buffered it along its
estimate, which leads wires round the SRAM by the short way (EST-0332). Both buf_4
buffers landed at x = 17 um in the strip, 199 um apart, since the soft blockage
admits repair buffers. The global route of the middle piece is one straight met2
column up the strip, and the detailed route again took the east detour:

.. list-table::
   :header-rows: 1

   * - Net
     - Pin distance (um)
     - Routed (um)
     - By layer (um)
     - Route box (um)
   * - net70461, 15_fill
     - 508
     - 2,049
     - met1 1,325, met2 644, met4 78, met3 2
     - (59, 482) to (727, 1090)
   * - net91636, R22
     - 199
     - 2,443
     - met1 1,370, met2 873, met4 140, met3 59
     - (17, 482) to (727, 1090)
   * - net93096, R22
     - 224
     - 224
     - met3 219, met1 4, met2 1
     - (1445, 14) to (1668, 15)

``net91636`` carries 0.315 pF of wire on a buf_4, which gives 1.744 ns at
``load_slew106701/A``. The third net is a hold buffer of the shift round,
``hold108160`` (buf_1), which the repair left beside its driver at (1666.6, 13.6) um
while its only sink, ``rebuffer52413``, stands 222 um to the west. The buf_1 then
drives the whole met3 wire at 0.790 ns.

Fix
---

* ``18_eco_slew`` (``flow/eco_slew.tcl``) runs after the shift ECO. It extracts ss, tt
  and ff, lists every pin over the slew or capacitance limit with test_mode and
  scan_en free, and mends each net. The driver is sized within its family where that
  brings the net and the driver's inputs inside the limits, else the far loads get a
  buffer (clock buffer on clock nets) at the point of the routed wire that is
  farthest from both ends. New and resized cells are legalised with all others
  locked, the touched nets are routed again, and the round repeats on a new
  extraction. The stage fails if a pin is still over after ``ECO_SLEW_ROUNDS`` or if
  setup or hold falls below zero.
* The stage holds its limit at 0.47 ns (``ECO_SLEW_LIMIT``). With sign-off's SPEF files
  of R22 the flow's timer gives 1.858, 1.201 and 0.838 ns at the worst pin at ss, tt
  and ff, as sign-off does, against 1.744, 1.084 and 0.755 ns with the flow's own
  extraction. Both use the kit's rules, and sign-off's also sets the via
  resistances, which is the likely cause of the difference. Sign-off's fifth pin at ss,
  ``rebuffer56328/A`` at 0.503 ns, is under 0.5 ns in the flow's extraction.
* The ECO sets each new hold buffer with a single sink at that sink's place before it
  is legalised. On R22's ``16_eco`` the shift round then ends with 2 limit
  violations instead of 4 (``hold108160`` stands at x = 1441.6 um and its output
  wire is 3 um long), with setup +1.900 ns and hold +0.125 ns as before and no router
  or antenna violations.

The detour through the west strip itself is not mended. A capacity cut for the
global route over that strip would move the routes from stage 12 on, and was not
tried.

Result
------

The stage took 1 min 43 s on 4 threads (two rounds: 6 nets mended, then 2). The
first round buffered ``net91636`` at (698.0, 481.9) um, sized ``hold108160`` to buf_2
and three drivers near the stage limit one step up (``load_slew94477``,
``load_slew75158``, ``load_slew106689``), and gave the net of one clock buffer a
clkbuf_8; the second sized ``load_slew106700`` to buf_8 and buffered the second
half of the detour at (705.4, 1090.2) um. The router left 0 violations and 0 antennas
in both rounds.

.. list-table:: Slew at the 0.5 ns limit, mode A (pins over, worst in ns)
   :header-rows: 1

   * - Corner
     - S5 sign-off, R22
     - Flow, R22
     - Flow, E1
   * - ss 100C 1.60 V
     - 5, 1.859
     - 4, 1.744
     - 0, 0.467
   * - tt 025C 1.80 V
     - 4, 1.199
     - 2, 1.084
     - 0, 0.294
   * - ff n40C 1.95 V
     - 2, 0.837
     - 2, 0.755
     - 0, 0.206

.. list-table:: Worst slack with the flow's extraction (ns)
   :header-rows: 1

   * - Mode
     - Setup R22
     - Setup E1
     - Hold R22
     - Hold E1
   * - A
     - +0.296
     - +0.296
     - +0.125
     - +0.125
   * - B
     - +0.610
     - +0.610
     - +0.125
     - +0.125
   * - shift
     - +1.901
     - +1.901
     - +0.175
     - +0.175

Modes B and shift give the same pins and slews as mode A at every corner, before
and after. With ``ECO_SLEW_ROUNDS`` at 0 the stage stops on R22 with "limit checks
still fail after 0 rounds" (16 checks over 0.47 ns over the three corners).

Not checked
-----------

* Sign-off's extraction of E1: the stage's margin rests on R22's worst net.
* A whole build with the three changes together: the shift ECO with the new hold
  placement and the slew stage were run on R22's databases one at a time, and the
  spacing stage, now ``19_spacing``, did not run after ``18_eco_slew``.
* Mode B and shift are checked in the stage only through the free test_mode and
  scan_en of mode A; the separate checks above are from this run.
