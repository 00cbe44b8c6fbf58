EQ3: revision 2's RTL against revision 1's patched RTL
======================================================

Commit ``ffdb6b9`` merged revision 1's transmit inhibit into ``rtl/`` with two
deliberate differences from ``eco/rtl.patch``: the register file reads
STATUS[4:0] and TX_CTRL in their own branches instead of the patch's trailing OR
terms, and the ID's revision field is 2 instead of 1. Run EQ3 proves with the
equivalence checker that the merged RTL equals the patch applied to the released
RTL, the ID constant aside, from a reset of the register file on. The reference
is built in the build folder from ``rtl/`` and ``eco/rtl.patch`` of commit
``8fa4ea03e49bd969e1d42ec38c6c42074a90111a`` (``8fa4ea0``), with the patch's
``REVISION = 1`` set to 2 (``REV1_EQUIV_REVISION``); after that the two texts
differ in ``sfb_regfile.sv`` alone. The command, on commit ``1363180`` with
``build`` linked to a folder outside the clone::

  make equiv-revision1 THREADS=4

What was proved, and what was not
---------------------------------

This is not one RTL-to-RTL run. The checker takes RTL only as the reference and
needs a netlist as the candidate (``tools/README.rst``, notes on the checks). Each
RTL is therefore proved against one netlist synthesised from the merged RTL, and
the two proofs together make the two texts equal. The conclusion rests on that
step and on the synthesis tool's reading of both texts.

A first try proved the whole design register by register. The merged RTL passed.
Revision 1's RTL was left undecided at ``u_regfile.xfer_rdata[0]``. The patch's OR
terms equal the merged branches only where at most one address hit register is
set. The hits have no reset and load together from one address in the cycle
before every read is taken, so the difference is never seen from a reset, but it
is seen from an arbitrary state. The whole design proved from reset had no answer
in 1,000 s. So the target splits the proof into four jobs, in this order, each
with the five clocks (samp_a, samp_b, pkt_clk, ring_clk, scan_clk), every port
compared (scan_out too), no input held, and a budget of 900 s:

- ``whole-revision1`` and ``whole-implementation``: each RTL against the
  netlist, register by register, with ``sfb_regfile`` a box compared at its
  pins;
- ``unit-revision1``: revision 1's ``sfb_regfile`` against the netlist of the
  merged one from a reset (``rst_n`` low for 2 clock cycles, registers not
  paired); ``unit-implementation``: the merged unit against the same netlist,
  register by register.

Glitches and clock crossings are not checked (several clocks), and copies of a
clock gate are taken to power up alike. In each whole-design job the references
hold 22 register bits that nothing reads and that have no partner in the netlist
(19,026 against 19,004), in code that is the same in both texts.

Result
------

.. list-table::
   :header-rows: 1

   * - Job
     - Reference
     - Time (s)
     - Verdict
   * - whole-revision1
     - revision 1's RTL, ``sfb_regfile`` a box
     - 643
     - equivalent
   * - whole-implementation
     - ``rtl/``, ``sfb_regfile`` a box
     - 718
     - equivalent
   * - unit-revision1
     - revision 1's ``sfb_regfile``, from reset
     - 21
     - equivalent
   * - unit-implementation
     - ``rtl/sfb_regfile.sv``
     - 3
     - equivalent

The target built the references and the two netlists (78,956 cells with the
register file a box, and 5,470 cells for the unit) in about 40 s and ended with
exit 0 after 1,427 s at 4 threads. The log lines are in ``tools/README.rst``.

Seen to fail
------------

Both failing runs used the committed target, each at 2 threads in a build folder
of its own, side by side. The first failing job ends the target.

- ``make equiv-revision1 REV1_EQUIV_REVISION=1`` keeps the patch's
  ``REVISION = 1``, so the ID differs. Job ``whole-revision1`` ended undecided
  after 173 s at ``u_ring_node.rdata_q[4]``, the ID's revision bit, and the
  target failed (make exit 2).
- ``make equiv-revision1 REV1_EQUIV_IMPL=...`` with a scratch copy of ``rtl/``
  in which the WOLA blanks the IF output at once instead of at the next sample 0
  (the fault now in ``tests/faults/inhibit_at_once.patch``). Job
  ``whole-revision1`` ended undecided after 117 s at ``u_wola.if_i[0]``, and the
  target failed.

The checker names the real difference in both and still does not call it
non-equivalent, because of the 22 unread register bits without a partner. That
is why only an equivalent verdict with exit 0 passes.
