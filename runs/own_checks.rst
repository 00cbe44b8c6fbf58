Own checks seen to fail
=======================

Each of these checks was run once on an input that must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check-exceptions`` (``flow/check_exceptions.tcl``)
     - the mode A constraints with ``set_case_analysis 1`` on scan_en added
     - ``fail: u_clocking.u_mux.u_a_reset.stage2_q$_DFF_PN0_/SCD: scan enable
       reads '1'`` on all 4 pins, exit 1
   * - ``check-slack`` (``flow/check_slack.py``)
     - the routed reports of R1's flow with the tree stage of R2 (setup
       -2.637 ns in mode A) and no ``routed-slack`` row
     - ``error: 4 slack misses, and signoff/pending has no row routed-slack``
   * - ``check-clocks`` (``flow/check_misses.py``)
     - the clock report of R4 (insertion 5.615 ns) with no ``clock-tree`` row
     - ``error: 1 misses, and signoff/pending has no row clock-tree``
   * - ``check-power-sources`` (``flow/power_sources.py``)
     - the sign-off configuration with one feed point moved by 0.01 um
     - ``error: the power sources in ... differ from the straps of ...``
   * - ``equiv`` on the routed netlist
     - the netlist copy of R8 before resized lockup latches were bypassed
     - ``INCONCLUSIVE (exit 2): unmatched-registers``, FAIL

The exception check is the proof that the constraints' comments name: in the
functional modes every scan-enable pin of the mux branch flops reads 0, and in
shift every cut data input is deselected or feeds only deselected data inputs.
On R8 it proved 4 pins in each functional mode and 123 in shift.
