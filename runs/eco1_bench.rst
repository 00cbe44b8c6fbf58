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
