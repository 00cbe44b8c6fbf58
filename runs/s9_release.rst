S9: release 1.2, both configurations from a clean checkout
==========================================================

Three runs came between S8 and the release run S9: a whole sign-off of revision 1
alone (S8a), a run of the faults that revision 1's configuration lists since then (F1),
and S9 itself.

S8a: revision 1 alone, on S8's build
------------------------------------

S8a is ``signoff run signoff/sfb_eco1.toml`` on S8's build (a clean build of
``30c4f8a``), with the sources at ``5828a9d``, which removes the stale
``nets_rerouted`` pending row and changes documents and one comment of
``flow/eco1.tcl``. It was not recorded.

- SIGNOFF OPEN: 30 checks passed; open: equiv; not applicable: rebuilt,
  levels and faults (the configuration listed no fault then).
- equiv: the same 14 registers of ``u_wola.g_term[0].u_mult_q`` undecided,
  after 1,913 s; the other 5 items (ports, outputs, clocks, resets, macros)
  passed. This is the ``tool:`` row, tried again.
- goals 8 of 8 (``cells_moved`` 0, ``cells_added`` 181, ``nets_rerouted`` 407
  of 581); record 20 of 20 figures within 2 % of S8's.
- 47 minutes.

F1: revision 1's faults
-----------------------

S8a showed that revision 1's ``faults`` check had nothing to judge. The
configuration now lists six faults planted in the patched copy of the RTL and
two release-only ones on the edited layout's views and database
(``runs/own_checks.rst``, Faults planted by revision 1's sign-off). F1 is
``signoff run signoff/sfb_eco1.toml --only faults`` on the ECO3 build of the
working folder: 6 of 6 caught, in 67 s (SIGNOFF PARTIAL, the best verdict of a
partial run). The two release-only faults were caught in a copy of the
configuration that lists them as ordinary faults, not committed (8 of 8).

S9: the release run
-------------------

S9 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
``71b47e0`` with an empty build folder. It built release 1.1 and revision 1's
edit, then ran ``signoff/sfb.toml`` and ``signoff/sfb_eco1.toml`` one after the
other and recorded both runs' figures in ``runs/signoff.csv``.

- The release's final DEF had sha256 ``b8e549c39a4b3f80...``, that of S6, S7
  and S8, and the edited layout's final DEF ``3770e826bf9f9fd6...``, that of
  S8 and of ECO3 in the working folder: a clean build gives both layouts
  exactly. The build took 11 minutes.
- ``sfb``: SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and record
  with nothing to judge; record wrote the figures). Setup +0.398 / +0.746 /
  +1.056 ns at ss in modes A, B and shift, hold +0.123 ns at ff; its three
  faults that need no layout were caught. 44 minutes.
- ``sfb_eco1``: SIGNOFF OPEN, 30 checks passed, equiv open, rebuilt, levels
  and record with nothing to judge. 50 minutes.

  - frozen: pins, outline, placement and clock tree unchanged but for the
    listed exceptions; ``cells_added`` 181, ``cells_removed`` 3,
    ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 407; goals 8 of
    8.
  - slack: setup +0.156 / +0.746 / +1.051 ns at ss in modes A, B and shift
    (mode A's worst path from ``u_frame_timing.run`` to
    ``u_wola.blank_q``), hold +0.123 / +0.123 / +0.150 ns at ff.
  - faults: 6 of 6 caught (the two release-only ones are not planted outside
    a release run).
  - electrical, DRC, LVS, antenna, routing, IR (0.53 %), power (164.6 mW),
    clocks, crossings, the RTL check, bench, coverage (99.7 % lines, 99.3 %
    branches), mutants (28 of 30) and gate-level simulation passed.
  - equiv: the same 14 registers of ``u_wola.g_term[0].u_mult_q``
    undecided, after 2,073 s; ports, outputs, clocks, resets and macros
    passed. The ``tool:`` row stays in ``signoff/pending``.

Both runs' figures equal those that S8 recorded, so ``runs/signoff.csv`` is
unchanged. The whole run took 106 minutes.

Excerpt of S9's log, revision 1 (the check lines and the verdict)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  bench        19 of 19 items passed, 33 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  grid         7 of 7 items passed, 137 s
    PASS  antenna      1 of 1 items passed, 192 s
    PASS  placement    4 of 4 items passed, 230 s
    PASS  macros       11 of 11 items passed, 345 s
    PASS  mutants      2 of 2 items passed, 392 s
    PASS  crossings    12 of 12 items passed, 434 s
    PASS  parasitics   3 of 3 items passed, 437 s
    PASS  electrical   28 of 28 items passed, 451 s
    PASS  slack        69 of 69 items passed, 471 s
    PASS  corners      15 of 15 items passed, 488 s
    PASS  coverage     136 of 136 items passed, 560 s
    PASS  frozen       5 of 5 items passed, 626 s
    PASS  gatesim      24 of 24 items passed, 733 s
    PASS  clocks       27 of 27 items passed, 740 s
    PASS  exceptions   3 of 3 items passed, 741 s
    PASS  sdc          36 of 36 items passed, 742 s
    PASS  constrained  26 of 26 items passed, 743 s
    PASS  power        7 of 7 items passed, 802 s
    PASS  ir           2 of 2 items passed, 945 s
    PASS  routing      6 of 6 items passed, 952 s
    PASS  lvs          11 of 11 items passed, 1502 s
    OPEN  equiv        5 of 6 items passed, 2073 s
    PASS  drc          3 of 3 items passed, 2302 s
    PASS  rtl          7 of 7 items passed, 2897 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 108 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sfb_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels,
      record

and release 1.1's verdict::

    SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, record

Release 1.2
-----------

S9 is the release run of release 1.2: the edited layout ECO3, built by the flow
and patches of ``71b47e0``. With one check open, the release bars
(``--release``) were not run: they need every check to pass and nothing open.
Release 1.2 is released with the equivalence row open and is not signed off;
the README says so. Release 1.1 stays the signed-off release.

What was not checked
--------------------

- The release bars of either configuration in S9 (see above). The two
  release-only faults of revision 1 were caught only in F1's uncommitted copy.
- The sign-off's equivalence of the edited netlist with the patched
  synthesis on the 14 points; our proofs of both netlists against the patched
  RTL stand in (``make eco-equiv``, in ``make check``).
