R2 and R3: branch clocks, SRAM leaves and shift-mode closure
============================================================

Both runs start from the placement of R1 (the RTL did not change) and redo the
layout from the clock tree on, with the tree stage, the constraints and the ECO
rounds of commit ``30579f7``. A whole layout from the tree to the hand-off views
takes about eight minutes on eight threads.

What changed against R1:

- The mux's branch registers stand under the clock pins, and their clock nets get
  a buffer each (CTS-9354 had left them without a tree).
- Each SRAM read clock pin shares its leaves with its capture flops, which stand at
  the read pins; the leaf buffers are clkbuf_16 for 11 flops each.
- The tree builder gets ``-max_skew 0.3``.
- In the functional modes the scan hop from a core lockup latch into a branch
  flop's scan input is bounded as a crossing, since scan_en is 0; in shift the
  crossing endpoints lose their hold checks (first synchroniser stages, and held
  words on data inputs that scan_en deselects). Both rest on the exception check.
- A second ECO round runs under the shift constraints.

R2
--

R2 met timing in every mode but failed the clock report at ss::

    core         19959     6.270     6.636     0.366  0.6/4.5  fail
    samp_b           5     3.803     4.220     0.417  0.8/4.0  fail
    core root u_clocking.u_core_root.u_out/Y: rise delay 2.138, fall delay 2.210, high 4.594, low 4.448 (at least 4.500)  fail

The branch registers had moved under the clock pins, but their own clock buffers
(``u_a_flop_buf``, ``u_b_flop_buf``) had not: placement had left them in the middle
of the die, 1.2 mm from every load. Each source root net then carried two long
wires, which slowed the root path by 0.9 ns and made the rising and falling edges
unequal, so the low phase at the core root fell under 4.5 ns. The tree stage now
places these buffers beside their registers.

R3
--

.. list-table:: Routed, extracted slack (ns)
   :header-rows: 1

   * - Mode
     - setup ss
     - hold ss
     - setup ff
     - hold ff
   * - mode_a
     - +0.033
     - +0.432
     - +3.415
     - +0.115
   * - mode_b
     - +1.786
     - +0.432
     - +3.872
     - +0.115
   * - shift
     - +1.373
     - +0.255
     - +6.237
     - +0.023

Clock report at ss, mode A::

    core         19959     5.360     5.781     0.422  0.6/4.5  fail
    pkt_clk        616     3.259     3.308     0.049  0.8/4.0  pass
    ring_clk       116     2.087     2.138     0.051  0.8/4.0  pass
    samp_a           5     0.582     0.622     0.040  0.8/4.0  pass
    samp_b           5     0.593     0.636     0.043  0.8/4.0  pass
    core root u_clocking.u_core_root.u_out/Y: rise delay 1.192, fall delay 1.174, high 4.503, low 4.539 (at least 4.500)  pass

Global route had no overflow, and the router and the ECO rounds left no violation.
The exception check proved 4 scan-input pins in each functional mode and 123 cut
data inputs in shift. The core insertion delay of 5.78 ns stays over the 4.5 ns
target: the root path takes 1.19 ns, the trunk from the north-east pocket to the
clock gates eight inverters (1.6 ns), and the trees behind the gates another
seven levels with the SRAM leaf buffer (2.1 ns).
