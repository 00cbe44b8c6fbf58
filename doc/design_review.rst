Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second reading of the plan against the
requirements followed. Each row below is a fault that was shown with a
concrete case. The plan and the specification carry the fix, and the last
column names the test in this repository that covers it in revision 2's
sources (``rtl/``, ``tb/``, ``tests/``, ``model/``): a ``make`` target, a
sign-off check of ``signoff/sfb.toml``, or a run of the main bench by its
plusargs in ``design.json`` (``+test=workload`` and so on), with the run
records where the finding was first met. Targets of revision 1's edit flow
(``eco-*``) and copies under ``build/eco1`` are not named: they patched
copies of the released sources, which revision 2 holds as ordinary source.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Writing the pair of frame t into slot (t div 2) mod K makes the slot
       order a reflection of the ages. At K = 6 and t = 2 the slots hold
       ages 1, 0, 5, 4, 3, 2, which no rotation of the coefficients can
       follow, so every output is wrong for K above 2.
     - serious
     - The pair of frame t goes into slot (-(t div 2)) mod K, so slot q
       holds age (q + t div 2) mod K and the coefficient row rotates by
       t div 2.
     - ``make model-test`` (``history`` for K = 2 to 6); WOLA unit bench
       (``make unit-sfb_wola``); main bench ``+test=workload`` at K = 6
   * - R2
     - With a hop of 32 and a 64-point transform, a carrier in an odd bin
       is multiplied by (-1) to the power t and lands half a channel away,
       in the prototype's stop band.
     - serious
     - The rotators add pi k t to each carrier's phase (512 in the 10-bit
       phase for odd k and odd t).
     - ``make model-test`` (``tones`` over all 64 bins); main bench
       ``+test=workload`` with odd and even bins
   * - R3
     - The mode A half period of 4.521 ns leaves 21 ps for duty-cycle
       error. OR and mux cells fall 0.14 to 0.27 ns slower than they rise
       at ss, so the low phase at the root would be about 4.08 ns.
     - serious
     - The root path is built from inverting pairs with matched loads
       (NAND combine, NAND test mux), and both phases at the root are
       measured at every corner.
     - clock mux unit bench (``make unit-sfb_clock_mux``) at 16 offsets
       each way; ``make clock-report`` on the routed design
   * - R4
     - A core reset alone with write pointer 21 and read pointer 18 makes
       the reader see 21 words in a 16-word FIFO and replay 18 stale ones.
     - serious
     - Either reset clears both pointers, each side synchronously in its
       own domain, and ``ing_ready`` stays low until both sides are out of
       reset.
     - ingress unit bench (``make unit-sfb_ingress``); main bench
       ``+test=resets`` runs (core, pkt, ring, min)
   * - R5
     - A 0 shifted into the second stage of the core reset synchroniser
       resets every core flop during shift, so scan_out reads zeros.
     - serious
     - In test mode each domain reset comes straight from its port.
     - ``make scan-sim`` (shift through every chain of the routed
       netlist)
   * - R6
     - A ring reset alone in mode B returned the select to A and moved the
       running core to 110.592 MHz. A core reset alone could leave both
       branches enabled.
     - serious
     - The select register and both mux halves are reset by
       ``core_rst_n`` alone, and the core leaves reset on ``samp_a``.
     - main bench ``+test=resets +reset=core`` (its second core reset
       comes in mode B, and CLK_SEL then reads 0) and
       ``+test=resets +reset=ring`` (CLK_SEL kept); clock mux unit bench
       (``make unit-sfb_clock_mux``)
   * - R7
     - Three 479.78 um SRAM columns with 50 um streets and a 40 um margin
       need 1,579 um against the 1,540 um planned.
     - serious
     - Region bounds follow from the LEF sizes and the channel rules, and
       the die was resized.
     - ``make check-floorplan``
   * - R8
     - The middle region held 50k cells in 0.58 to 0.77 mm2 while the west
       region was at 29 %.
     - serious
     - Utilisation is counted on placeable area, and the regions are
       balanced to about 50 to 60 % local density.
     - ``make place-reports`` (placement density and the layout
       picture)
   * - R9
     - A WOLA of 26k cells could shed only 19 % at K = 2 against the third
       required.
     - serious
     - The WOLA is budgeted at 45k cells, 40k of them scaling with K.
     - ``make cell-count`` (cells by unit), with K set from the first
       synthesis
   * - R10
     - The met5 straps in the keep-out's band end at the keep-out and are
       fed only from the west, with 2.9 times the drop of a strap fed at
       both ends.
     - minor
     - Wider straps or more met4 ties in that band, fed from the west.
     - sign-off ``ir`` at the typical corner with the stated sources
   * - S1
     - A packet cut short by an ingress reset left 7 of its words in the
       bit-stream buffer, so every later symbol of the carrier was taken
       one bit out of place until core reset.
     - serious
     - Each payload word holds whole symbols, and the symbol fetch sees a
       packet only after its last word. A dropped or cut packet restores
       the write pointer.
     - main bench ``+test=errors`` (cut and full packets, later packets
       checked against the model); parser unit bench
       (``make unit-sfb_parser``)
   * - S2
     - An ingress reset cleared the core-side read pointer asynchronously
       while the parser was running, and a core reset dropped
       ``ing_ready`` at any point of the pkt_clk period.
     - serious
     - A reset reaches another domain as a synchronised level, and a port
       that must refuse transfers at once has a synchroniser of the other
       domain's reset port of its own (the ingress for the core reset).
       Each side clears its own pointer synchronously, and the minimum
       reset length lets every domain see it.
     - sign-off ``crossings`` (reset scheme); main bench ``+test=resets``
       runs, the full-rate core resets of ``+test=resets +reset=core`` for
       ``ing_ready``
   * - S3
     - A clock switch cut a frame short, so the IFFT took 40 of 64 points
       and history words 20 to 31 kept an old pair for 12 frames.
     - serious
     - Frame timing holds the whole data path at a frame end, through
       clock gates, switches the source and resumes on the next strobe,
       so no state is lost.
     - main bench ``+test=switch``, output compared with the model across
       the switch; ``make switching`` (32 switches under running
       sources)
   * - S4
     - After a core reset the history SRAMs still held old or random
       pairs, which went to the DAC for 11 frames.
     - serious
     - Terms of frames before the restart are replaced by zero in the
       substitution stage.
     - WOLA unit bench (``make unit-sfb_wola``); main bench
       ``+test=workload`` from reset against the model
   * - S5
     - After a reset the parser discarded up to the next ``ing_last``,
       which is the last word of the first complete packet, so that packet
       was lost.
     - serious
     - A new port ``ing_first`` marks the header, and after a reset the
       parser discards only up to the next ``ing_first``.
     - main bench ``+test=resets`` runs (a complete packet after each
       reset is played)

Core clock tree
---------------

The core clock tree of the plan ("Core clock tree" and its insertion budget) was
reviewed before it was built, by a reviewer with only the requirements and that
section, who worked the cases below through it with the slow Liberty and the
floorplan. The runs that cover each row are in the run records (tree attempts A1 to
A3, routed run R11). The clock report is ``make clock-report``, the tree stage
``make cts`` (its tap report in the stage's log), and the timing rows are the
sign-off's ``slack`` check in the named modes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The budget's trunk and distribution figures were not derated and
       took a 1.9 mm net at 0.35 ns. Worked through, a sink in the west
       band came to 4.44 ns, and sinks 700 to 800 um from a single gate
       copy to 4.65 ns.
     - serious
     - Derated figures in the budget; each region is cut into taps at
       most about 400 um from their sinks, and each gate copy serves about
       200 registers.
     - ``make clock-report`` by segment, R11
   * - T2
     - The bins' second gate (bin gates sdlclkp_1 and _2 after repair)
       took the bins path to about 4.8 ns.
     - serious
     - The bin gates take the RTL's sdlclkp_4 back and are not resized;
       their copies of the bins gate stand beside them and take the clock
       from two early branches of the trunk's first stage.
     - A3 at the tree stage (``make cts``); ``make clock-report``, R11
   * - T3
     - Taps near the root (upper and lower east bands) arrived 0.75 ns
       before the west band at ss and 0.39 ns at ff.
     - serious
     - Each early tap gets clock delay cells ahead of its driver, chosen
       by the timing of the built trunk.
     - tap report in the tree stage's log (``make cts``), R11
   * - T4
     - The skew budget added up to 0.85 ns with the bins' extra gate
       level, before on-chip variation.
     - serious
     - The bins' offset is taken by the early branches; the skew is
       measured on the routed design.
     - ``make clock-report``, R11
   * - T5
     - Few sinks of a gate at a tap had no copy of their own, and the
       lockup latches stood up to 1.2 mm from the gate that clocks them.
     - serious
     - A gate's group of fewer than 40 registers at a tap joins its
       nearest larger group; each lockup latch is placed beside the flop
       that launches into it.
     - A3 at the tree stage (``make cts``); ``make clock-report``, R11
   * - T6
     - Chains were stitched by the original gates, so a chain can pass
       from one copy to another without a lockup latch; skew between
       copies is about 0.3 ns at ff.
     - serious
     - Hold on these hops is repaired under the shift constraints in the
       ECO; the latches stay where the original root changes.
     - sign-off ``slack``, hold at ff in mode shift, R11 and S5;
       ``make scan-sim``
   * - T7
     - Regions now part at the splitters, so about 0.9 ns of tree is
       unshared at ff and the 5 % derate takes 0.09 ns of hold margin.
     - minor
     - Hold is repaired at ff with its margin and checked in all modes.
     - sign-off ``slack``, hold at ff in mode_a, mode_b and shift, R11
       and S5
   * - T8
     - The root phases depend on the root's load, and R10 left 7 ps at ss.
     - minor
     - One small inverter (clkinv_8) is the root's only load; the phases
       are measured at ss, tt and ff. The plan states the 50 % source duty
       cycle.
     - ``make clock-report`` at three corners, R11
   * - T9
     - The trunk cannot cross the SRAMs; the 60 um channel to the lower
       band is full of read logic.
     - serious
     - The plan names each branch's route; global route overflow is
       checked with the trunk's rule in place.
     - global route stage (``make route``), R11
   * - T10
     - The SRAM read-clock leaves (clkbuf_16) were plain sinks, so those
       flops and SRAM pins ran about 0.36 ns late.
     - minor
     - The SRAM leaves of each gate take a copy of their own at each tap.
     - ``make clock-report`` (SRAM pins against the mean), R11
   * - T11
     - A clkbuf_4 balance buffer is 52 ps faster than a gate copy at ss
       and 14 ps slower at ff.
     - minor
     - Accepted: the difference lies inside the skew budget.
     - ``make clock-report`` at three corners, R11
   * - T12
     - pkt_clk and ring_clk had no budget, the copies' enable nets were
       unstated, and the samp_b root path was not measured.
     - minor
     - The copies take the gate's enable and test enable nets; the clock
       report measures both modes and every domain; the routed netlist is
       proved equal to the RTL with the copies in it.
     - ``make clock-report`` in mode_a and mode_b; ``make equiv``, R11

Core clock root
---------------

The change of the core root path (plan, "Glitch-free mux" and the insertion budget's
root row) was reviewed before it was built, by a reviewer with only the requirements,
the clocking section and the new root design. The reviewer worked the cases with the
kit's Liberty at ss, tt and ff on a netlist of the old and the new root path, with
lumped wire, and took differences between the two against the routed figures of R22.
The cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Most of the 37 ps that the high phase loses up to the source root's
       output is the port driver's own rise and fall asymmetry, which stays.
       Without the source mux the high phase at the core root gains about
       0.5 ps, not 37 ps, and the gate's clock wire now hangs on the port's
       weak driver at about 1.8 ps per fF at ss: a gate 30 um from the pin
       (5 fF) takes R22's 4.506 ns to about 4.497 ns, below 4.5 ns.
     - serious
     - Each branch gate stands right after the first root cell on its port's
       net, so its clock wire is a few microns long, and comes off the port
       while the tree builder runs; the plan no longer expects a wider
       phase; the combine's inverters are inv_1, chosen from the phases at
       ss, tt and ff on the placed tree.
     - ``make clock-report``, root phases at ss, tt and ff (R25 missed by
       4 ps at ss with inv_2, R26 to R28 met with inv_1)
   * - C2
     - The phase window has two sides: with a 9.042 ns period a high phase
       of 4.543 ns leaves a low phase of 4.499 ns.
     - minor
     - Both phases are checked against 4.5 ns at every corner (the clock
       report prints high and low).
     - ``make clock-report``, high and low phase at every corner, R28
   * - C3
     - The root path saving was overstated: the gate's clock pin loads the
       port (14 ps) and the gate is 29 ps slower on the port's softer edge,
       so the path comes to about 0.96 to 0.98 ns, not 0.93 ns.
     - minor
     - The root budget is 0.98 ns (total 4.27 ns); the routed clock report
       gives each segment.
     - ``make clock-report`` segments, R28 (root path 1.09 ns at ss)
   * - C4
     - The shift constraints said that every clock gate is held open, which
       the branch gates no longer are.
     - minor
     - Comment reworded.
     - ``constraints/sfb_shift.sdc``, judged by the sign-off's ``sdc``
       and ``constrained`` checks in mode shift
   * - C5
     - With samp_a held high from power-up in test mode, the gate latch is
       never transparent and holds an unknown state (harmless, since the
       core root takes scan_clk). When test_mode falls, the gate enable
       rises at a time unrelated to the port clock and can land in the
       latch's setup window, and the roots switch at an unrelated time too.
     - minor
     - Integration notes: samp_a and samp_b low or running while test_mode
       is 1, and core_rst_n asserted across the release of test_mode.
     - integration notes, test mode; main bench ``+test=registers`` stops
       the sample clocks while ``test_mode`` is 1 and resets every domain
       after it falls

The new root path was built in runs R24 to R29 and then dropped (plan, "Glitch-free
mux"): sign-off's electrical check does not allow a port that meets logic without a
buffer, and a clock buffer at each port made the path slower than the one it
replaced. The rows above stay as found; C1's fix (the inv_1 combine) is kept on the
restored root path.

Cases that held, worked on the new root path:

- Gate enable against the port clock in mode A: setup slack 7.10 ns and hold slack
  1.17 ns at ss, 8.25 ns and 0.34 ns at ff, since the branch registers' clock trails the
  gate's by 0.12 to 0.40 ns. Mode B has more setup and the same hold.
- Switching: the shortest low gap at the core root is about 17.4 ns from A to B and
  12.8 ns from B to A at the worst offsets; a reset from B into A leaves at least 12.3 ns.
- Shift: the enables held low keep both gates' enables constant, and no endpoint is
  left unconstrained. Without them the gate enable is reported unconstrained.
- The chains through the branch registers, hold into the branch synchronisers,
  equivalence in mission mode and the pins that the constraints name are unchanged.

Revision 1
----------

Revision 1 (the transmit inhibit, interface note "Transmit inhibit" and plan
"Revision 1") was reviewed before the engineering change was built, against the
RTL patch and the timing of release 1.1 (sign-off timing at ss and ff in all three
modes, and the final layout).

Revision 2 has revision 1's function as ordinary source: ``TX_CTRL`` and
``hit_tx_q`` in ``rtl/sfb_regfile.sv``, ``blank_q`` and ``blank_frame`` in
``rtl/sfb_wola.sv``, and ``ID[7:4]`` = 2 in ``rtl/sfb_ring_node.sv``; it is laid
out whole, not as an edit. The last column names what covers each row in
revision 2's sources, and then the run of revision 1 that first met it. Rows E1,
E4 and E6 are faults of the edit method itself (a filled start database, a
derived edit, held wiring), which revision 2 does not use; for those the column
says what judges the same result in a full layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The final database of release 1.1 is filled: it holds 182,494 fill
       cells (fill_1 to fill_8) besides the taps, on every site that no
       logic takes. Step 3 of the method legalises the new cells with every
       start cell locked, so the three registers and their gates find no
       free site. Removing fill to make room removes start cells, which the
       frozen placement check reports.
     - serious
     - Remove the fill before legalisation and fill again after routing.
       The edit takes all fill out, and the fill goes back on the same sites
       under the same names, so no exception is needed.
     - revision 2: no edit of a filled database; the flow places every cell
       (``make place``) before its fill stage (``15_fill``, after detailed
       routing), and the sign-off's ``placement`` check judges the placed
       layout. Revision 1: run ECO1 (``runs/eco1.rst``),
       sign-off ``frozen`` with no start cell moved or removed
   * - E2
     - A new register takes the clock net of "the nearest register on the
       same clock". ``tx_inhibit`` joins pins in the register file (about
       x = 1.0 mm) and at the IF output registers (x = 2.69 mm), so it
       starts among data-path registers, which are on the core clock too
       but behind a copy of a data-path gate. On such a net a write of
       ``TX_CTRL`` while waiting for a strobe or during a clock switch is
       lost, because ``write_ok`` lasts one cycle and the gate is closed.
       ``hit_tx_q`` fails the same way.
     - serious
     - Take the clock net of the nearest register behind the same gate, or
       the ungated tree for these three (the net of
       ``u_regfile.hit_loop_q`` for the register file's two and of
       ``u_wola.if_i`` for ``blank_q``), and start each new register beside
       that register.
     - main bench ``+test=inhibit``, case ``inhibit_2``: a set written
       while waiting for the first strobe, a set and a clear written while
       the output is held for a clock switch, and a set held in a switch
       cleared in the first frame after the resume, in both modes, each
       checked sample by sample (lost writes fail it). The sign-off's
       ``gatesim`` repeats the run on the synthesised and the final netlist.
       Revision 1: run ECO1, each new register on the ungated tree
   * - E3
     - The cycle in which the core executes a write is internal. The ring
       request reaches the core through a two-flop synchroniser from the
       unrelated ring_clk, so a testbench written from the interface note
       cannot place a write 2, 1 or 0 cycles before sample 0, nor check
       which frame it applies to.
     - minor
     - The interface note gives the window, counted from the last byte of
       the request frame, in which the write is executed, and says that a
       write within two cycles of sample 0 blanks either that frame or the
       next, always whole. The exact boundary is tested on the register
       file and WOLA signals.
     - the interface note gives the window (Transmit inhibit: 3 ``ring_clk``
       periods and 4 to 5 core periods from the last request byte), taken
       from the ring node's and register file's RTL. Main bench
       ``+test=inhibit``: case ``inhibit_2`` aims writes at 2, 1 and 0 cycles
       before sample 0 for a set and for a clear, writes while waiting for a
       strobe and during a switch, and sets and clears in consecutive frames
       around a switch's resume (while the output runs, two ring writes are
       executed at least 24 ring periods apart, 106 core cycles in mode A as
       measured and about 88 in mode B, more than the 63 that one blanked
       frame allows); case ``inhibit_1`` sets and clears at mid-frame
       against the model. WOLA unit bench
       (``make unit-sfb_wola``) drives ``tx_inhibit`` directly, with changes
       one cycle either side of the load of sample 0 and a set and a clear
       in consecutive frames
   * - E4
     - The derivation matched nets of the two netlists on random words
       alone. Its patch for the ring node's read data bit 4 held wherever
       the node's address decode was false, so on all 4,096 words, and was
       wrong for ``ID`` reads.
     - serious
     - Prove every changed register pin and every input of a new register
       against the patched synthesis with a SAT solver, and run the
       derivation again with each counterexample added to the words.
     - revision 2: nothing is derived; a wrong ``ID`` bit 4 fails the main
       bench ``+test=registers`` (``ID`` reads ``0x5FB0_0026``) and the ring
       unit bench (``make unit-sfb_ring``), on the RTL and, through the
       sign-off's ``gatesim``, on the netlists; ``make equiv`` proves the
       routed netlist against the RTL. Revision 1: run ECO2
       (``runs/eco2.rst``), where the proof found the bit in its first round
   * - E5
     - The data's blanking gates took ``blank_now``, which includes the
       load enable (``run`` and the last stage's valid). That enable comes
       from the frame timing, 1.6 mm from the IF output registers, so the
       edit's path into ``if_i`` and ``if_q`` ran through a 1 mm buffered
       wire and met setup at ss in mode A by 0.03 ns in the flow and
       0.10 ns at sign-off (run ECO2).
     - minor
     - Gate the data with ``blank_frame`` (``tx_inhibit`` at sample 0,
       else ``blank_q``), which equals ``blank_now`` whenever the output
       register loads, and let only ``blank_q`` take the enable. Place new
       gates at the median, not the mean, of the cells they join, so that
       a gate with one far input stays among its data.
     - revision 2's RTL keeps the fix (``blank_frame`` from registers
       alone, only ``blank_q`` takes the load enable); its function is
       checked by the main bench ``+test=inhibit`` and ``make
       unit-sfb_wola``, its timing by the sign-off's ``slack`` on revision 2's
       layout. Revision 1: run ECO3, edit setup +0.194 ns at ss in mode A in
       the flow, against +0.034 in ECO2
   * - E6
     - Detailed routing of the edit moved the wires of every net in its way:
       1,191 nets differed from release 1.1 after ECO2, against the 313
       that the edit draws, and the frozen goal on rerouted nets failed.
     - minor
     - Hold every release net as fixed wiring while the edit routes, but
       for nets whose li1 or met1 wires cross a new or moved cell, which
       make way; repair those too where their new wires miss a limit. Hold
       clock wires in every case (freed, they moved ``pkt_clk`` arrivals by
       22 ps), and keep the edit's cells off them while legalising. The
       goal counts the nets drawn and the nets allowed to make way.
     - revision 2: no start layout and no held wiring, so no net is
       rerouted; the full layout is judged by the sign-off's ``routing``,
       ``drc`` and ``lvs`` checks. Revision 1: run ECO3

Cases that held:

- Frame boundary: a write executed 2 cycles before sample 0 sets
  ``tx_inhibit`` in the cycle before ``if_frame`` and blanks that frame; one
  executed 1 cycle before or in the sample-0 cycle applies from the next
  frame. Between samples 0 the IF register takes ``blank_q``, so no frame is
  cut. A set and a clear in consecutive frames blank exactly the frames
  between them.
- Data path held: ``blank_q`` and ``tx_inhibit`` are on the ungated clock
  in the RTL, so a write while waiting or in a switch is kept, and the first
  sample 0 after the start or the resume decides. ``START_LATENCY`` is
  112 cycles (16 mod 32), so a switch pauses the output in mid-frame, and
  ``blank_q`` carries the frame's decision across the pause.
- Core reset while inhibited clears ``tx_inhibit``, ``blank_q`` and the IF
  register at once. ``STATUS`` resets to ``0x8``.
- Reads: ``TX_CTRL`` returns ``INHIBIT`` in bit 0, ``STATUS[4]`` is
  ``blank_q``, and ``ID`` reads ``0x5FB0_0016`` at overlap 6 (revision 2:
  ``0x5FB0_0026``). Address 0x04 goes to the core, since the ring node keeps
  only 0x00 and 0x01, and it aliases no counter or carrier page in the
  register file. In revision 2 both new reads have their own branches of the
  read logic instead of OR terms.
- Setup at ss, on release 1.1's layout: the IF data pins have 1.207 ns in
  mode A (``if_q[3]`` from ``u_tree_q.total[1]``) and 2.960 ns in mode B, against 0.1 to 0.3 ns for
  one more gate. ``if_valid`` and ``if_frame`` have 3.57 ns from ``run``.
  ``xfer_rdata[4]`` and ``xfer_rdata[0]``, which take the new read terms,
  have 0.440 ns and 0.723 ns in mode A.
- Hold at ff: 0.361 ns at ``if_i[1]``, 0.320 ns at ``xfer_rdata[4]``, and a
  gate on these paths only adds delay.
- Crossings: every new register and signal is in the core domain. The read
  data reaches the ring through the existing handshake, and ``ID`` stays in
  the ring node.
- Scan: with E2's fix each new register shares its neighbour's clock net
  and follows it in its chain, so no chain changes clock, no lockup is
  added and shift hold is that of the neighbour.

Not checked: the
number of nets whose structural signature differs between two separate
syntheses (which sets the size of the edit), and the frozen counts, since
the ECO script and its configuration do not exist yet.

Revision 2 mends
----------------

Top-level runs of revision 2 found five faults (M1 to M5 below), three of them in
the plan's loop section. The changed plan (Fill-level and timestamp loops; Glitch-free
mux; Resets) was reviewed before its RTL was written, by a reviewer with only the
requirements and the changed plan, who worked the cases in M6 to M12 through it. The
plan carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - One carrier, ``FILL_TARGET`` 24, 2-word packets stamped 100 frames
       late: every packet replaced the carrier's one timestamp record
       before the fetch reached it, so after 30 packets ``CARRIER_STATE``
       still read an error of 0 and the rate had not moved.
     - serious
     - A packet takes the record only when it is free, so the record names
       the first packet completed after the last measurement.
     - main bench ``+test=loops`` (case
       ``timestamps_1``); ``make model-test`` (``record``)
   * - M2
     - A packet 40 frames early: its error entered the loop in every frame,
       the integrator drove the rate to 0, and at rate 0 nothing was
       fetched to measure again, so the carrier stopped for good.
     - serious
     - A measurement enters the loop once (``e_new``), and the integrator
       has a floor at half of ``CARRIER_RATE``.
     - main bench ``+test=loops`` (case
       ``timestamps_2``); carrier unit bench (``make unit-sfb_carrier``,
       floor reached); ``make model-test``
   * - M3
     - A packet completed in the cycle in which the fetch read the previous
       packet's record lost its own record with the clear, and was never
       measured.
     - serious
     - A packet completed in the cycle of the fetch that frees the record
       takes it. A clear frees only the record that the fetch read.
     - record unit bench (``make unit-sfb_record``,
       completion a cycle before, in and after the fetch); parser unit
       bench (clear 0 to 2 cycles after a commit)
   * - M4
     - ``CLK_SEL`` written before the first strobe was applied after frame
       0, which ran on ``samp_a``, so the first output came 80 ``samp_b``
       cycles after a later strobe instead of ``START_LATENCY`` after the
       first.
     - serious
     - While the data path waits for its first strobe after a core reset,
       frame timing applies a new select at once and ignores strobes until
       the new source runs the core.
     - main bench ``+test=start_b``
   * - M5
     - ``ing_ready`` stayed high for three ``pkt_clk`` edges after
       ``core_rst_n`` fell, and the words taken there were lost with the
       core reset.
     - serious
     - The ingress has its own synchroniser of the core reset port, which
       clears ``ing_ready`` and the core-up flag as the reset asserts (S2).
     - main bench ``+test=resets +reset=core`` (full-rate core resets)
   * - M6
     - The fill term alone can hold a carrier at rate 0: with
       ``CARRIER_RATE`` 2\ :sup:`22`, ``FILL_TARGET`` 24 and KF - KP = 17,
       a carrier whose packets stop halts at a fill of 8 words, and its
       history gives the same sample every frame.
     - minor
     - None. The fill term is live, so the carrier moves on as soon as words
       arrive, and waiting on a low buffer is the fill loop's purpose. The
       plan no longer claims that the floor alone keeps a carrier moving.
     - plan text
   * - M7
     - The widths were unstated: ``CARRIER_RATE`` of 2\ :sup:`23` does not
       fit a 24-bit signed value, and an unsigned reading of ``e_ts`` would
       speed up an early carrier.
     - serious
     - The plan gives ``e_ts`` as signed, ``CARRIER_RATE`` and ``R`` as
       unsigned, and ``R`` formed without overflow before its clamp, as the
       RTL has them.
     - main bench ``+test=loops`` (an early
       packet's negative error) and ``+test=loops``
   * - M8
     - The record rule named neither the cycle of a completion against the
       fetch nor whether "reached" meant the word or its symbol 0.
     - serious
     - The fetch that takes symbol 0 of the recorded word frees the record,
       and a packet completing in that cycle takes it.
     - record unit bench (``make unit-sfb_record``,
       completion a cycle before, in and after the fetch); parser unit
       bench (clear 0 to 2 cycles after a commit)
   * - M9
     - The plan did not say where the record lives, which clock it is on,
       or what a disable or a held data path does to it.
     - serious
     - The parser holds it on the ungated core clock. A disabled carrier
       frees it in each of its slots while the data path runs, and a core
       reset frees all.
     - parser unit bench (``make unit-sfb_parser``);
       a disable that frees the record is in the model (``make
       model-test``) and not run on the RTL
   * - M10
     - "The oldest packet not yet measured" contradicted the next sentence.
     - minor
     - "The first packet completed after the last measurement".
     - plan text
   * - M11
     - After the select reaches frame timing, ``samp_a`` clocks the core for
       two or three more cycles, and a strobe there could start frame 0 on
       ``samp_a``.
     - serious
     - Frame timing ignores strobes from the select's arrival until the new
       source runs the core, a strobe in that same cycle included. The RTL
       was written so; the plan now says it.
     - main bench ``+test=start_b``
   * - M12
     - The plan gives no gains, so the timestamp loop's stability cannot be
       checked, and gains stable at the top rate are unstable far below it.
     - minor
     - None in the design, since the gains are the user's. The plan says
       that the loop's effect grows as the rate falls.
     - plan text

Known weaknesses
----------------

Each row is a fault that a testbench is known to miss, with the reason. The design
is unchanged by them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Fault not caught
     - Severity
     - Reason
     - Seen with
   * - W1
     - A ring node that raises its request before its synchronised
       acknowledge is low (the request state no longer waits for it)
       passes the ring node unit testbench.
     - minor
     - The acknowledge synchroniser resets to 1, so that after a ring
       reset a transfer that the core has not closed is never overlapped.
       With a reset of legal length and all clocks running, the core drops
       the acknowledge of the cut transfer within a few core cycles, long
       before the node leaves its reset, and the guard is never needed.
       Only a ring reset with the core clock held reaches it.
     - a copy of the ring node unit testbench that stops the core clock
       from each ring reset until the node raises its next request fails
       on the fault (a read of ``0x67`` returns ``0x00FFFFFF``) and passes
       without it
   * - W2
     - The parser's test that holds only a packet of the carrier whose record
       a waiting clear frees (``carrier_q == ts_clear_carrier`` in
       ``commit_held``, stuck at 1) passes every main-bench run.
     - minor
     - The condition counts only when a fetch reaches a record in the last
       cycle before a hold and packets of two carriers complete during the
       hold, which the main bench cannot aim at through its clocks.
     - the sign-off's mutation check leaves it a survivor; the parser unit
       bench (``make unit-sfb_parser``, case ``clear waiting through a hold``)
       fails on it (``carrier 3 record valid 0, model 1``)
