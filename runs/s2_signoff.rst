S2: whole sign-off of R3
========================

``signoff run signoff/sfb.toml`` on the layout of run R3 (commit ``30579f7``), the
first with a GDS. It took 33 minutes, most of it in DRC and LVS.

.. list-table::
   :header-rows: 1

   * - Check
     - S1
     - S2
   * - slack
     - mode B setup -0.357 ns, shift hold -1.850 ns
     - pass: setup +0.244 / +1.997 / +1.389 ns, hold +0.120 / +0.120 / +0.018 ns
       at ff (A / B / shift)
   * - crossings
     - mux synchronisers fail
     - pass (646 crossings)
   * - drc, lvs
     - not run (no GDS)
     - pass, SRAMs as black boxes
   * - ir
     - 0.09 % fed over every met5 pin
     - 0.36 % (6.5 mV) fed at the 145 strap ends
   * - electrical
     - slew and capacitance behind the branch clock nets
     - slew over 0.5 ns on 2,333 pins at ss, see below; ``ing_valid`` meets
       logic with no buffer
   * - clocks
     - clock slew on the branch nets, scan_clk port skew 2.06 ns
     - scan_clk port skew 4.08 ns at ss
   * - coverage
     - 85.8 % lines
     - 85.8 % lines (the exclusion of the unreachable table entries came later)
   * - rtl
     - 36 registers differ
     - the same 36 registers
   * - power
     - 162 mW
     - 163 mW at the workload

Lines from the report::

    fail slew/mode_a/ss_100C_1v60: 2333 pins over; worst max_cap93560/A 1.45 ns (at most 0.5)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ing_valid
    fail port_skew/shift/ss_100C_1v60/scan_clk: 4.0789 ns (at most 1.2), u_clocking.u_mux.u_a_reset.stage2_q$_DFF_PN0_/CLK at 1.385, mean 5.464

Causes:

- The slew misses sit on the scan_en tree (its buffers and the SCE pins of the
  scan flops). The layout stages read the mode A constraints, which hold scan_en at
  0, so the repairs never timed that tree. The layout stages now leave scan_en free.
- Repair had folded the synthesised input buffer of ``ing_valid`` into an AND gate.
  The repair stage now buffers every data input and keeps those buffers.
- The stitch put a stripe's small clock groups at the head of its chain, so that
  the mux branch flops, 4 ns ahead of the core tree, became scan port registers.
  Every chain now starts and ends on the core tree.

The exceptions check listed the hold cut of the shift constraints as a false path
inside one clock that needs the project's proof; the exception check
(``check-exceptions``) is that proof.
