V1: function sign-off of revision 2's sources
============================================

Run V1 verifies the merged transmit inhibit (commit ``ffdb6b9``, revision 2, ``ID``
``0x5FB0_0026`` at overlap 6) from the interface note (Transmit inhibit, Registers) and
the plan, on the sources alone. It was run in a clone of ``main`` with 6 threads at most,
on the bench and fault commits that follow ``ffdb6b9`` (``fa4ba4b`` to ``744fb5a`` on main).

What the merged tree did before V1's changes
--------------------------------------------

- The main bench loaded its cases from ``build/eco1/tests/cases``, which no checkout has:
  all 12 sign-off runs failed with ``tests/cases/..._writes.hex: missing, unreadable or
  too long`` (seen with the path's files absent). It now reads ``tests/cases``.
- ``make unit-tests`` stopped at the ring unit bench with 2 errors (``write of 04: error 0,
  expected 1``): it still took ``0x04`` as unmapped and drove a 4-bit ``STATUS``. It now
  models ``TX_CTRL`` and ``STATUS[4]``.

What was run
------------

::

    signoff run -j 6 signoff/sfb.toml --only lock,design,bench,mutants --out build/signoff/function
    signoff run -j 6 signoff/sfb.toml --only coverage --out build/signoff/coverage
    signoff run signoff/sfb.toml --only faults --out build/signoff/faults
    make unit-tests
    make model-test

Report lines::

    PASS  bench        19 of 19 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 401 s
            note: survivor 2 (all): rtl/sfb_bins.sv:81: u_bins.bank_1_q inverted
            note: survivor 7 (all): rtl/sfb_loops.sv:133: u_carrier_path.u_loops.error_sum_s2[13] stuck at 1 ...
    PASS  coverage     136 of 136 items passed, 38 s
    PASS  faults       9 of 9 items passed, 155 s
            note: 2 faults are planted only at a release
    FIGURE if_samples_per_kcycle 1000        (run test=workload)

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench runs (``design.json``)
     - 12 of 12 pass; ``test=inhibit`` 9,614 checks, 0 mismatches
   * - Sustained workload (``+test=workload``, goal ``bench_if_samples_per_kcycle`` at least 1000)
     - 1000 IF samples per 1,000 cycles
   * - Line and branch coverage
     - 99.692 % and 99.347 %
   * - Mutants over all modules
     - 28 of 30 (93.3 %), survivors ``sfb_bins.sv:81`` and ``sfb_loops.sv:133`` as in M1
   * - Mutants in control logic
     - 20 of 20 (100 %)
   * - Planted faults
     - 9 of 9 caught; ``view_budget_raised`` and ``npc_pair`` wait for a release run
   * - Unit benches
     - 8 of 8 ``UNIT PASS``
   * - Model tests
     - 9 of 9 ``PASS`` (``ALL PASSED``)

Inhibit cases in the main bench
-------------------------------

Each is in ``+test=inhibit`` and was seen to fail on a scratch copy of ``rtl/`` with a
planted fault.

.. list-table::
   :header-rows: 1

   * - Case
     - Where
     - Fails on
   * - Blanking from the next sample 0, for a set and a clear
     - ``inhibit_1`` (mid-frame writes, against the model); ``inhibit_2`` (writes aimed
       2, 1 and 0 cycles ahead of a sample 0)
     - blanking at once: ``inhibit_1`` frames 11, 27, 41; ``inhibit_2`` frames 26, 35, 42, 51
   * - Set and clear in consecutive frames
     - ``inhibit_2``: set while a switch holds the output, clear aimed 14 cycles after the
       first sample 0 after the resume; one frame blanked, in mode B and in mode A
     - blanking at once: frames 97/98 and 112/113
   * - ``STATUS[4]``
     - reads after each change, and at every clock switch while held
     - ``STATUS[4]`` at 0: the first read, ``0x02`` expected ``0x12``
   * - Core reset while blanked
     - ``inhibit_1`` hook: a refused ``TX_CTRL`` write inside the reset, a read of
       ``TX_CTRL`` in the first ring cycle after it, then ``TX_CTRL`` 0 and ``STATUS`` 0x8
     - INHIBIT kept over the reset: the first access reads 1
   * - Writes while the clock mux switches
     - ``inhibit_2``: set held in a switch to B, clear held in the switch back, and the
       consecutive-frame pair in both
     - blanking at once: frames 79 and 89 (the rest of the held frame)

While the output runs, two ring writes are executed 106 core cycles apart at the least
(mode A, 24 ring periods), and one blanked frame needs the set and the clear within 63
cycles, so consecutive frames need the pause of a switch. The bench drives the resuming
strobe (the first resumed sample comes 3 core cycles after it) and fails if that sample 0
misses its aim by more than 3 cycles; seeds 1 to 13 pass.

Eight hand-made mutants of the inhibit logic were run on scratch copies. Seven fail
``test=inhibit``. ``blank_q`` taking the inhibit at sample 0 without the load enable
passes every top-level run: the data path stops only at its frame end, which the output
reaches in mid-frame (``START_LATENCY`` is 16 mod 32), so sample 0 never waits in the
output stage. ``make unit-sfb_wola``, which holds the data path just before sample 0,
fails on it.

Not checked or not passing
--------------------------

- The sign-off's default draw holds no mutant in the new registers; the hand-made ones
  above stand for them.
- In every seed the first access after the core reset was answered (``TX_CTRL`` 0); the
  refused outcome was not seen.
- Gate-level runs, ``make xsim`` and everything after synthesis: no netlist of revision 2.
- The two release-only faults.
- ``make check`` still lists revision 1's ``eco-*`` targets, whose ``eco-sources`` applies
  ``eco/rtl.patch`` to ``rtl/`` again, and ``signoff/sfb_eco1.toml`` names the removed
  ``tests/faults/eco_*.patch``; neither was run here.
