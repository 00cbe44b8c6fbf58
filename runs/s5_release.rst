S5: release sign-off of R22, and the runs that led to it
========================================================

S5 is ``make signoff SIGNOFF_FLAGS=--record`` on the release layout R22. R22 was built
from a clean checkout with an empty build folder at commit ``fbc856a``; its ECO stages
were then built again at commit ``9bb7674``, the release flow, which changed only the
ECO (the stage inputs are hashed by content, so every earlier stage is that of a
clean build). It wrote ``runs/signoff.csv``.

Attempts before S5
------------------

Two earlier sign-off runs on the trunk's layouts each showed faults that the layout
flow then mended:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Found
     - Mended in
   * - S5a (stopped)
     - R16
     - power, IR and gate-level simulation refused the netlist, where trunk
       stages, gate copies and balance buffers named a net like their
       instance; 24 gate-copy clock pins over the 0.5 ns slew limit at the
       ends of the early branches
     - ``1732845`` (names), ``8dcfc82`` (repeaters on the early branches), R17
   * - S5b
     - R17
     - electrical: 10 pins over the slew limit behind the shift ECO's design
       repair; clocks: the samp_b branch registers at 0.158 ns of clock-pin
       slew at tt (limit 0.15 ns) behind the RTL's clkbuf_2; DRC: one npc.2
       marker where a clkbuf_1 abuts an and2_0; rtl: 15 gate copies without
       an RTL partner
     - ``20fd743`` (clkbuf_4 branch buffers), ``fbc856a`` (spacing pair),
       ``9bb7674`` (shift ECO without design repair, gate copies under
       ``[[retimed]]``)

R18 to R21 tried the shift ECO's design repair after its hold buffers and with the
strips west of the playout SRAMs blocked; both left longer detours (up to 2.68 ns of
slew), and R23 (two ECO rounds) left the same net at 1.86 ns, so the release keeps
one round and a shift round without design repair.

Result
------

S5 took 45 minutes (the build before it about 10). The verdict line::

    SIGNOFF FAIL sfb (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

The two failures, in the report's words::

    FAIL  electrical   19 of 28 items passed, 427 s
            fail slew/mode_a/ss_100C_1v60: 5 pins over; worst load_slew106701/A 1.859 ns (at most 0.5), load_slew106700/X 1.379 ns (at most 0.5)
    FAIL  drc          3 of 4 items passed, 2208 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1994.18, 1600.85) in sfb

The slew misses sit on one net that the functional ECO's design repair buffered
(``load_slew106700`` to ``load_slew106701``) and on a shift hold buffer. The repair
judges slew on its global routes, and the detailed route of that net detours, so
its extracted slew is 3.7 times the limit; a second ECO round (R23) left it as it
was. The DRC marker is a buf_1 abutting an and2_0, a pair that the spacing stage
does not yet part. Both stand in ``signoff/pending``; they were added after the run
started, so the verdict reads FAIL rather than OPEN.

Passed among the others: slack (69 items, all modes and corners), clocks (27),
equiv (6), rtl (7; 1,121 of 62,929 compare points rest on random cycles, with the
gate copies under ``[[retimed]]``), crossings, structure, LVS, routing, antenna,
IR, power, coverage, mutants, gate-level simulation and lock.

.. list-table:: Figures of S5 (``runs/signoff.csv``)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at ss, A / B / shift (ns)
     - +0.349 / +0.540 / +1.945
   * - hold slack at ff, A / B / shift (ns)
     - +0.120 / +0.120 / +0.157
   * - placed cell area (mm2)
     - 1.384, in 131,969 instances
   * - wire length (m)
     - 6.67
   * - power at the workload (mW)
     - 163.6 (SRAMs 89.6, clock 18.7)
   * - static IR drop
     - 0.52 % (9.4 mV)
   * - coverage
     - 99.7 % of lines, 99.3 % of branches
   * - mutants
     - 93.3 % (28 of 30), control logic 100 % (20 of 20)

Our own checks on R22: the clock report (core 3.88 to 4.57 ns in mode A and 3.91 to
4.60 ns in mode B at ss, skew 0.69 ns; root phases 4.502 / 4.511 / 4.515 ns high in
mode A at ss, tt and ff), the switching bench on the routed netlist (32 cases
pass), and a clean-clone run of ``.ci/run`` at ``f65e009`` (16 minutes, passed),
whose layout equals R22.
