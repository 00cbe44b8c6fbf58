S1: first whole sign-off
========================

``signoff run signoff/sfb.toml`` was run whole on the routed design of R1
(all three modes, ss, tt and ff, extracted parasitics, 5 % OCV). The verdict
was SIGNOFF FAIL with 20 checks passed: lock, design, size, bench, grid,
placement, equiv, antenna, gatesim, macros, mutants, parasitics, corners,
power, ir, routing, constrained, sdc, exceptions and goals. The
throughput goal reads 1000 IF samples per 1,000 cycles.

Lines from the report::

    FAIL  coverage     lines: 85.791 % (at least 90) ... branches: 76.804 %
    FAIL  structure    latch: 12 latches not listed under [[allow]] what = "latch": scan_lockup_0_0 ...
    FAIL  crossings    unlisted/mode_a: 644 crossings with no [[crossing]] entry
    FAIL  electrical   slew/mode_a/ss_100C_1v60: 2708 pins over; worst scan_lockup_10_2/GATE_N 3.468 ns
                       capacitance/mode_a/ss_100C_1v60: u_clocking.u_mux.u_b_flop_buf/X 419.1 fF (at most 181.3)
    FAIL  slack        pulse_width/mode_a/ss_100C_1v60: -1.3717 ns, u_clocking.u_mux.u_a_sync.stage_q[1]$_DFF_P_/CLK
                       setup/mode_b/ss_100C_1v60: -0.35716 ns, scan_lockup_10_1/Q to u_clocking.u_mux.u_b_sync.stage_q[1]$_DFF_PP0_/SCD
                       hold/shift/ss_100C_1v60: -1.8496 ns, u_ring_node.req_q$_DFFE_PP0P_/Q to u_regfile.u_req_sync.stage_q[0]$_DFF_PP1_/D
    FAIL  clocks       slew/mode_a/tt_025C_1v80: 2128.5 ps (at most 150), scan_lockup_10_2/GATE_N
                       port_skew/shift/ss_100C_1v60/scan_clk: 2.0642 ns (at most 1.2)
    FAIL  rtl          registers: 36 of 20680 registers' next states differ from the RTL: u_carrier_path.enable_s1, u_parser.ev_disabled, ...
    PASS  ir           2 of 2 items passed
    FAIL  drc, lvs     no GDS

Most electrical, clock and pulse-width misses share one cause: the two
branch flop clock nets of the glitch-free mux (four flops each, plus the
lockup latches that the stitch step hung on them) got no tree, so their
buffers drive 395 to 419 fF with a slew of several nanoseconds. The
structure miss is cured by listing the lockup latches, and a rerun of
structure and crossings after that passed structure and cut the unlisted
crossings from 644 to one a mode; the branch synchronisers of the mux, whose
first stage takes the select and the other branch's enable, still fail.

The rtl miss is open. The register-by-register proofs of the synthesized
and the placed netlist against the RTL pass, so the difference lies either
in the layout steps after placement or in the random runs' reading of the
ENABLE path; it has not been traced yet.
