S8: both configurations from a clean checkout, ECO3
===================================================

S8 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``30c4f8a`` with an empty build folder. It built release 1.1 and
revision 1's edit as run ECO3 made it, then ran ``signoff/sfb.toml`` and
``signoff/sfb_eco1.toml`` one after the other, and recorded both runs' figures
in ``runs/signoff.csv``.

- The release's final DEF had sha256 ``b8e549c39a4b3f80...``, that of S6 and
  S7, and the edited layout's final DEF ``3770e826bf9f9fd6...``, that of the
  ECO3 build in the working folder: a clean build gives both layouts exactly.
- ``sfb``: SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and record
  with nothing to judge). Its figures equal S6's and S7's, so its rows in
  ``runs/signoff.csv`` are unchanged.
- ``sfb_eco1``: 28 checks passed, among them frozen (pins, outline,
  placement and clock tree unchanged but for the listed exceptions), slack
  in all three modes at ss, tt and ff, clocks, electrical, DRC, LVS,
  antenna, routing, IR, power, the RTL check, crossings, bench, coverage,
  mutants and gate-level simulation. The goals passed: ``cells_moved`` 0,
  ``cells_added`` 181 (at most 181) and ``nets_rerouted`` 407 (at most 581).
  Two items did not pass:

  - equiv: the same 14 registers of ``u_wola.g_term[0].u_mult_q`` undecided
    after 36 minutes, on a patched synthesis that differs from ECO2's (the
    ``tool:`` row, tried again here; our proofs of the edited netlist and of
    the patched synthesis against the patched RTL are EQUIVALENT)
  - goals: the pending row for ``nets_rerouted``, left from ECO2, had
    nothing left to fail under it and is removed. The verdict was therefore
    SIGNOFF FAIL.

  A run on S8's build with the row removed
  (``--only lock,design,bench,size,placement,frozen,goals``) passed all 7
  checks, goals 8 of 8 (SIGNOFF PARTIAL, the best verdict of a partial
  run). With the row removed, the whole run's verdict would be SIGNOFF OPEN
  on the equivalence row alone; that whole run was not repeated.

Figures of ``sfb_eco1`` (recorded): setup +0.156 ns and hold +0.123 ns as the
worst over all modes and corners, 181 cells added, 3 removed, none moved or
resized, 164.6 mW.

With the equivalence row open, the release runs (``--release``) were not
made, and there is no release 1.2. Release 1.1 stays the signed-off release.

The run took two hours: 20 minutes of building, 50 minutes for ``sfb`` and
58 for ``sfb_eco1``.
