KEY: the build record's key for the two half products
======================================================

Revision 1's sign-off leaves one row open: the equivalence check stops on 14
registers of ``u_wola.g_term[0].u_mult_q`` (``lower_product`` and
``upper_product`` bits 10 to 16). The second attempt (runs ECO4, EQ1 and S10)
built the patched synthesis after release 1.1's build record. The synthesis
followed 162 of 164 operators, and the two it did not follow were this
multiplier's half products. It built them anew in the form of the twin
``u_mult_i``. This record is the third attempt. It reads the record's key field
by field, finds what moves it, and tries the fixes that the key allows.

All trials are made by ``make eco-key-trials`` (``flow/key_trials.py``,
``tools/synth_trial.tcl``) at ``THREADS=8``. Each trial is a copy of the
released or the patched sources, or of the constraints, with one named change.
It is built by the release's synthesis script after release 1.1's build record,
and writes its own record. The figures below come from that target on commit
``839c351`` (``build/eco1/key_trials/table.txt``).

The record's lines, field by field
----------------------------------

The manual says the record holds "times, prices, loads and forms, which shape
an operator and can't change its values, which of several covers with cells
stood, and the polarities". It also says that a synthesis built after the
record follows the operators "where they are the same and lead to the same
registers and ports", and its note counts the others as "new, changed, or lead
elsewhere". The manual does not name the fields. The reading below comes from
the manual where it says so and from the trials everywhere else.

These are release 1.1's two lines for the half products of
``g_term[0].u_mult_q`` (lines 143 and 144 of
``build/eco1/release_synth/build_record.txt``)::

  8a4bc870884cb08d e97174937259e19  12 / 3fa0ddc9 47110ffc 3f800000 / 447bf54f*10 4468944d*7 / 46004480*17 / 4*10 1*7 /
  4fea32d5cb1224c9 868d6ce16e4e69a9 12 / 3fa0ddc9 47110ffc 3f800000 / 447bf54f*10 4468944d*7 / 46004480*17 / 4*10 1*7 /

These are the patched build's two lines, as written after the patched synthesis
built after the record (trial ``patched``, lines 66 and 67; ECO4's build)::

  7c008932ec20efad 910bb26b3679901f 10 / 41679527 47110ffc 3f800000 / 447bf54f*10 4468944d*7 / 46004480*17 / 4*10 1*7 /
  30cfc022e56cf74d c45e37c8fa07ef73 10 / 41679527 47110ffc 3f800000 / 447bf54f*10 4468944d*7 / 46004480*17 / 4*10 1*7 /

Apart from their keys, the two lines of each build are alike. The record does
not say which one is the upper half product and which the lower.

.. list-table:: Fields of an operator line
   :header-rows: 1

   * - Field
     - Release 1.1
     - Patched
     - What it holds
   * - 1, first key (64 bits)
     - ``8a4bc870…``, ``4fea32d5…``
     - ``7c008932…``, ``30cfc022…``
     - What the operator computes, from what. Trial ``rename_coef`` renames
       the register that feeds the half products, and all 48 half products
       change this field alone. Trial ``rename_products`` renames the half
       product registers, and the 24 sums of halves that read them change this
       field alone. The synthesis still follows an operator whose first key
       moved: ``rename_coef`` follows 164 of 164. Made-up names do not enter
       it (see the trials with names by content).
   * - 2, second key (64 bits)
     - ``e97174937259e19``, ``868d6ce16e4e69a9``
     - ``910bb26b…``, ``c45e37c8…``
     - Where the operator leads. In ``rename_products`` the 48 half products
       change it, together with the first key. It decides whether the
       synthesis follows an operator. In every trial the synthesis' own count
       (its note) equals the number of lines whose second key is one of the
       release's. The one exception is the diagnostic trial, which follows a
       record other than the release's.
   * - 3, cover
     - 12
     - 10
     - "Which of several covers with cells stood" (manual). Both builds give 12
       when each is built without a record. A build after the record writes 10
       on the operators it built anew. Other lines hold 2 or 1.
   * - 4, price of time (32-bit float)
     - 1.2568 (``3fa0ddc9``)
     - 14.474 (``41679527``)
     - The manual lists prices. By the trials, a price is the record's largest
       price divided by the number of alike operators that the synthesis plans
       together: 28.906 / 23 in the release, and 28.948 / 2 in the patched
       build. In the release, the 48 half products of the 24 multipliers stand
       2 at 1/1 (``u_mult_i`` of term 0) and 46 at 1/23. In the patched build
       they stand 4 at 1/2 (``u_mult_i`` and ``u_mult_q`` of term 0) and 44 at
       1/22. A change of the constraints scales every price by one factor and
       moves no line between classes (trial ``core_uncertainty``).
   * - 5 and 6
     - 37135.98, 1.0
     - the same
     - The same on every line in every trial. They are not read further.
   * - input times
     - 16 at 1007.8 ps, 7 at 930.3 ps
     - the same
     - Arrival times of the 23 inputs: the 16 coefficient bits and the 7 sample
       bits. Each value is a float in hexadecimal, and the count after ``*`` is
       in hexadecimal too.
   * - output times
     - 23 at 8209.1 ps
     - the same
     - Required times of the 23 outputs. Unconstrained outputs read
       ``7f800000`` or ``7149f2ca`` on other lines.
   * - loads
     - 4 on 16 inputs, 1 on 7
     - the same
     - The manual lists loads. The counts fit the readers of each input: a
       coefficient bit feeds the four half products of its term, and a sample
       bit feeds one.

The record ends with one line, ``cover 1d05fca8762953f7 1 4``. It is the same
in every trial and is not read further.

Of the two lines, then, every field changed except the times and the loads.
Both key fields changed. The second key decides whether the synthesis follows
an operator, and it changed even though the operator leads to the same
registers. The price class changed as well, from 1/23 to 1/2, so the patched
build plans the multiplier together with its twin.

What moves the key
------------------

.. list-table:: Trials (``build/eco1/key_trials/table.txt``)
   :header-rows: 1

   * - Trial
     - Text or setting
     - Followed
     - Moved (first only, second only, both)
     - Price classes of the moved lines
   * - release
     - the released sources
     - 164 of 164
     - 0, 0, 0
     - —
   * - release_names_by_content
     - as release, with made-up names numbered by content
     - 164 of 164
     - 0, 0, 0
     - —
   * - patched
     - revision 1's patch
     - 162 of 164
     - 0, 0, 2
     - 1/2 ×2
   * - patched_names_by_content
     - as patched, with made-up names numbered by content
     - 162 of 164
     - 0, 0, 2
     - 1/2 ×2
   * - ring_only
     - the ring node's part alone (ID value)
     - 164 of 164
     - 0, 0, 0
     - —
   * - ring_register
     - one more register on the ring clock, read back with CLK_SEL
     - 164 of 164
     - 0, 0, 0
     - —
   * - regfile_only
     - the register file's part alone (STATUS[4] tied low, the release WOLA)
     - 162 of 164
     - 0, 0, 2
     - 1/2 ×2
   * - wola_only
     - the WOLA's part alone (its inhibit from the FILL_EN register)
     - 162 of 164
     - 0, 0, 2
     - 1/2 ×2
   * - no_if_i_gate
     - the patch without the blanking gate of IF I
     - 160 of 164
     - 0, 0, 4
     - 1/2 ×2, 1/3 ×2
   * - no_if_q_gate
     - the patch without the blanking gate of IF Q
     - 160 of 164
     - 0, 0, 4
     - 1/2 ×2, 1/3 ×2
   * - no_gates
     - the patch without both blanking gates
     - 160 of 164
     - 0, 0, 4
     - 1/2 ×2, 1/3 ×2
   * - regfile_hit
     - one more decode register in the register file, in its mapped term
     - 160 of 164
     - 0, 0, 4
     - 1/2 ×2, 1/3 ×2
   * - regfile_hit_renamed
     - as regfile_hit, with the register named ``zz_hit_tx_q``
     - 160 of 164
     - 0, 0, 4
     - 1/2 ×2, 1/3 ×2
   * - regfile_constant
     - one constant of the register file: ADDR_LOOP 0x03 made 0x05
     - 162 of 164
     - 0, 0, 2
     - 1/2 ×2
   * - core_uncertainty
     - constraints only: core setup uncertainty 0.271 made 0.371 ns
     - 164 of 164
     - 0, 0, 0
     - —
   * - rename_products
     - the half product registers renamed (all 24 multipliers)
     - 116 of 164
     - 24, 0, 48
     - 1/1 ×2, 1/23 ×46, 1/24 ×24
   * - rename_coef
     - the coefficient register that feeds the multipliers renamed
     - 164 of 164
     - 48, 0, 0
     - 1/1 ×2, 1/23 ×46
   * - patched_rekeyed
     - diagnostic: the patch after a copy of release 1.1's record in which the
       two moved keys are set to the patched ones
     - 164 of 164
     - 0, 0, 2 (against the release's record)
     - 1/23 ×2

In every trial in which the operators of ``g_term[0].u_mult_q`` moved, the two
moved lines are that multiplier's half products, with both keys changed and the
price class at 1/2. Some trials also move two lines of class 1/3, with 57
inputs and 29 outputs, which are not half products. The shift follows these
rules:

- Every change of logic in the core clock domain that was tried shifts it,
  even one that shares no logic with the WOLA. Each half of the patch does (``regfile_only``,
  ``wola_only``), and so do a single decode register (``regfile_hit``) and a
  single constant of the register file's address decode
  (``regfile_constant``).
- The names of the new registers do not matter (``regfile_hit_renamed``).
- Changes on the ring clock do not shift it (``ring_only``, ``ring_register``).
- A change of the constraints alone does not shift it (``core_uncertainty``).
- The blanking gates do not follow a pattern. With both gates, two operators
  move. With one gate or none, four move.

So the key does not follow where the patch's text lies. By the price field,
it moves together with the set of alike operators that the synthesis plans
together, and that set rests on the logic of the whole core clock domain. For ``g_term[0].u_mult_q`` the set sits
at a tipping point: the multiplier shares its coefficient register with
``u_mult_i``, which carries the latest path of release 1.1's estimate (run
ECO4).

A fault of the synthesis tool
-----------------------------

The synthesis calls an operator new even though it is the same and leads to
the same registers and ports, which goes against its own manual. The smallest
case found is trial ``regfile_constant``. It changes one constant in the
register file's address decode (``ADDR_LOOP`` from 0x03 to 0x05), in a module
that shares no logic with the WOLA. The text of the two half products is
unchanged, and so are the registers that feed them and the registers they load.
Still, the synthesis follows 162 of 164 operators, and the two it calls new are
exactly these half products. Their second key moves, although trial
``rename_products`` shows that this key carries the registers an operator loads
and those registers are unchanged.

The diagnostic trial ``patched_rekeyed`` goes a step further. It is not a build
of revision 1, and its record was edited by hand. In a copy of the release's
record, the two moved keys were set to the ones that the patched text gives.
The synthesis then reports all 164 operators followed, yet ``make
eco-key-trials`` shows that it still builds ``g_term[0].u_mult_q`` in its
twin's form at the cells stage
(``build/eco1/key_trials/rekeyed_cones.txt``)::

  stage cells: 24 multipliers, 1 built otherwise
    otherwise u_wola.g_term[0].u_mult_q: 1378 cells ($alu:2 $and:607 $fa:88 $not:665 $or:4 $xor:12)
              against 415 cells ($alu:2 $and:224 $fa:160 $not:29)

So a matching key would not be enough either. The form of this multiplier
follows the set that the synthesis plans it with, and not the record's line.

The fix at that cause
---------------------

Two fixes would leave release 1.1's synthesis and its outputs as they are: a
setting of the synthesis that keeps the key, or a change of the patch's text
that keeps its function and is aimed at the cause. Neither exists for this
cause:

- **Setting.** The manual's one setting for made-up names numbers them by
  content. It leaves the release's record as it was, keys included
  (``release_names_by_content``: 164 of 164 pairs kept), and the patch still
  moves the same two keys (``patched_names_by_content``: 162). The manual names
  no setting that fixes the sets of alike operators or orders the record by
  content.
- **Text.** The key moved with every change of logic in the core clock domain
  that was tried, wherever it lay and whatever its names. A single constant is enough. The
  patch's logic has to be in that domain: the TX_CTRL register sits in the
  register file, and the blanking sits at the IF output. Logic that the
  trials leave alone (on the ring clock) cannot carry revision 1's function.
  Any other spelling of the patch would be a new draw of the same planning,
  and draws are not allowed (no sweep of seeds, efforts or tries).
- **Key alone.** Even with the keys set by hand, the multiplier is built in
  the twin's form (``patched_rekeyed``).

As many operators follow as the cause allows: 162 of 164, the build of run
ECO4. No new reference was built, so there is no new patched synthesis to judge.

Sign-off
--------

Run EQ2 tried the tool row again with the machine's sign-off (1.6d). It is
``signoff run signoff/sfb_eco1.toml --only equiv`` on revision 1 as released:
ECO3's layout, final DEF ``3770e826…``, against the patched synthesis without
the record (``487dbe4b…``). It ran in the working folder at ``d66dee3``, whose
build holds that layout and that synthesis (both hashes checked before the run).
The result was OPEN after 1,268 s, with 5 of 6 items passed. ``points.txt``
lists the same 14 registers, all of one multiplier::

  undecided registers u_wola.g_term[0].u_mult_q.lower_product[10]
  ...
  undecided registers u_wola.g_term[0].u_mult_q.upper_product[16]

The whole configuration was not run again. No new reference or layout exists,
and S9 (ECO3, release 1.2) and S10 (ECO4) stand.

Result
------

- The key, read: both key fields of the two lines changed. The second key
  decides whether the synthesis follows an operator, and it moves together
  with the set of alike operators that the synthesis plans together. Every
  logic change tried in the core clock domain, down to one constant, moves
  that set. This is a fault of the synthesis tool against its manual, shown by
  ``regfile_constant``.
- The fix at that cause: not available. At best 162 of 164 operators follow.
  No setting keeps the key, no aimed change of the text exists, and a
  matching key would not give the release's form.
- Sign-off: open. The equivalence row stays open on the same 14 registers of
  ``g_term[0].u_mult_q`` after three attempts: the released pair (ECO2 to S9),
  the synthesis after the record (ECO4, EQ1, S10), and this record with EQ2.
  Revision 1 stays ECO3, and no release 1.3 is made.
