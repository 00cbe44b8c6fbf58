S7: both configurations from a clean checkout
=============================================

S7 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``1d4fe22`` with an empty build folder and an empty HOME. It built
release 1.1 and revision 1's edit, then ran ``signoff/sfb.toml`` and
``signoff/sfb_eco1.toml`` one after the other, and recorded both runs'
figures in ``runs/signoff.csv``.

- The release's final DEF had sha256 ``b8e549c39a4b3f80...``, that of S6,
  and the edited layout's final DEF ``c1b90fe16d568062...``, that of ECO2: a
  clean build gives both layouts exactly.
- ``sfb``: SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and record
  with nothing to judge). Its recorded figures equal S6's, so
  ``runs/signoff.csv`` kept its release rows unchanged.
- ``sfb_eco1``: SIGNOFF OPEN, 28 checks passed, two open under
  ``signoff/pending``:

  - equiv: 14 registers of ``u_wola.g_term[0].u_mult_q`` undecided (the
    ``tool:`` row; our proofs of the edited netlist and of the patched
    synthesis against the patched RTL are EQUIVALENT)
  - goals: ``nets_rerouted`` 1,191 against at most 313

  Its other figures are those of ECO2's whole sign-off: setup +0.103 ns and
  hold +0.123 ns as the worst over all modes and corners, 129 cells added,
  3 removed, none moved or resized, 164.6 mW.

With revision 1 open, the release runs (``--release``) were not made, and
there is no release 1.2. Release 1.1 stays the signed-off release.

The run took about two hours: 20 minutes of building, 50 minutes for
``sfb`` and 50 for ``sfb_eco1``, whose equivalence check spent 22 minutes in
its solver on the multiplier.
