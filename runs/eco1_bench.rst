Revision 1 bench
================

Revision 1 blanks whole frames while ``TX_CTRL[0]`` is set. We give the model this
behaviour as a patch on the released model, and make applies it to a copy in
``build/eco1/model``.

Model
-----

``run`` now takes a list of TX_CTRL changes, each given as the first output sample whose
preceding cycle holds the new value. A frame is blanked when the register holds 1 at its
sample 0, and only the output is zeroed. ``write_sample`` turns a write's execute cycle
(counted from output sample 0 of a running output) into that sample, which is two cycles
later. A write made while the data path waits is given as the sample 0 of the first frame
after the wait.

The new model check ``inhibit`` covers these cases:

- writes executed two cycles ahead of a sample 0, one cycle ahead and in the same cycle
- a set and a clear in consecutive frames
- a set and a clear three frames apart
- a write while waiting for a strobe, followed by a clear

Every blanked frame must be zero, every other frame must match the run without the inhibit,
and the counters and carrier state must stay the same.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco-sources eco-model-tests``
     - all nine checks pass, ``PASS inhibit``
   * - the same check with ``--break inhibit`` (every change one sample early)
     - ``FAIL inhibit``, frames 2 to 4 blanked where 2 to 5 are expected

Unchecked
---------

The bench patch, the revision 1 cases and the unit and four-state bench patches are not
written yet. The coverage and mutant runs of ``signoff/sfb_eco1.toml`` have not been made.
Note that a ring access takes about three frames, so the top-level bench cannot place a set and a
clear in consecutive frames. That case rests on the model check and needs a WOLA unit test
that drives ``tx_inhibit`` directly.

Top-level bench
---------------

The top-level bench and its case generator for revision 1 are a patch on the released
files, ``eco/tb.patch``. ``make eco-sources`` now also applies it to copies in
``build/eco1/tb`` and ``build/eco1/tests`` and writes every case again from the patched
model into ``build/eco1/tests/cases``. ``eco/design.json`` points the bench at these copies.

We changed the released runs in these points:

- ``registers`` expects ID ``0x5FB0_0016``, reads ``TX_CTRL`` as 0 after reset, writes
  both patterns and all ones to it and reads back bit 0 alone, and treats only ``0x05`` to
  ``0x07`` as unmapped in that range. It also reads ``STATUS`` and ``TX_CTRL`` once while the
  output runs.
- Every ``STATUS`` check of the cases and of the bench's clock switch and core reset
  now covers bit 4, which must be 0 outside the inhibit run.

The new run ``+test=inhibit`` has two cases. ``inhibit_1`` runs eight paced carriers and
sets ``INHIBIT`` for frame 12, clears it for frame 28 and sets it again for frame 42. The
expected samples are the model's with these changes, so the blanked frames must be zero
and the frames after the clear must be the model's samples again, with no restart. The
monitor checks ``if_valid`` and ``if_frame`` in every cycle as in the other runs. After each
write the bench reads ``TX_CTRL`` and ``STATUS``, and ``STATUS[4]`` must follow the blanking.
While the output is blanked a core reset is applied, and ``inhibit_2`` then reads
``TX_CTRL`` as 0 and ``STATUS`` as ``0x8`` and checks 24 unblanked frames from the restart.
The generator refuses a plan in which a frame beside a change is silent.

The bench does not look inside the design, because the sign-off's design check forbids
it. Instead it starts each ``TX_CTRL`` write 68 samples ahead of the sample 0 of its frame.
The execute then falls 18 to 21 core cycles ahead of that sample 0 (seen in development
runs of seeds 1 and 5 that printed the register), so the ring's jitter of a few cycles
cannot move the write into another frame. With a lead of 40 samples the execute fell in the frame itself
and the run failed as it should, with frames 12, 28 and 42 differing (96 mismatches).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/sfb_eco1.toml --only design,bench``
     - ``PASS design 14 of 14``, ``PASS bench 19 of 19`` (twelve runs, 28 s)
   * - ``signoff run signoff/sfb_eco1.toml --only coverage,mutants``
     - lines 99.7 % (1617 of 1622), branches 99.3 % (911 of 917), mutants 28 of 30 and 20 of 20
       in control logic, both ``PASS``
   * - ``+test=registers`` alone, simulator, patched RTL
     - ``1454 checks, 0 mismatches``, ``BENCH PASS``
   * - ``+test=inhibit`` with the released WOLA (ports added, no blanking)
     - ``2581 checks, 902 mismatches``, ``BENCH FAIL``

At this point a write while the data path waits for a strobe or during a clock switch, a set
and a clear in consecutive frames, and writes one or two cycles ahead of a sample 0 were
covered by the model check alone. The next section adds all but the consecutive frames to the
top-level bench. The two surviving mutants (``u_bins.bank_1_q`` inverted
and a bit of ``error_sum_s2`` in the loops) lie outside the change. The mutant that holds
``blank_now`` off sample 0 is caught by the inhibit run. The four-state and gate-level runs of the
new test have not been made.

Inhibit boundaries at the top level
-----------------------------------

The ``inhibit`` run now covers the boundary cases of the transmit inhibit in its second case,
``inhibit_2``, which follows the core reset of ``inhibit_1``. We kept them in the same run
because the sign-off allows twelve runs and the list already holds twelve. The case carries
the model's unblanked samples of 240 frames, and the bench keeps its own list of TX_CTRL
changes. Each change starts at the sample that the model's ``write_sample`` gives, and a frame
is expected all zero when the last change at or before its sample 0 is a set. Every other frame
must equal the model.

The sign-off's design check forbids a bench that looks inside the design, so the bench
predicts the execute cycle from its own clocks. It takes the ring edge that samples byte 6,
counts three ring edges to the request and then four core edges, and skips any ring edge whose
request would fall within 0.1 ns of a core edge. It starts a write at the first ring edge
whose execute lands the wanted number of cycles ahead of a sample 0. The steps are:

- a set while the data path waits for its first strobe after the core reset
- a clear and a set executed 2, 1 and 0 cycles ahead of a sample 0, each followed by a read of
  ``STATUS``
- a clear, then a set and a clear as close together as the ring allows
- a clock switch to ``samp_b`` with a set while the output is held, and a switch back with a
  clear while held

The ring node takes one request at a time, so the closest set and clear we reach execute
about 100 cycles apart. Frames 64 to 66 are blanked in that step. A set and a clear in truly
consecutive frames is still covered by the model check alone.

The output of a clock switch pauses within a frame (after sample 2354 and 2674 in this run),
because the data path stops at its own frame end and the output lags it by 112 cycles. A write
during the hold therefore applies from the next sample 0 of the output, frames 74 and 84 here.
After a start, frames 0 to 3 are silent and frames 4 and 5 nearly so while the history fills.
The set made while waiting therefore shows in the samples from frame 4 on and in ``STATUS[4]``,
which reads 0 before the start and 1 at frame 2. The generator refuses the
case if a later frame starts or ends with a zero sample, because such a frame could hide a
blanking that is one sample early or late.

We checked the prediction once against the register file's ``execute_q`` in a development copy
of the bench with a probe, which is not committed. All nine aimed writes executed in the
predicted cycle.

.. list-table::
   :header-rows: 1

   * - Write
     - Predicted execute
     - Probe
     - First frame changed
   * - clear, lead 2
     - sample 254
     - 224 + 30
     - 8
   * - set, lead 2
     - 542
     - 512 + 30
     - 17
   * - clear, lead 1
     - 767
     - 736 + 31
     - 25
   * - set, lead 1
     - 1055
     - 1024 + 31
     - 34
   * - clear, lead 0
     - 1440
     - 1408 + 32
     - 46
   * - set, lead 0
     - 1696
     - 1664 + 32
     - 54
   * - clear, lead 2
     - 1918
     - 1888 + 30
     - 60
   * - set, closest
     - 2028
     - 2016 + 12
     - 64
   * - clear, closest
     - 2134
     - 2112 + 22
     - 67

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco-sources``, then ``signoff run signoff/sfb_eco1.toml --only design,bench``
     - ``PASS design 14 of 14``, ``PASS bench 19 of 19`` (twelve runs, 27 s)
   * - ``+test=inhibit``, simulator, patched RTL
     - ``9570 checks, 0 mismatches``, ``BENCH PASS``
   * - ``+test=inhibit`` with a WOLA copy that blanks each sample by the decision of the
       frame before (one sample late)
     - ``9570 checks, 14 mismatches``, ``BENCH FAIL``
   * - ``+test=inhibit`` with a WOLA copy that decides on INHIBIT one cycle late (a write two
       cycles ahead applies a frame later)
     - ``9570 checks, 96 mismatches``, ``BENCH FAIL``
   * - ``+test=inhibit`` with seeds 2, 3, 4, 5, 7 and 11, patched RTL
     - ``0 mismatches``, ``BENCH PASS`` each, and the probe agrees with all nine predictions
       for seed 5

With the one-sample-late copy every mismatch is sample 0 of a frame where the blanking changes, three in
``inhibit_1`` (frames 12, 28 and 42) and eleven in ``inhibit_2`` (frames 8, 17, 25, 34, 46, 54,
60, 64, 67, 74 and 84). For example::

   MISMATCH case inhibit_2 sample 256 (frame 8, n 0): if_i 0 if_q 0, expected -196 -178
   MISMATCH case inhibit_2 sample 544 (frame 17, n 0): if_i -1322 if_q -881, expected 0 0

With the decision one cycle late, inhibit_1 still passes because its writes execute about 20
cycles ahead of a sample 0. Only the three writes aimed two cycles ahead fail, each with a
whole frame of 32 samples (frames 8, 17 and 60)::

   MISMATCH case inhibit_2 sample 256 (frame 8, n 0): if_i 0 if_q 0, expected -196 -178
   case inhibit_2, all 7680 samples compared, 96 differ (first 256, last 1951)

Still unchecked: the aimed writes run on ``samp_a`` alone and only for the seed of the run,
so the fifth-edge case of the crossing is never reached in simulation without delays. The
coverage, mutant, four-state and gate-level runs have not been repeated with the new steps.
The bench took 35 s in a first sign-off run while two simulator builds shared the machine,
and 27 s alone, so its 40 s budget is tight when the machine is loaded.

WOLA unit bench
---------------

The WOLA unit bench of revision 1 drives ``tx_inhibit`` directly, so it reaches the cases
that a ring write cannot, sets and clears in consecutive frames among them. It is a patch on
the released unit bench, ``eco/wola_tb.patch``. ``make eco-unit-wola`` copies the bench and
its file list to ``build/eco1/unit``, applies the patch, points the list at the patched RTL
and the patched bench, and runs the released unit rule there. It passes only on the bench's
``UNIT PASS`` with exit status 0, and ``make check`` runs it after ``eco-xsim``.

The bench keeps every released check. A frame is blanked when ``tx_inhibit`` was 1 in the
cycle before its sample 0 appears at the output. Every sample of a blanked frame must be 0,
every other sample must equal the overlap-add sum, and ``if_valid``, ``if_frame`` and the
latency are checked as before. ``tx_blank`` is compared in every checked cycle with the
blanking of the last sample 0 at the output. The bench also keeps a plan of the blanked
frames, worked out by hand, and reports a frame whose decision differs from it. It refuses a
change of the blanking beside a sample that is 0 in the reference, since such a sample could
hide blanking that is one sample off.

Sample 0 of frame t is loaded into the output register at the clock edge of input pair
(t, 8). The 48 frames of the released stream carry these changes:

.. list-table::
   :header-rows: 1

   * - Case
     - Changes (frame, pair)
     - Blanked
   * - at the pair that becomes sample 0, and one cycle either side
     - set (6, 0), clear (7, 31), set (9, 1), clear (10, 0)
     - 6, 7 and 9
   * - one cycle ahead of the load of sample 0, at it and one cycle after it
     - set (11, 7), clear (12, 8), set (15, 8), clear (16, 9), set (19, 9), clear (20, 9),
       set (22, 7), clear (23, 7), set (25, 8), clear (26, 7)
     - 11, 15, 16, 20, 22 and 25
   * - set and clear in consecutive output frames
     - set (41, 8), clear (42, 8), set (43, 9), clear (44, 9), and the pairs above
     - 41 and 44
   * - set and clear inside one output frame
     - set (28, 9), clear (29, 8)
     - none
   * - ``run`` low for 6 cycles before the load of sample 0 of frames 31, 33, 34 and 38
     - set (30, 8) and cleared during the wait of 31, set and cleared during the wait of 33,
       set (34, 8) in the first cycle after the wait and clear (35, 8), set during the wait
       of 38 and clear (39, 9)
     - 30, 34, 38 and 39
   * - left set at the end, then a core reset
     - set (46, 0)
     - 46 and 47

A change at the pair that becomes sample 0 comes 8 cycles ahead of the decision, so all
three positions around it blank the same frame. A change in the cycle of the load or one
cycle ahead of it applies to that frame, and one a cycle later applies from the next. For the
reset, ``rst_n`` falls while ``tx_inhibit`` and ``tx_blank`` are 1, and ``tx_inhibit`` stays 1
until ``rst_n`` rises, so only the WOLA's own reset can clear the blanking. ``tx_blank`` must
be 0 within 1 ns. The whole stream then plays again from frame 0 with ``tx_inhibit`` low and
must be unblanked.

To see the check fail, we ran it on a scratch copy of the patched ``sfb_wola.sv`` in the build
folder, restored afterwards by applying the RTL patch again.

.. list-table::
   :header-rows: 1

   * - WOLA
     - Result
   * - patched RTL, ``UNIT_SEED`` 1, 2 and 3
     - ``17 frames blanked, 25 changes of the blanking``, ``0 errors``, ``UNIT PASS``
   * - output data blanked by ``blank_q`` (one sample late)
     - 25 errors, ``UNIT FAIL``, exit 2
   * - ``blank_frame`` ignores ``stage_first`` (follows ``tx_inhibit`` in every sample)
     - 522 errors, ``UNIT FAIL``, exit 2
   * - ``blank_q`` kept through the reset
     - 35 errors, ``UNIT FAIL``, exit 2

With the one-sample-late copy each error is sample 0 of a frame where the blanking changes,
one for each of the 25 changes::

   2250000: frame 6 sample 0: got (-11577, -8995), expected (0, 0)
   2890000: frame 8 sample 0: got (0, 0), expected (15236, -5092)

The copy that ignores ``stage_first`` blanks from the middle of a frame and fails both the
sample and the ``tx_blank`` checks::

   2170000: frame 5 sample 24: got (0, 0), expected (9706, 7744)
   2170000: tx_blank 1 after 185 samples, expected 0

The copy without the reset of ``blank_q`` reads X on ``tx_blank`` before the first sample 0
of the first run, and after the reset it keeps 1::

   16212000: tx_blank 1 if_valid 0 in reset
   16260000: tx_blank 1 after 0 samples, expected 0

Still unchecked: the bench runs one overlap factor (6) and the spectra of one bench seed. The
changes are placed on input pairs, so the plan assumes that no wait falls between pair (t, 0)
and the load of its sample 0 other than the ones it makes. A wait within a clock switch and
the ring's timing of a write are outside the unit and remain with the top-level bench. The
coverage, mutant, four-state and gate-level runs do not include this bench.
