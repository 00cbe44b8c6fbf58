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

Unchecked at the top level: a write while the data path waits for a strobe or during a
clock switch, a set and a clear in consecutive frames, and writes one or two cycles ahead
of a sample 0. The model check covers these. The two surviving mutants (``u_bins.bank_1_q`` inverted
and a bit of ``error_sum_s2`` in the loops) lie outside the change. The mutant that holds
``blank_now`` off sample 0 is caught by the inhibit run. The four-state and gate-level runs of the
new test have not been made.
