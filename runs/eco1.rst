ECO1: transmit inhibit on the release 1.1 layout
================================================

Revision 1 (interface note, Transmit inhibit; plan, Revision 1) was made as an
edit of release 1.1's final database. Run ECO1 is the edit as committed, built
from a clean build folder at ``THREADS=8``. The figures come from the flow's own
reports (``build/eco1/reports``). Its whole sign-off, run later, found the edit
wrong at ``u_ring_node.rdata_q[4]``; run ECO2 (``runs/eco2.rst``) replaces it.

Release database
----------------

A clean build of the base stages, before any revision 1 target ran, gave the
same final DEF as the build that sign-off S6 and the release run S6r judged
(sha256 ``b8e549c39a4b3f80...`` in both). Release 1.1 therefore still rebuilds
exactly from its committed flow and RTL.

Derivation
----------

The edit is derived by ``flow/eco_derive.py`` from the release's routed netlist
and the patched synthesis. Both netlists are simulated on 4,096 random vectors at
their leaves (registers, latches and SRAM outputs by name, and ports), and nets
with equal words are taken as the same signal. A changed register input is
first rebuilt as one gate on its release net and one signal of the patched
cone, then as two such gates, and only then as a copy of its patched cone.
Nets whose words are nearly constant are never reused, so rare decodes are
copied rather than matched.

A first cut that matched nets by structure found 11,865 changed inputs, since
the two syntheses map unchanged logic differently (an ``and2b`` fed by an
inverter against an ``and2``). Simulation found the 36 that the patch changes.

.. list-table::
   :header-rows: 1

   * - Change
     - Inputs
     - Gates
   * - ``if_i``, ``if_q`` data (one ``and2b`` each on the release net, blanked
       by ``blank_now``)
     - 32
     - 32
   * - ``xfer_rdata[4]`` (``STATUS[4]``)
     - 1
     - 9
   * - ``xfer_rdata[0]`` (``TX_CTRL`` read)
     - 1
     - 91, a copy of the read multiplexer's bit
   * - ``xfer_error`` (``TX_CTRL`` mapped)
     - 1
     - 2
   * - ``rdata_q[4]`` in the ring node (``ID[7:4]``)
     - 1
     - 2
   * - registers ``hit_tx_q``, ``tx_inhibit``, ``blank_q`` and their data
     - 3 new
     - 17

The derivation reuses 213 release nets. No release register or gate is removed.

Edit
----

``flow/eco1.tcl`` reads the release database, creates the 153 cells, joins each
release signal from the copy nearest the new cell, moves the 36 pins, takes the
clock, scan enable and scan data of the nearest register on the same clock net
of the patched synthesis, and stitches each new register after it:

::

  scan u_regfile.hit_tx_q$_DFFE_PP_ after u_regfile.count_q[3][13]$_DFFE_PP0P_
  scan u_regfile.tx_inhibit$_DFFE_PP0P_ after u_regfile.count_q[3][15]$_DFFE_PP0P_
  scan u_wola.blank_q$_DFF_PP0_ after u_wola.if_i[12]$_DFF_PP0_

All three registers are on the ungated core tree, so a ``TX_CTRL`` write while
the data path waits is kept. The fill comes out, the new cells are legalised
with every release cell locked, the new cells and their nets alone are
repaired (every other cell and net held by dont_touch), the touched nets'
wires are destroyed and routed again, and the fill goes back.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mode A setup at ss (ns)
     - Note
   * - ECO1-a
     - start places at the mean of all joined pins, no repair
     - -9.669
     - the new ``and2b`` cells landed far from their registers (one moved
       1,023 um by the legaliser)
   * - ECO1-b
     - gates on a moved pin start beside its register, fill out
     - -6.610
     - release drivers loaded by the copied read cone, 4.1 ns of slew
   * - ECO1-c
     - repair of the edit's cells and nets only
     - -0.254
     - 296 repair buffers
   * - ECO1-d
     - the gates on moved pins at size 2, held through the repair
     - -0.431
     - the larger OR loads the release's ``a32o`` (0.69 ns)
   * - ECO1
     - setup repair of the edit with a 0.4 ns margin
     - -0.211
     - 322 repair buffers

Figures of ECO1 (flow reports, extracted at ss and ff):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO1
   * - setup mode A / B / shift at ss (ns)
     - +0.232 / +0.811 / +1.033
     - -0.211 / +0.809 / +0.957
   * - hold at ff (ns)
     - +0.130
     - +0.130
   * - cells added
     - -
     - 465 (153 derived, 322 repair buffers, less 10 derived gates that the
       repair replaced)
   * - cells moved, removed, resized (sign-off frozen check)
     - -
     - 0, 0, 0
   * - nets the edit joins, nets the sign-off counts as rerouted
     - -
     - 713, 1,715
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

Worst paths after the edit, at ss in mode A::

  u_regfile.xfer_rdata[4]$_DFFE_PP_/D   12.36   12.57   -0.21 (VIOLATED)
  u_regfile.xfer_rdata[0]$_DFFE_PP_/D   12.37   12.51   -0.14 (VIOLATED)
  u_wola.if_q[8]$_DFF_PP0_/D            12.02   11.83    0.19 (MET)

The misses are on the register read path. The release's read multiplexer ends
in an ``a32o`` at 12.09 ns, 0.27 ns before the required time, and the new OR
term after it costs 0.45 to 0.7 ns by its size. The IF output paths through the
new ``and2b`` gates keep 0.19 ns. The fix needs the new term ahead of the last
gate of the release's cone, which the derivation does not yet search.

Checks
------

- Equivalence of the patched synthesis against the patched RTL: equivalent
  (``make eco-equiv-synthesized``, 29 s).
- Equivalence of the edited layout's netlist: undecided. The proof ended
  INCONCLUSIVE, first for registers without a partner (the copies of the
  clock gates, paired in the release through the release synthesis's hints),
  and with the release's hints when the search ran out of its 400 s budget.
  The derivation's simulation is therefore not yet backed by a proof.
- The model's inhibit check passes and fails with the changes moved a sample
  early, and the top-level ``inhibit`` run passes on the patched RTL and fails
  on the release's WOLA (bench record of revision 1).

Not done
--------

- Setup at ss in mode A is 0.254 ns short; the read path needs a smaller
  patch for ``xfer_rdata[0]`` or a repair that may size release cells.
- The whole sign-off of ``signoff/sfb_eco1.toml`` was not run. Its bench,
  coverage and mutants pass on the patched copies (bench record of revision 1).
- Scan shift, four-state, the clock report and the switching bench on the
  edited layout, its views and its LEF comparison were not run.

Frozen check
------------

``signoff run signoff/sfb_eco1.toml --only frozen`` on ECO1 passed: placement,
pins, outline and clock tree are kept, with the three new registers listed as
exceptions on the tree. The run found no fill change, since the fill is placed
again on the same sites under the same names. Its figures are cells added 465,
removed 0, resized 0, moved 0 and nets rerouted 1,715, against the 713
nets the edit joins: detailed routing also redraws neighbours of the edited
nets.
