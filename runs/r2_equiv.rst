EQ3: revision 2's RTL against revision 1's patched RTL
======================================================

Commit ``ffdb6b9`` merged revision 1's transmit inhibit into ``rtl/`` with two
deliberate differences from ``eco/rtl.patch``: the register file reads
STATUS[4:0] and TX_CTRL in their own branches instead of the patch's trailing OR
terms, and the ID's revision field is 2 instead of 1. Run EQ3 proves with
eqcheck that the merged RTL equals the patch applied to the released RTL, the ID
constant aside, from a reset of the register file on. The reference is built in
the build folder from ``rtl/`` and ``eco/rtl.patch`` of commit
``8fa4ea03e49bd969e1d42ec38c6c42074a90111a`` (``8fa4ea0``), with the patch's
``REVISION = 1`` set to 2 (``REV1_EQUIV_REVISION``); after that the two texts
differ in ``sfb_regfile.sv`` alone. The command, on commit ``9680b14`` with
``build`` linked to a folder outside the clone::

  make equiv-revision1 THREADS=4

What was proved, and what was not
---------------------------------

This is not one RTL-to-RTL run. eqcheck takes RTL only as the golden, as
``gatesyn ref``'s print in Yosys's word cells. As the candidate it refuses that
print (``candidate-unparsable ... parameters on an instance``, exit 3) and
plain RTL (exit 3), so the candidate must be a netlist. Each RTL is therefore
proved against one netlist synthesised from the merged RTL
(``tools/equiv/synth_proof.tcl``), and the two proofs together make the two
texts equal. The conclusion rests on that step and on gatesyn ref's reading of
both texts.

A first try proved the whole design register by register against the release
script's netlist. The merged RTL passed (41 s). Revision 1's RTL did not:
``INCONCLUSIVE (exit 2): unmatched-registers _5516_[0]:data differs``, that is
``u_regfile.xfer_rdata[0]``. The patch's OR terms equal the merged branches only
where at most one address hit register is set. The hits have no reset and load
together from one address in the cycle before every read is taken, so the
difference is never seen from a reset, but it is seen from an arbitrary state.
The whole design under ``mode: reset`` (three resets held for 3 ticks, free
registers) had no answer in 1,000 s (``budget-exhausted``, exit 2). So the
target splits the proof into four jobs, in this order, each with the five clocks
(samp_a samp_b pkt_clk ring_clk scan_clk), every port compared (scan_out too),
no input held, and a budget of 900 s:

- ``whole-revision1`` and ``whole-implementation``: each RTL against the
  netlist, register by register, with ``sfb_regfile`` a box in the references
  and in the netlist, compared at its pins;
- ``unit-revision1``: revision 1's ``sfb_regfile`` against the netlist of the
  merged one under ``mode: reset`` (``rst_n`` low for 2 ticks of ``clk``, free
  registers); ``unit-implementation``: the merged unit against the same netlist,
  register by register.

Every pass line names what it lets off: ``control_rule: off`` (no check of
glitches or clock crossings) and ``cloned_gates: allow``. In each whole-design
job the references hold 22 register bits that nothing reads and that have no
partner in the netlist (19,026 against 19,004), in code that is the same in both
texts. Both references have one finding ``x Const in sfb``.

Result
------

The target built the reference, both references of the unit, the netlist of the
whole design (78,956 cells, 18,870 registers, ``sfb_regfile`` a box) and that of
the unit (5,470 cells, 1,794 registers) in about 40 s, then ran the four jobs.
It ended ``rc=0`` after 1,427 s (23 min 47 s) at 4 threads. The lines:

.. code-block:: text

   reference: rtl/ and eco/rtl.patch of 8fa4ea03e49bd969e1d42ec38c6c42074a90111a, REVISION 2; implementation: rtl/
   PASS  equivalence of the whole-revision1 netlist build/rev1_equiv/implementation/synth/sfb.v
     with revision 1's RTL, sfb_regfile a box in 643 s: EQUIVALENT (exit 0): the Lean checker
     accepted the certificate of mode strict, register by register, assuming control_rule: off
     (glitches on clocks and resets are not looked for); cloned_gates: allow (copies of a clock
     gate are taken to power up alike); boxes, compared at their pins alone: 15
   PASS  equivalence of the whole-implementation netlist build/rev1_equiv/implementation/synth/sfb.v
     with the RTL of rtl/, sfb_regfile a box in 718 s: EQUIVALENT (exit 0): [the same]
   PASS  equivalence of the unit-revision1 netlist build/rev1_equiv/implementation/unit/synth/sfb_regfile.v
     with revision 1's RTL, from reset in 21 s: EQUIVALENT (exit 0): the Lean checker accepted the
     certificate of mode reset, with registers free (not paired one to one), assuming the run
     starts from a reset, 2 ticks of clk: rst_n=0; control_rule: off (glitches on clocks and
     resets are not looked for)
   PASS  equivalence of the unit-implementation netlist build/rev1_equiv/implementation/unit/synth/sfb_regfile.v
     with the RTL of rtl/ in 3 s: EQUIVALENT (exit 0): [mode strict, as the whole-design jobs, no boxes]
   PASS  rtl/ equals revision 1's RTL (8fa4ea03e49bd969e1d42ec38c6c42074a90111a with eco/rtl.patch,
     REVISION 2) from a reset of sfb_regfile, through the netlists

An earlier pass on the work tree before the commit (the same jobs, not stopping
at the first failure) took 677, 668, 12 and 2 s.

Seen to fail
------------

Both failing runs used the committed target, each at 2 threads in a build folder
of its own outside the clone (``BUILD=...``), side by side. The first failing
job ends the target.

- ``make equiv-revision1 REV1_EQUIV_REVISION=1``: the reference keeps the
  patch's ``REVISION = 1``, so the ID differs. Job ``whole-revision1`` printed
  ``FAIL ... exit 2 after 173 s, Verdict: INCONCLUSIVE (exit 2):
  unmatched-registers _4638_[4]:data differs, with registers that no name
  pairs``; ``_4638_`` is ``u_ring_node.rdata_q``, and bit 4 is the ID's
  revision field. Then ``FAIL  rtl/ against revision 1's RTL (... REVISION 1)``,
  make exit 2, 212 s in all.
- ``make equiv-revision1 REV1_EQUIV_IMPL=.../fault_rtl``: a scratch copy of
  ``rtl/`` outside the clone with ``tests/faults/eco_inhibit_at_once.patch``
  applied (``patch -p4``), so the WOLA blanks the IF output at once instead of
  at the next sample 0. Job ``whole-revision1`` printed ``FAIL ... exit 2 after
  117 s, Verdict: INCONCLUSIVE (exit 2): unmatched-registers _5083_[0]:data
  differs, with registers that no name pairs``; ``_5083_`` is ``u_wola.if_i``.
  Then ``FAIL  .../fault_rtl/ against revision 1's RTL``, make exit 2, 155 s in
  all.

eqcheck names a real difference here and still ends in exit 2, not 1 (NOT
EQUIVALENT), because of the 22 unread register bits without a partner. That is
why only exit 0 with EQUIVALENT passes.
