S6: release sign-off of R30
===========================

S6 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
commit ``d3f216b`` with an empty build folder, which built the release layout R30
and then ran the whole sign-off. It wrote ``runs/signoff.csv``.

What changed since S5
---------------------

.. list-table::
   :header-rows: 1

   * - S5 miss or open item
     - Change
     - Record
   * - DRC: one npc.2 marker (buf_1 beside and2_0)
     - every cell pair whose NPC shapes break npc.2 is derived from the kit's
       cell layouts (``flow/npc_pairs.py``, 248 pairs in a row, none across a
       row boundary); and2_0 and conb_1 are padded by one site at every
       legalisation; the routed spacing stage is a check that finds none
     - ``runs/own_checks.rst``, Cell spacing
   * - electrical: 5 pins over the slew limit (worst 1.86 ns)
     - a last ECO stage mends every pin over 0.47 ns on the extraction of ss,
       tt and ff; hold buffers start beside their sinks
     - ``runs/slew_eco.rst``
   * - antenna: the SRAM inputs not judged
     - the sign-off configuration names the flow's SRAM LEF copies, which carry
       an antenna gate area on every input
     - this record
   * - core clock insertion 4.57 ns and skew 0.69 ns (own targets)
     - cluster balance after the tree builder instead of tap delay cells, four
       middle taps, combine inverters at inv_1; the one-mux root path of
       attempt A5 was built and dropped
     - ``runs/a5_root.rst``
   * - no mode B Liberty, no planted faults in sign-off
     - Liberty views for mode B at three corners with their read-back; five
       ``[[fault]]`` entries, three planted in every run and two in release
       runs
     - ``runs/own_checks.rst``

A first whole run, S6a on ``2a4a479`` (the A5 root path), failed electrical on
``port_buffers`` (``samp_a`` and ``samp_b`` met logic with no buffer between) and
was stopped; all 24 other checks that had ended passed. S6 is the first run on the
restored root path.

Result
------

S6 took 55 minutes: about 7 for the build and 48 for the sign-off. The verdict line::

    SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, record

Some lines of the report::

    PASS  antenna      1 of 1 items passed, 186 s
    PASS  electrical   28 of 28 items passed, 455 s
    PASS  slack        69 of 69 items passed, 500 s
    PASS  clocks       27 of 27 items passed, 785 s
    PASS  ir           2 of 2 items passed, 844 s
    PASS  lvs          11 of 11 items passed, 1517 s
    PASS  drc          3 of 3 items passed, 2300 s
    PASS  rtl          7 of 7 items passed, 2796 s
    PASS  faults       3 of 3 items passed, 59 s

.. list-table:: Main figures of S6 against S5
   :header-rows: 1

   * - Figure
     - S5 (R22)
     - S6 (R30)
   * - setup slack at ss, mode A / B / shift (ns)
     - +0.349 / +0.540 / +1.945
     - +0.398 / +0.746 / +1.056
   * - hold slack at ff, mode A / B / shift (ns)
     - +0.120 / +0.120 / +0.157
     - +0.123 / +0.123 / +0.150
   * - placed instances, cell area
     - 131,969, 1.384 mm2
     - 134,307, 1.389 mm2
   * - DRC markers
     - 1 (npc.2)
     - 0
   * - pins over the slew limit at ss
     - 5
     - 0
   * - IR drop
     - 0.52 % (9.4 mV)
     - 0.53 % (9.5 mV)
   * - power at the workload
     - 163.6 mW
     - 164.6 mW

The antenna check now reads the SRAM LEF copies and judges the nets into the 14
SRAMs, and found no net over the rule without further diodes.

Our own checks on R30 (the same build): floorplan (utilisation 54.3 %), clock
report with no miss at ss, tt or ff in either functional mode, the exception proof
(4, 4 and 123 pins), feed points, cell spacing (0 close pairs), equivalence of the
synthesized and the routed netlist, scan shift through 16 chains, the four-state
check, the switching bench on the routed netlist (32 cases, the RTL's table), and
``check-views`` with the mode B models, all passed.

Release run
-----------

S6r is ``signoff run signoff/sfb.toml --release`` on the same build, at commit
``61575fc`` (``d3f216b`` with S6's figures in ``runs/signoff.csv``). It took 46
minutes and ended::

    PASS  faults       5 of 5 items passed, 91 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sfb: 31 passed; not applicable: frozen, rebuilt, levels

Besides the three faults of every run it planted the two release faults, the raised
view budget (caught by ``make check-views``) and the abutting cell pair (caught by
``make check-spacing``), and it compared the run's main figures with S6's.
