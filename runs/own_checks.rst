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
   * - proof of the derived edit (``flow/eco_derive.py``)
     - the first round of revision 1's derivation on ECO1's patched
       synthesis, whose patch for the ring node's read data bit 4 held on
       all 4,096 random words
     - ``round 1: 41 points proved, 1 differ,
       u_ring_node.rdata_q[4]$_DFFE_PP_/D``; two rounds with the
       counterexamples added were needed
   * - ``eco-scan-chains`` (``flow/scan_chains.py --edit-report``)
     - ECO1's edit report with one more insertion line after
       ``u_wola.if_i[12]``
     - ``FAIL chain 15: 1291 flops and 0 lockups traced, 1292 and 0
       stitched``, exit 1
   * - ``eco-clocks`` (``flow/clock_compare.py``)
     - S6's clock report at ss in mode A against a copy with the core's
       earliest arrival raised by 10 ps
     - ``FAIL core earliest 3.870 -> 3.880 ns (+0.010)``, exit 1
   * - ``eco-clocks``, bound on the other clocks' arrivals
     - ECO3's clock reports with the bound lowered from 30 to 15 ps
       (``ECO_INSERTION_TOLERANCE=0.015``)
     - ``FAIL pkt_clk latest 2.660 -> 2.685 ns (+0.025)`` and 7 more,
       exit 1
   * - ``eco-unit-wola`` (WOLA unit bench of revision 1)
     - a copy of the patched WOLA that blanks with ``blank_q``, one sample
       late (bench record of revision 1)
     - 25 errors, ``UNIT FAIL``
   * - ``eco-record`` (netlist of the rerun against the release's)
     - a copy of release 1.1's netlist with one space added, given as
       ``NETLIST`` (run ECO4)
     - ``FAIL the rerun of the release's synthesis differs from its netlist``,
       no record written, exit 2
   * - ``eco-cones`` (``flow/multiplier_cones.py``)
     - a JSON design without the module ``sfb``; and release 1.1's stage
       against itself
     - ``no module sfb``, exit 1; ``0 built otherwise``
   * - ``eco-key-trials`` (``flow/key_trials.py`` and the count of followed
       operators)
     - a trial record with one field separator taken out of line 5; a trial
       folder with an empty count; a log without the synthesis' count, read by
       ``SYNTH_FOLLOWED`` (run KEY)
     - ``unparsed line``, exit 1; ``no count of followed operators``, exit 1;
       an empty count, which the target's test stops on
   * - ``check-trunk`` (``flow/check_trunk.py``)
     - the current final DEF, whose trunk rule doubles only the spacing; copies of it
       with the rule taken out of ``clock_trunk_net_tap_west_0``
       (``tests/faults/plant_trunk_rule.py``) and with a met3 wire of ``_000033_``
       moved to 0.38 um beside ``clock_trunk_net_repeat_west_1``
       (``tests/faults/plant_trunk_spacing.py``)
     - ``rule clock_trunk met3 width 300 under 600`` and the same on met4,
       ``width misses 693`` on the 43 of 45 trunk nets that reach met3 or met4, and
       ``spacing misses 4``, FAIL; the four are tapered met3 stubs at pin ends, 0.47
       to 0.52 um from the power grid's met3 fill. The copies add
       ``clock_trunk_net_tap_west_0 does not carry clock_trunk`` and ``_000033_ wire
       at 0.380 um, under 0.600 um``, FAIL. Each run took 19 to 21 s
   * - ``equiv-revision1`` (revision 2's RTL against revision 1's patched
       RTL)
     - the reference with the patch's ``REVISION = 1`` kept
       (``REV1_EQUIV_REVISION=1``); a scratch copy of ``rtl/`` with the
       blanking-at-once fault (``tests/faults/inhibit_at_once.patch``) given as
       ``REV1_EQUIV_IMPL`` (run EQ3)
     - job ``whole-revision1`` undecided at ``u_ring_node.rdata_q[4]`` (the ID)
       after 173 s, and at ``u_wola.if_i[0]`` after 117 s; FAIL, make exit 2
       both times

The exception check is the proof that the constraints' comments name: in the
functional modes every scan-enable pin of the mux branch flops reads 0, and in
shift every cut data input is deselected or feeds only deselected data inputs.
On R8 it proved 4 pins in each functional mode and 123 in shift.

Clock switch assertions
-----------------------

Two assertions of the top-level testbench stand for the same-source exceptions of the
functional constraints, and their names are in the comments above those exceptions.
Both watch the IF output ports, because the sign-off rules for the testbench allow no
reference into the design and no ``bind``. The outputs are core registers and the
simulation has no delays, so every output change falls in the time step of a rising
edge of the source that drives the core.

- ``core_source_steady`` (select stage): while the testbench has the core on a source,
  every change of ``if_valid``, ``if_frame``, ``if_i`` or ``if_q`` falls on a rising
  edge of that source.
- ``switch_output_quiet`` (enable stage): from the pause before a clock switch until the
  testbench restarts the strobes, no IF output changes.

On the unchanged RTL all 11 runs pass in Verilator, with ``core_source_steady`` applied
to between 2,042 and 39,698 output changes a run. Each assertion was then run once in
the ``switch`` run on a copy of the RTL with a fault planted in frame timing.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Planted fault
     - Result
   * - ``core_source_steady``
     - at the frame end of a switch request frame timing moves the mux select and
       stays in ``RUN``, so the data path is never held
     - ``33019.435 ns: MISMATCH core_source_steady: IF output changed at 33019.434 ns,
       off the rising edges of samp_a``, BENCH FAIL
   * - ``switch_output_quiet``
     - frame timing goes from ``PAUSE`` back to ``RUN`` with ``run`` high instead of
       waiting in ``SWITCHING``, so the data path runs through the switch
     - ``32989.826 ns: MISMATCH switch_output_quiet: IF output changed at 32989.825 ns,
       data path held for a clock switch``, BENCH FAIL

Hand-off views
--------------

``check-views`` reads every hand-off view back with the tool that takes it. The
written constraints of each mode are timed by OpenSTA on the view netlist and the
extraction of the corner, next to the project's own constraints, and every port's
slack must agree within 2 %, for setup at the slow corner and for hold at the fast
one. On the layout of the ``e84779d`` flow with the packed channel enables of
``d7ec2c4``, the largest difference was 0.93 % (hold at ``ing_data[28]``, 0.1491 ns
against 0.1477 ns).

We ran the budget check once with a copy of the written mode A constraints in which
the ``-max`` input delay of ``ing_data[0]`` was raised from 7.2 to 7.5 ns, given to the
target as ``CHECK_SDC_DIR``:

.. code-block:: text

   port slack in mode_a in ns, setup at the slow corner and hold at the fast one: ...
   ports              dir        setup      view  diff %        hold      view  diff %
   ing_data           input     5.9852    5.9865   4.553      0.1477    0.1491   0.931
   FAIL mode_a setup ing_data[0]: 6.2611 ns against 6.5598 ns (4.55 % over 2.0 %)
   slack: 1 failures
   FAIL check-views
   make: *** [check.mk:85: check-views] Error 1

The other parts were each run once on a bad copy of their view.

.. list-table::
   :header-rows: 1

   * - Part
     - Bad input
     - Result
   * - abstract against the DEF (``flow/check_views.py abstract``)
     - LEF whose met3 obstruction ends at x = 2400 um
     - ``FAIL keep-out open on met3`` and ``FAIL SRAMs open on met3`` for three
       history SRAMs, exit 1
   * - timing models against the mode A budgets (``flow/check_views.py models``)
     - slow Liberty with the hold arc of ``frame_strobe`` renamed
     - ``FAIL ...: frame_strobe lacks [('samp_a', 'hold_rising')]``, exit 1
   * - constraints that stand alone (``flow/check_views.py constraints``)
     - the project's own mode A constraints
     - ``not a plain constraint`` on the three ``set`` lines and the ``source``
       line, exit 1
   * - reading the written constraints (OpenSTA)
     - shift constraints whose reference pin is ``.../CLKX``
     - ``Warning 363: ... pin '...CLKX' not found.``, exit 1
   * - read-back by the layout tool (``flow/check_views.tcl``)
     - fast Liberty with the pin ``frame_strobe`` renamed
     - ``model fast lacks pin frame_strobe``, exit 1
   * - read-back by the layout tool (``flow/check_views.tcl``)
     - netlist with supplies without one fill cell
     - ``350475 instances for 350476 in the DEF``, exit 1
   * - GDS (``flow/check_gds.py``)
     - GDS without 10 of its ``fill_1`` cells
     - ``sky130_fd_sc_hd__fill_1: 45148 in the GDS, 45158 in the DEF``, exit 1

The mode B models (``sfb_mode_b_slow.lib`` and the other two corners) are checked
as mode A's are: the layout tool reads them back, and their arcs must match the
budgets of the written mode B constraints. The first read-back loaded both modes'
models in one session and failed, because both hold the cell ``sfb``:

.. code-block:: text

   [WARNING STA-9719] .../sfb_mode_b_slow.lib: 1 cell(s) are in an earlier library too,
   first sfb in .../sfb_slow.lib. Pins and functions come from the first one read,
   delays from the last.
   FAIL read-back of .../views

The mode B models are now read back in a session of their own, which leaves out the
netlist with supplies. We ran the recipes of ``check-views`` by hand on the views of
R22, with the mode B models written from R22's final layout, because ``make`` in a
copy of the release build would have rebuilt the layout. The whole check passed,
and every port slack report was identical to that of R22's own run (largest
difference 0.320 %, hold at ``ing_data``). The slow mode A model, written again
with the new recipe, was identical to R22's.

.. code-block:: text

   model sfb_mode_b_slow: cell sfb, 131 of 131 pins of the abstract
   model sfb_mode_b_typical: cell sfb, 131 of 131 pins of the abstract
   model sfb_mode_b_fast: cell sfb, 131 of 131 pins of the abstract
   .../sfb_mode_b_slow.lib: 131 pins; with arcs as budgeted: input 35 to pkt_clk,
   input 9 to ring_clk, input 1 to samp_b, output 1 to pkt_clk, output 9 to ring_clk,
   output 34 to samp_b
   models: pass
   PASS check-views

Each new part was then run once on bad mode B models.

.. list-table::
   :header-rows: 1

   * - Part
     - Bad input
     - Result
   * - timing models against the mode B budgets (``flow/check_views.py models``)
     - slow mode B Liberty with the ``if_valid`` arc related to ``samp_a`` instead of
       ``samp_b``
     - ``FAIL ...: if_valid lacks [('samp_b', 'rising_edge')]``, ``FAIL check-views``,
       exit 1
   * - timing models against the mode B budgets (``flow/check_views.py models``)
     - mode A's three models copied in place of mode B's
     - 35 failures at each corner, ``frame_strobe`` and the 34 IF outputs (``FAIL ...:
       if_valid lacks [('samp_b', 'rising_edge')]``), exit 1
   * - read-back of the mode B models (``flow/check_views.tcl``)
     - the same copies of mode A's models
     - ``sfb_mode_b_slow.lib holds no cell sfb`` (its library is ``sfb_slow``), exit 1
   * - read-back of the mode B models (``flow/check_views.tcl``)
     - fast mode B Liberty with the pin ``frame_strobe`` renamed
     - ``model sfb_mode_b_fast lacks pin frame_strobe``, exit 1

The model writer puts each output arc in two timing groups, a late one and an early
one with an ``sdf_cond``, and the arc check passed when either named the clock. With
only the late group of ``if_valid`` moved to ``samp_a`` the check still passed, so the
bad input above moves both groups. The check also took ``related_pin`` from the last
such line it had read, so a group without one was given the clock of the group
before it.

The check now asks for the group that each budget is timed on:

- a setup group for the ``-max`` delay of an input, and a hold group for its ``-min``
  delay
- the late edge group for the ``-max`` delay of an output, and the early one for its
  ``-min`` delay

The edge of the group (``setup_rising`` or ``setup_falling``, ``rising_edge`` or
``falling_edge``) is that of the budget's reference register, and ``related_pin`` is
read inside each group. The models of the release views pass in both modes at all
three corners, with two groups for each of the 89 budgeted ports:

.. code-block:: text

   .../sfb_slow.lib: 131 pins; with the 178 timing groups of their budgets: input 35 to
   pkt_clk, input 9 to ring_clk, input 1 to samp_a, output 1 to pkt_clk, output 9 to
   ring_clk, output 34 to samp_a
   models: pass
   .../sfb_mode_b_fast.lib: 131 pins; with the 178 timing groups of their budgets: input
   35 to pkt_clk, input 9 to ring_clk, input 1 to samp_b, output 1 to pkt_clk, output 9
   to ring_clk, output 34 to samp_b
   models: pass

We then removed one group at a time from copies of ``sfb_slow.lib`` and ran both
versions of the check against the written mode A constraints.

.. list-table::
   :header-rows: 1

   * - Removed from the slow model
     - New check
     - Previous check
   * - hold group of ``frame_strobe``
     - ``FAIL ...: frame_strobe lacks [('samp_a', 'hold_rising', 'min')]``, exit 1
     - fail
   * - setup group of ``ing_data[0]``
     - ``FAIL ...: ing_data[0] lacks [('pkt_clk', 'setup_rising', 'max')]``, exit 1
     - fail
   * - early edge group of ``if_valid``
     - ``FAIL ...: if_valid lacks [('samp_a', 'rising_edge', 'min')]``, exit 1
     - pass
   * - late edge group of ``if_valid``
     - ``FAIL ...: if_valid lacks [('samp_a', 'rising_edge', 'max')]``, exit 1
     - pass
   * - ``related_pin`` of the setup group of ``frame_strobe``
     - ``FAIL ...: frame_strobe lacks [('samp_a', 'setup_rising', 'max')]``, exit 1
     - pass

Two more runs tested the reading of the constraints. With the ``-min`` delay of
``frame_strobe`` taken out of a copy of the constraints, the model without its hold
group passes with 177 groups. With the reference register of ``frame_strobe`` renamed
to a ``$_DFF_N_``, the release model fails for lack of ``hold_falling`` and
``setup_falling``. No budget in either mode refers to a falling-edge register, so the
falling groups were seen only in that renamed copy. These runs were made by hand with
the recipe's command on the release views, not through ``make check-views``.

Faults planted by sign-off
--------------------------

The faults of the clock switch and the hand-off views above, and a pair of cells that
breaks the implant spacing rule, are now listed in the sign-off configuration. Its
``faults`` check plants each one in a copy of the project and its build, and the fault
must make a passing check fail. The three that need no layout were each caught in a
run with ``--only faults`` (3 of 3 items, 51 s), and again in the whole run S6;
the release run S6r planted all five and each was caught (5 of 5 items).

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Result
   * - ``select_without_pause``
     - frame timing moves the select at the frame end and stays in ``RUN``
     - ``switch`` run of the bench: sample 500 differs from the model at 33003.388 ns,
       then ``MISMATCH core_source_steady`` at 33019.435 ns, BENCH FAIL
   * - ``run_through_switch``
     - frame timing goes from ``PAUSE`` back to ``RUN`` with ``run`` high
     - ``switch`` run of the bench: ``MISMATCH switch_output_quiet`` at
       32989.826 ns, BENCH FAIL
   * - ``switch_enables_high``
     - the switching testbench forces both branch enables by default
     - ``make switching``: 14 short pulses in case 0, ``FAIL switching rtl``, exit 2

The view budget and the spacing pair are planted only in a release run, because
their checks read the routed views and the final database. Both commands take the
final DEF as it stands (``make -o``), since a copy of the build leaves out the
stage databases that the stage keys hash, and a plain ``make check-views`` there
would synthesise and lay out the design again. The view budget change was tried by
hand on the release layout: its written mode A constraints with the change, timed as
the target does at both corners against the project's own slack, give
``FAIL mode_a setup ing_data[0]: 6.3751 ns against 6.6760 ns (4.51 % over 2.0 %)``
and ``slack: 1 failures``. The spacing pair's plant script and check are described under Cell spacing below.

Faults planted by revision 1's sign-off
---------------------------------------

Revision 1's sign-off configuration lists faults of its own, planted in the patched
copy of the RTL in the build folder, which its bench reads. Its ``faults`` check plants
each in a copy of the project and its build. With ``--only faults`` on the ECO3 build
(run F1), the six that need no layout were each caught (6 of 6
items, 67 s). The two release-only ones cannot run in a partial run, since a release
run takes every check; a copy of the configuration with them marked as ordinary faults,
run the same way and not committed, caught all eight (8 of 8 items, 134 s).

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Result
   * - ``inhibit_at_once``
     - the WOLA blanks from the first loaded sample after a ``TX_CTRL`` write, not
       from the next sample 0
     - ``inhibit`` run of the bench: case ``inhibit_1`` sample 368 (frame 11, n 16)
       reads 0 against -964 -502, BENCH FAIL
   * - ``status_without_blank``
     - ``STATUS[4]`` reads 0
     - ``inhibit`` run of the bench: register 0x02 reads 0x00000002 against
       0x00000012, BENCH FAIL
   * - ``inhibit_kept_over_reset``
     - ``TX_CTRL`` keeps ``INHIBIT`` through a core reset
     - ``inhibit`` run of the bench: register 0x04 reads 0x00000001 against
       0x00000000, BENCH FAIL
   * - ``select_without_pause``
     - release 1.1's switch fault, in the patched copy
     - ``switch`` run of the bench: sample 500 differs from the model, BENCH FAIL
   * - ``run_through_switch``
     - release 1.1's switch fault, in the patched copy
     - ``switch`` run of the bench: ``MISMATCH switch_output_quiet``, BENCH FAIL
   * - ``unit_inhibit_at_once``
     - as ``inhibit_at_once``
     - ``make eco-unit-wola`` (file list written anew, so that it names the copy's
       RTL): 522 errors, ``UNIT FAIL``
   * - ``view_budget_raised`` (release)
     - the edited layout's written mode A constraints give ``ing_data[0]`` an input
       budget of 7.5 ns for 7.2
     - ``make check-views`` on the edited layout's views: ``FAIL mode_a setup
       ing_data[0]: 6.3647 ns against 6.6655 ns (4.51 % over 2.0 %)``, ``FAIL
       check-views``
   * - ``npc_pair`` (release)
     - an and2_0 of the edited database swapped with the fillers beside an o21ai_0
     - ``make check-spacing`` on the edited database: ``close pairs: 1``

Cell spacing
------------

Two cells that stand side by side can break the NPC spacing rule npc.2 (0.27 um)
between them. ``flow/npc_pairs.py`` reads the NPC shapes of every cell the flow may
place from the kit's layout and lists each pair, orientation and offset at which the
shapes of two neighbours stand closer than the rule, after merging. It finds 248 pairs
in a row, 32 of them unmirrored, and none across a row boundary: the shapes nearest a
boundary are those of conb_1, 0.135 um from its lower edge, so two conb_1 facing
across a boundary stand exactly 0.27 um apart. Every unmirrored pair has and2_0 or
conb_1 in it, and one site of padding on both parts them all. The S5 marker is such a
pair: the buf_1's shape and the and2_0's touch and merge, and leave a notch 0.16 um
wide next to the cell edge.

``check-spacing`` runs the spacing stage's check on the final database. It was run on
R22's final layout, on the same layout legalised again with the padding, and on that
one after ``tests/faults/plant_npc_pair.tcl`` had swapped one and2_0 with the fillers
beside an o21ai_1 on its left.

.. list-table::
   :header-rows: 1

   * - Final database
     - Close pairs
     - Result
   * - R22
     - ``load_slew94549`` (buf_1) and ``_110653_`` (and2_0) at (1994.10, 1600.72), the
       S5 marker at (1994.18, 1600.85)
     - ``close pairs break npc.2: 1``, exit 2
   * - R22, legalised with the padding
     - none
     - ``close pairs: 0``, pass
   * - R22, legalised, with the planted pair
     - ``_119734_`` (o21ai_1) and ``_119766_`` (and2_0) at (509.68, 1644.24)
     - ``close pairs break npc.2: 1``, exit 2


On R22's placed database (``9_repair``) the check finds three pairs. A
``detailed_placement`` with the padding leaves none:

.. list-table::
   :header-rows: 1

   * - R22 ``9_repair``
     - Before
     - With the padding
   * - close pairs
     - 3
     - 0
   * - cells moved
     - 0
     - 99, 66.1 um in all, 6.9 um at most
   * - placed utilisation
     - 70.9 %
     - 70.9 %

The padding holds at most two sites beside each of the 67 and2_0, 168 um² in all.
The placer keeps a padded cell's neighbours in its own row only, so a pair across a
row boundary would not be parted by it, and the check is then the only guard. The
rows hold no mirrored cell, so the 216 mirrored pairs are checked but not padded.

Pending items
-------------

``check-clocks`` and ``check-held-slew`` used to ask only whether the row of their
key was in ``signoff/pending``, and then passed every miss of every report. A mode A
report at ss with the core root's high phase at 4.480 ns and a ``pkt_clk`` skew of
0.950 ns gave ``clock-tree: 2 misses, listed in 1 reports``, exit 0, and a held-slew
report with a trunk net at 0.810 ns of slew and a load miss on another trunk net
passed the same way. The slew stage let any held net through at any figure while the
row ``held-slew`` was there.

The rows now name their misses as items (README, Building and testing), and the
checks and the slew stage pass a miss only where an item names it and the measured
figure is no worse than the item's. We ran ``flow/check_misses.py`` by hand, as the two
targets call it, on reports written in the format of the clock report and the slew
stage. The reports with R2-14's misses (core insertion 4.694 and 4.713 ns and skew
0.658 ns at ss in both modes, tap net north_1 at 0.509 ns) pass with the rewritten
rows: ``clock-tree: 4 misses, each within its item, in 6 reports`` and ``held-slew:
1 misses, each within its item, in 1 reports``. Each bad input below fails with exit 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the mode A report at ss above, alone
     - ``slow mode_a pkt_clk: skew 0.950 ns over 0.800: no item of clock-tree names
       it``, the same for the root high phase, and each of the four items ``misses
       no more``
   * - the held-slew report above
     - ``no item of held-slew names it`` for both nets
   * - R2-14's reports with those two clock misses added, and a second pin of tap
       net north_1 at 0.503 ns
     - ``no item ... names it`` on the three new misses alone
   * - mode B insertion 4.720 ns, tap net north_1 at 0.510 ns
     - ``worse than the 4.713 of item 'core mode_b slow insertion'``, and the same
       against 0.509
   * - a ``no arrival`` line, a skew written ``0.658ns``, a slew written ``0.5e0``
     - ``unparsed miss`` on each
   * - every report met, ``held slew 0 misses``
     - every item ``misses no more``, and ``nothing that clock-tree names misses:
       remove the row`` (held-slew the same)
   * - mode B insertion met at ss, the rest as R2-14
     - ``item 'core mode_b slow insertion' of clock-tree misses no more``
   * - a report without its summary line, one whose summary counts 3 misses for 2,
       and a missing report
     - ``has no summary line``, ``lists 2 misses, and its summary 3``, ``can't be
       read``
   * - the held-slew row without its list, and an item without its unit
     - ``the row held-slew must name its items once``, ``no figure before the
       unit``; the makefiles stop on the same row, since they read the slew stage's
       items from it

The slew stage was not run. Its judgement of the held nets was run in OpenROAD on
pins and nets set up in Tcl, with the stage's own code read from the script. With the
row as committed, tap net north_1 passes at 0.509 ns at the named pin and stops the
stage at 0.510 ns, at another pin of the net, at the typical corner, and as a load
miss. Another trunk net at 0.810 ns stops it, as every held net does without the row.

``check-slack`` had the same fault: any negative slack passed while a row
``routed-slack`` existed. Its row now names its misses as
``MODE CORNER setup|hold FIGURE ns`` items, and a miss passes only where an item
names it and the slack is no worse. Run by hand on two reports in the flow's format
(mode A met, mode B at -0.020 ns setup at ss): with no row, ``no item of routed-slack
names it``, exit 1; with the item at -0.020 ns, ``slack: 1 misses, each within its
item``, exit 0; with the item at -0.010 ns, ``worse than the -0.010 of its item``,
exit 1; with an item for mode A alone, the unnamed miss and ``misses no more``, exit
1; a line ``corner slow: setup x ns ...``, ``unparsed line``, exit 1.
