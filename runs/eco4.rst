ECO4: revision 1 from a synthesis built after release 1.1's
=========================================================

Revision 1's sign-off leaves one row open: the equivalence check stops on 14
registers of ``u_wola.g_term[0].u_mult_q`` (``lower_product`` and
``upper_product`` bits 10 to 16). The edited layout keeps release 1.1's
multiplier, and the check proves it against the patched synthesis. ECO2, its
patience trial, S8, S8a and S9 all judged the same pair of builds, so they
count as one attempt. This record works on the cause, builds the patched
synthesis after release 1.1's build record, makes the edit again from it
(ECO4) and judges it. All runs were made at ``THREADS=8``.

Where the two builds part
-------------------------

``make eco-cones`` reads the release's synthesis and the patched synthesis at
the inner stage where operators become cells (``cells.v``) and in the netlists,
traces the cone of every product register of the 24 WOLA multipliers back to
registers and ports, and counts its cells (``flow/multiplier_cones.py``,
buffers and drive strengths left out). A multiplier counts as built otherwise
when its full adders differ by more than a tenth.

- At the stage before (``sums.v``) the 48 half products have the same widths,
  signs and input slices in both builds; only made-up names differ.
- At ``cells.v`` one multiplier is built otherwise, ``g_term[0].u_mult_q``.
  Release 1.1 builds it as 22 of the 24 multipliers are built. The patched
  synthesis builds it in the form that its twin ``g_term[0].u_mult_i`` has in
  both builds.
- In the netlists the release's ``g_term[0].u_mult_q`` has 59 full adder
  cells and the patched synthesis' 151. Five more multipliers differ there by
  more than a tenth, but they have the same generic cells in both builds, and
  the sign-off proves them.

Excerpt of ``build/eco1/reports/multiplier_cones.txt`` (release 1.1 against the
patched synthesis of ECO3)::

  stage cells: 24 multipliers, 1 built otherwise
    otherwise u_wola.g_term[0].u_mult_q: 1378 cells ($alu:2 $and:607 $fa:88 $not:665 $or:4 $xor:12)
              against 413 cells ($alu:2 $and:224 $fa:158 $not:29)
    alike u_wola.g_term[0].u_mult_i: 413 cells ($alu:2 $and:224 $fa:158 $not:29)
          against 413 cells ($alu:2 $and:224 $fa:158 $not:29)
    alike u_wola.g_term[5].u_mult_q: 1378 cells ($alu:2 $and:607 $fa:88 $not:665 $or:4 $xor:12)
          against 1378 cells ($alu:2 $and:607 $fa:88 $not:665 $or:4 $xor:12)

The RTL patch does not touch the multipliers. The synthesis chooses each
operator's form by its timing estimate, and a small change of the text leaves
most operators as they were. ``g_term[0].u_mult_q`` is not like the others:
it shares its coefficient register (``u_wola.u_rotate.coef``) with
``g_term[0].u_mult_i``, which carries the latest path of release 1.1's
estimate (from ``coef[0]`` to ``upper_product[21]``, 0.10 ns to spare). Its
choice sits where the two forms are nearly equal. The patched text changes the
estimate elsewhere (0.16 ns to spare, the latest path in another unit), and
the choice tips to its twin's form. The other 23 multipliers lie far from that
point and come out alike.

Release 1.1's build record
--------------------------

Release 1.1's synthesis wrote no build record. ``make eco-record`` runs it
again with its script, settings and sources unchanged and writes the record
after the build (``tools/README.rst``). The rerun's netlist must equal the
release's byte for byte; both have sha256 ``4af405014d5dbcbf...``
(``build/eco1/release_synth/netlists.sha256``), and the step stops if they
differ (seen to fail on a netlist with one added space; ``runs/own_checks.rst``).
The record has 164 operator lines, 48 of them the WOLA half products. A trial
run of release 1.1's own RTL after its record built all 164 operators as the
record tells and wrote release 1.1's netlist again, byte for byte.

The patched synthesis after the record
--------------------------------------

With ``ECO_FOLLOW_RELEASE=1`` the patched copy is synthesised by the release's
script and settings with its operators built after that record. The synthesis
reports that it built 162 of the 164 operators as the record tells. A record
written after this run differs from the release's in two lines. Both have the
inputs and outputs of a half product (23 and 23), and in both the leading
fields that key the operator changed, so the synthesis took them as new and
built them afresh. ``make eco-cones`` on this
build gives the same picture as on ECO3's: ``g_term[0].u_mult_q`` is again the
one multiplier built otherwise, in the same form (413 generic cells, 158 full
adders), so the two half products that the record did not reach are its own.
The netlist has sha256 ``aaa0b79d450c7253...``, 83,241 cells by the synthesis'
count against 83,475 without the record.

Trials on copies of the RTL, not committed, show how the keys move with text
elsewhere. With the ring node's part of the patch alone (the new ``ID``) all
164 operators follow the record. With the register file's and the WOLA's parts
162 follow, and with either blanking gate of the IF output left out 160.

The edit from the new reference
-------------------------------

The derivation (``make eco-derive``) proved every changed register pin against
the new patched synthesis in two rounds (one counterexample in the first, at
``u_ring_node.rdata_q[4]``): 3 registers and 68 gates, 36 register inputs
changed, the same three release gates replaced by their inverting twins. ECO3's
derivation had 69 gates and one round. The edit differs in its gates and in the
size of the ``tx_inhibit`` flop, so the layout was made again with ECO3's
method and settings, as ECO4 (``flow/eco1.tcl`` and ``flow/eco1_timing.tcl``
unchanged: held wiring, median placement, repair on the nets that make way, a
setup aim of 0.2 ns). The goal ``cells_added`` was set before the layout run to
the derivation's cells and a repair allowance of 120 (configuration comment).

.. list-table:: Flow reports, extracted at ss and ff
   :header-rows: 1

   * - Figure
     - ECO3
     - ECO4
   * - setup mode A / B / shift at ss (ns)
     - +0.194 / +0.811 / +1.028
     - +0.239 / +0.810 / +1.031
   * - hold at ff (ns)
     - +0.130
     - +0.130
   * - cells added (of them derived), removed, moved
     - 181 (72), 3, 0
     - 169 (71), 3, 0
   * - timing rounds of the second step
     - 3
     - 0 (edit setup +0.239 ns after the first step)
   * - nets drawn or making way, both steps
     - 581
     - 466
   * - final DEF, sha256
     - ``3770e826bf9f9fd6...``
     - ``9c1d42b22abe0a34...``

Own checks of ECO4:

- Equivalence with the patched RTL (``make eco-equiv``): the patched synthesis
  and the edited netlist are each EQUIVALENT, in 19 s and 59 s.
- Chain table and scan shift: 16 chains, 20,638 scan flops and 20 lockups,
  chains 9 and 15 at 1,291 flops; every chain shifts. ``tx_inhibit`` now
  follows ``u_regfile.armed_q`` and ``hit_tx_q`` follows
  ``u_regfile.state_fill_q[1]``.
- Early sign-off on the edited DEF: 5 checks passed. Floorplan check, the 32
  switching cases on the edited netlist, the views (abstract equal to release
  1.1's) and the picture: pass.
- **Clock comparison: fail, 4 figures.** The core's latest arrival and skew at
  tt grow by 11 and 12 ps in modes A and B (mode A 2.477 to 2.488 ns), against a
  bound of 5 ps. At ss and ff the core passes, and ``pkt_clk`` and ``ring_clk``
  move by 5 ps at most (ECO3: up to 25 ps).

The clock miss has one cause. The trunk net ``clock_trunk_net_group_west``,
which feeds the west taps of the core tree, gained 16.1 fF at tt (ECO3 5.6 fF):
20.0 fF of coupling to ``net98470``, a new net between two repair buffers of the
edit, and 13.4 fF (ECO3 9.4 fF) to ``net27702``, a release net that made way
for an edit gate. Behind that trunk 467 sinks arrive 13 ps later, among them
the resampler's, the playout SRAMs' and part of the WOLA's. The held wiring
keeps the trunk's own wires in place, but not new wires from running beside
it; ECO3 found that obstructions beside the trunks leave violations that the
router does not clear.

Sign-off
--------

EQ1 is ``signoff run signoff/sfb_eco1.toml --only equiv`` with the patched
synthesis after the record against ECO3's edited layout, on the working
folder's build of ``a908df1`` with the two synthesis scripts of ``138b01b``:
OPEN after 948 s, the
same 14 registers undecided (``points.txt``)::

  undecided registers u_wola.g_term[0].u_mult_q.lower_product[10]
  ...
  undecided registers u_wola.g_term[0].u_mult_q.upper_product[16]

S10 is the whole ``signoff run signoff/sfb_eco1.toml`` on ECO4 with that
synthesis (working folder, commit ``49bd6c5`` with ``ECO_FOLLOW_RELEASE=1``):
SIGNOFF OPEN after 43 minutes, 31 checks passed, equiv open, rebuilt and levels
not applicable.

- equiv: the same 14 registers of ``u_wola.g_term[0].u_mult_q`` undecided
  after 1,651 s (``points.txt`` as in EQ1); the other 5 items passed.
- frozen and goals (8 of 8): ``cells_moved`` 0, ``cells_added`` 169 of 192,
  ``nets_rerouted`` 335 of 581.
- slack: setup +0.317 / +0.746 / +1.054 ns at ss in modes A, B and shift, hold
  +0.123 ns at ff. The sign-off's clocks check passes (27 of 27); its limits
  are the targets, not our 5 ps comparison with release 1.1.
- faults 6 of 6, record 20 of 20, and every other check passed: DRC, LVS,
  antenna, electrical, IR, power, rtl, gatesim, coverage, mutants.

Result
------

The synthesis built after release 1.1's record does not reach the one
multiplier that the sign-off cannot decide: it follows 162 of 164 operators and
builds that multiplier's two half products anew, in the same form as before.
The equivalence row therefore stays open, as a new attempt with the same 14
points. ECO4 is not taken as revision 1: it leaves that row as it was and
misses our clock comparison, while ECO3, released as release 1.2, passes it.
Revision 1 stays ECO3, built from the patched synthesis without the record
(``ECO_FOLLOW_RELEASE=0``, the default); ``ECO_FOLLOW_RELEASE=1`` rebuilds
ECO4. No release 1.3 is made.

Not done
--------

- The clock miss of ECO4 is not mended; ECO4 is not used.
- The two record lines that changed are matched to ``g_term[0].u_mult_q`` by
  their shape and by the cone comparison, not by a name in the record, which
  names no operator.
- The cone comparison counts cells; it does not compare structure gate by gate.
