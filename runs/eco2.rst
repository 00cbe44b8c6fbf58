ECO2: transmit inhibit, proved edit and repair on the extraction
=================================================================

ECO2 is revision 1 (interface note, Transmit inhibit; plan, Revision 1) made
again on release 1.1's final database, after the whole sign-off of ECO1 (run
ECO1) showed its edit wrong at one register. It was built at ``THREADS=8`` on
a clean build of the release, whose final DEF again had the hash of S6 and
S6r (sha256 ``b8e549c39a4b3f80...``).

What the whole sign-off of ECO1 found
-------------------------------------

``signoff run signoff/sfb_eco1.toml`` on ECO1 failed on four checks:

- rtl and equiv: ``u_ring_node.rdata_q[4]`` differs from the patched RTL and
  the patched synthesis, the only register of 20,701.
- gatesim: ``registers`` read ``ID`` as ``0x5fb00006`` for ``0x5fb00016``,
  and the ``resets`` runs read bit 4 of ``CLK_SEL`` as 1.
- lvs: the GDS in that build folder was older than its DEF (a GDS of an
  earlier trial), so cells and wires differed. A build by make writes both.

The derivation had matched ``rdata_q[4]`` on 4,096 random words. Its patch
held wherever the ring node's address decode was false, which covered all
but a few of the words, so the error was invisible to simulation.

Changes
-------

- Every changed register pin and every input of a new register is proved.
  The pin's cone in the edited netlist and in the patched synthesis go into
  one formula over the shared leaves, for the equivalence checker's SAT
  solver. A solution is a counterexample: it joins the simulation words as
  one more bit, and the derivation runs again. On ECO1's edit the first
  round found ``rdata_q[4]`` wrong; with the words of two counterexamples the
  third round proved all 41 points.
- The RTL patch reads ``STATUS[4]`` and ``TX_CTRL[0]`` last and joins them by
  OR. With one-hot hits this reads the same, and each new bit adds exactly
  one term to the released read logic.
- A missing term is also sought as an AND of up to four cheap signals or
  their complements, and where the release net's last gate drives the pin
  alone, that gate gives way to its inverting twin (``a32o`` to ``a32oi``) and
  the joining ``or2`` becomes a ``nand2b``. Three release gates are removed
  so: ``_103038_`` and ``_103057_`` (read data bits 0 and 4) and ``_095766_``
  (the ring node's read data bit 4).
- A second layout step repairs the routed edit on its own extraction, with
  every release cell and net held, and routes what changed again.

.. list-table::
   :header-rows: 1

   * - Change
     - Inputs
     - Gates, ECO1
     - Gates, ECO2
   * - ``if_i``, ``if_q`` data (one ``and2b`` each)
     - 32
     - 32
     - 32
   * - ``xfer_rdata[0]`` (``TX_CTRL`` read)
     - 1
     - 91
     - 6 (``a32oi``, ``nand2b`` and an AND of four signals)
   * - ``xfer_rdata[4]`` (``STATUS[4]``)
     - 1
     - 9
     - 5
   * - ``rdata_q[4]`` in the ring node (``ID[7:4]``)
     - 1
     - 2, wrong
     - 4
   * - ``xfer_error`` (``TX_CTRL`` mapped)
     - 1
     - 2
     - 2
   * - registers ``hit_tx_q``, ``tx_inhibit``, ``blank_q`` and their data
     - 3 new
     - 17
     - 13

Layout
------

The first step (``flow/eco1.tcl``, database ``1_edit``) removes the three
gates, places 64 gates and 3 registers with every release cell locked,
repairs them on placement estimates and routes 177 nets again. Its
extraction showed that the estimates had been far off:

::

  before: edit setup -0.626 ns, hold 0.260 ns; limit violations 27
  round 1: 108 nets drawn again; edit setup -0.113 ns, hold 0.260 ns; limit violations 0
  round 2: 46 nets drawn again; edit setup 0.034 ns, hold 0.260 ns; limit violations 0

The second step (``flow/eco1_timing.tcl``, database ``2_timing``) took it to
+0.034 ns in two rounds. The worst paths now end at the IF output registers,
through the blanking signal, which runs from the frame timing's sample-0
decode across the die to the WOLA's output registers and fans out to 32
``and2b`` gates::

  u_wola.if_i[12]$_DFF_PP0_/D   12.02   11.99    0.03 (MET)
  u_wola.if_q[10]$_DFF_PP0_/D   12.03   11.99    0.04 (MET)
  u_wola.if_i[9]$_DFF_PP0_/D    12.03   11.98    0.04 (MET)

.. list-table:: Flow reports, extracted at ss and ff
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO1
     - ECO2
   * - setup mode A / B / shift at ss (ns)
     - +0.232 / +0.811 / +1.033
     - -0.211 / +0.809 / +0.957
     - +0.034 / +0.810 / +1.032
   * - hold at ff (ns)
     - +0.130
     - +0.130
     - +0.130
   * - cells added, removed
     - -
     - 465, 0
     - 129, 3
   * - nets the edit routes again (both steps)
     - -
     - 713
     - 177 and 136
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

Own checks
----------

- Chain table and scan shift: the edit's table is the release's with each new
  flop counted on the chain of the flop before it (chain 9 gains two, chain
  15 one); the edited netlist traces to it, and the shift simulation passes
  all 16 chains.
- Clock report at ss, tt and ff in both modes, against the release's: the
  core gains its 3 sinks, and no arrival, skew or root figure moves by more
  than 4 ps (``ring_clk`` latest at ss).
- Floorplan check, four-state check of the patched RTL (patched bench with
  the revision 1 ``ID`` and a ``TX_CTRL`` read after reset), and the 32
  switching cases on the edited netlist (8,191 samples, none differ): pass.
- Views: the abstract of the edited layout equals release 1.1's line for
  line; the models, netlists and constraints read back, and the port slack
  of the written constraints is within 2 % of the project's.
- Early sign-off on the edited DEF (``make eco-signoff-early``): lock,
  placement, exceptions, sdc and constrained pass (SIGNOFF PARTIAL, its best
  verdict).

Whole sign-off
--------------

``signoff run signoff/sfb_eco1.toml`` on the layout of ECO2, built by the flow
of commit ``c8b3bd0`` and judged with that commit's bench (before the boundary
cases of the inhibit were added), passed 27 checks: among
them slack in all three modes at ss, tt and ff (setup +0.103 ns, hold
+0.123 ns), electrical, DRC, LVS, antenna, routing, IR, power, the RTL check,
crossings, clocks, frozen, bench, coverage, mutants and gate-level
simulation. It failed on:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - equiv
     - 14 of 20,684 registers undecided, all in
       ``u_wola.g_term[0].u_mult_q`` (``lower_product`` and
       ``upper_product`` bits 10 to 16)
     - the patched synthesis builds this multiplier with 61 full adders where
       release 1.1's has 26 and ``o221ai`` trees; the check's solver stops at
       its conflict limit. A run of the check alone at patience 12 took the
       same 20 minutes and left the same 14 points, so the limit does not
       scale. ECO1's patched synthesis, also built differently, was decided.
   * - goals
     - ``nets_rerouted`` 1,191, at most 313
     - detailed routing moves neighbours of the edited nets to make way
   * - slack, record
     - a stale pending row for setup; no recorded row yet
     - the row was removed; the record comes with S7

``cells_added`` is 129, ``cells_removed`` 3 (the replaced gates, listed under
``frozen.except``), ``cells_resized`` and ``cells_moved`` 0. Our proof of
the edited netlist against the patched RTL (``make eco-equiv``) is
EQUIVALENT, register by register, in 118 s, and so is the patched synthesis,
which is why the equivalence row in ``signoff/pending`` is marked as a
limit of the sign-off's solver.

Not done
--------

- The router's moves of neighbouring nets are not held, so ``nets_rerouted``
  stays over its goal. Routing the edit in a scratch copy with all other
  nets made fixed special wiring and splicing the result back was not tried.
- Release 1.2 is not made, since revision 1's sign-off is not a pass.
