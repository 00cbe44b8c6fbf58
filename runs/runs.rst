Runs
====

Every run is at full size, OVERLAP 6, on the floorplan of the plan. Slack is
at ss 100C 1.60 V with 5 % OCV and 10 % on the SRAMs, hold also at ff. The
flow's own reports are the source until the sign-off row.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS mode A / B / shift (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - P1
     - ``1725c17`` RTL, ``f7002b2`` flow
     - placement and repair
     - +0.530 / +2.188 / +1.916
     - 0
     - not repaired before the tree
     - none (estimate routable)
     - not routed
     - 0.912 synthesized, 54.6 % of placeable area
   * - R1
     - ``73570c9``
     - detailed route, fill, ECO stage; GDS merge failed
     - -0.005 / -0.428 / +1.622
     - -0.005 / -0.428 / 0
     - +0.112 (A, ff); shift -1.802 (ss), -0.708 (ff), TNS -44.6
     - none
     - 0 router violations (sign-off S1)
     - 1.329 placed, 126,392 instances
   * - S1
     - ``73570c9`` layout of R1
     - whole sign-off
     - +0.097 / -0.357 / +1.654
     - -0.357 (mode B, one endpoint)
     - shift -1.850 (ss), 42 endpoints
     - none
     - routing check clean; drc and lvs not run (no GDS)
     - placement check passed
   * - R2
     - ``30579f7`` before the branch buffers moved
     - ECO and hand-off views; clock report failed
     - +0.055 / +1.555 / +0.922
     - 0
     - +0.116 / +0.116 / +0.123 (ff)
     - none
     - 0 router violations
     - not recorded
   * - R3
     - ``30579f7``
     - GDS and hand-off views
     - +0.033 / +1.786 / +1.373
     - 0
     - +0.115 / +0.115 / +0.023 (ff)
     - none
     - 0 router violations
     - 1.341 placed (sign-off S2)
   * - S2
     - ``30579f7`` layout of R3
     - whole sign-off
     - +0.244 / +1.997 / +1.389
     - 0
     - +0.120 / +0.120 / +0.018 (ff)
     - none
     - drc, lvs and routing pass
     - 1.341 placed
   * - E1 to E3
     - tree trials on R3's placement
     - global route
     - +0.251 / +0.272 / +0.334 (mode A only)
     - 0
     - not judged
     - none
     - not routed
     - not recorded
   * - R4
     - scan_en free, input buffers, chain ends
     - hand-off views
     - +0.080 / +0.605 / +2.051
     - 0
     - +0.116 / +0.116 / +0.125 (ff)
     - none
     - 0 router violations
     - not recorded
   * - R5
     - test_mode free in the placement repair
     - hand-off views
     - -0.915 / +0.838 / +1.580
     - -2.596 (A)
     - +0.118 / +0.118 / +0.129 (ff)
     - none
     - 0 router violations
     - not recorded
   * - R6
     - R5 with three ECO rounds
     - hand-off views; stopped
     - -3.415 / -1.662 / +1.580
     - -16.238 / -7.473 / 0
     - +0.118 / +0.118 / +0.129 (ff)
     - none
     - 0 router violations
     - not recorded
   * - R7
     - test_mode free in the tree repair, one ECO round
     - hand-off views
     - +0.157 / +1.794 / +1.159
     - 0
     - +0.086 / +0.086 / -0.014 (ff)
     - none
     - 0 router violations
     - not recorded
   * - R8
     - ``ba41b04``
     - GDS and hand-off views
     - +0.158 / +1.794 / +1.158
     - 0
     - +0.117 / +0.117 / +0.122 (ff)
     - none
     - 0 router violations
     - see S3
   * - S3
     - ``ba41b04`` layout of R8
     - whole sign-off
     - +0.329 / +1.810 / +2.544
     - 0
     - +0.102 / +0.102 / +0.116 (ff)
     - none
     - 4 npc.2 markers; lvs and routing pass
     - 1.364 placed
   * - R9
     - ``7732342``
     - GDS and hand-off views
     - +0.158 / +1.791 / +1.157
     - 0
     - +0.117 / +0.117 / +0.159 (ff)
     - none
     - 0 router violations
     - see S4
   * - S4
     - ``7732342`` layout of R9
     - whole sign-off, recorded
     - +0.329 / +1.803 / +2.542
     - 0
     - +0.134 / +0.134 / +0.141 (ff)
     - none
     - 1 npc.2 marker; lvs and routing pass
     - 1.368 placed
   * - R10
     - ``8d9614c``
     - GDS and hand-off views
     - +0.158 / +1.791 / +1.157
     - 0
     - +0.117 / +0.117 / +0.159 (ff)
     - none
     - 0 router violations; DRC in run D1
     - 1.368 (S4, 6 cells moved)
   * - D1
     - ``8d9614c`` layout of R10
     - sign-off DRC alone
     - not run
     - not run
     - not run
     - none
     - drc passes
     - not recorded
   * - Q1
     - ``d7ec2c4`` RTL on the layout of R10
     - sign-off ``rtl`` check alone
     - not run
     - not run
     - not run
     - none
     - not run
     - not recorded (netlist of R10)
   * - M1
     - ``d7ec2c4`` RTL
     - sign-off bench, coverage and mutants
     - not run
     - not run
     - not run
     - none
     - not run
     - not recorded (sources only)
   * - A1 to A4
     - tree attempts on R10's placement (``2fc95bb`` to ``ae8f4cc``)
     - tree stage, global route for A3 and A4
     - +0.049 (A4, mode A, global route)
     - 0
     - not judged
     - none
     - not routed
     - 1.390 at global route (A4)
   * - R11
     - ``2fc95bb``, trunk A3
     - GDS and hand-off views
     - -1.233 (A)
     - -6.011 (A)
     - +0.120 (ff)
     - none
     - 0 router violations
     - not recorded
   * - R12
     - ``c6d317b``, four early branches
     - GDS and hand-off views
     - -2.673 / -0.920 / +1.786
     - -13.953 / -0.920 / 0
     - +0.123 / +0.123 / +0.175 (ff)
     - none
     - 0 router violations
     - not recorded
   * - R13
     - ``ae8f4cc``, trunk A4
     - GDS and hand-off views
     - -0.020 / +1.133 / +1.639
     - -0.030 / 0 / 0
     - +0.122 / +0.122 / +0.177 (ff)
     - none
     - 0 router violations
     - 1.390 at global route
   * - R14
     - R13 with a clock ECO (not committed)
     - GDS and hand-off views
     - -0.044 / +1.133 / +1.639
     - -0.081 / 0 / 0
     - +0.122 / +0.122 / +0.177 (ff)
     - none
     - 0 router violations
     - not recorded
   * - R15
     - ``e2d818a``
     - GDS and hand-off views
     - +0.136 / +1.429 / +1.721
     - 0
     - +0.123 / +0.123 / +0.177 (ff)
     - none
     - 0 router violations
     - 1.417 at global route
   * - R16
     - ``1732845``, R15 with the trunk nets renamed, clean checkout
     - GDS and hand-off views; sign-off stopped (electrical failed)
     - +0.136 / +1.429 / +1.721
     - 0
     - +0.123 / +0.123 / +0.177 (ff)
     - none
     - 0 router violations
     - 1.417 at global route
   * - R17
     - ``8dcfc82``, clean checkout (release layout)
     - GDS and hand-off views
     - +0.390 / +1.135 / +1.521
     - 0
     - +0.123 / +0.123 / +0.177 (ff)
     - none
     - 0 router violations
     - 1.423 at global route
   * - S5b
     - ``8dcfc82`` layout of R17 (S5a on R16 was stopped)
     - whole sign-off, not recorded
     - +0.390 / +1.135 / +1.521 (flow); slack passed
     - 0
     - +0.123 / +0.123 / +0.177 (flow); slack passed
     - none
     - 1 npc.2 marker; lvs and routing pass; electrical and clocks failed
     - see R17
   * - R18 to R21
     - ``386cf4a`` to ``7e092f5``, shift ECO and branch buffer trials
     - GDS and hand-off views (R21: ECO stopped)
     - +0.293 / not recorded / +1.901 (R20)
     - 0
     - +0.115 / +0.115 / +0.125 (R20, ECO's view)
     - none
     - 0 router violations
     - not recorded
   * - R22
     - ``9bb7674``, clean checkout (release layout)
     - GDS and hand-off views
     - +0.296 / +0.610 / +1.901
     - 0
     - +0.125 / +0.125 / +0.175 (ff)
     - none
     - 0 router violations
     - 1.413 at global route; see S5
   * - R23
     - R22 with two ECO rounds (not committed)
     - GDS and hand-off views
     - not recorded
     - not recorded
     - not recorded
     - none
     - 0 router violations
     - not recorded
   * - S5
     - ``9bb7674`` layout of R22
     - whole sign-off, recorded
     - +0.349 / +0.540 / +1.945
     - 0
     - +0.120 / +0.120 / +0.157 (ff)
     - none
     - 1 npc.2 marker; lvs and routing pass; electrical failed (5 pins)
     - 1.384 placed, 131,969 instances
   * - E1
     - ``c22333f``, slew ECO stage on copies of R22's databases
     - slew stage and shift ECO only (runs/slew_eco.rst)
     - +0.296 / +0.610 / +1.901, unchanged
     - 0
     - +0.125 / +0.125 / +0.175, unchanged
     - none
     - 0 router violations
     - not recorded
   * - R24
     - ``3da04aa``, branch gates on the ports, npc.2 padding
     - routed, stopped at the hand-off views
     - not recorded
     - not recorded
     - not recorded
     - none
     - 0 close pairs
     - not recorded
   * - R25
     - ``5ecf316``, sample roots in the root row, slew stage
     - GDS and hand-off views
     - +0.178 / +1.931 / +0.741
     - 0
     - +0.118 / +0.117 / +0.046 (ff)
     - none
     - 0 router violations, 0 close pairs
     - not recorded
   * - R26
     - ``1b518e9``, combine inv_1, cluster balance
     - GDS and hand-off views
     - +0.236 / +1.989 / +1.313
     - 0
     - +0.119 / +0.119 / +0.119 (ff)
     - none
     - 0 router violations, 0 close pairs
     - not recorded
   * - R27
     - ``36507cb``, four middle taps
     - GDS and hand-off views
     - +0.248 / +1.881 / +1.096
     - 0
     - +0.118 / +0.118 / +0.118 (ff)
     - none
     - 0 router violations, 0 close pairs
     - not recorded
   * - R28
     - ``17d11da``, no tap delay cells, gates off the port nets for the builder
     - GDS and hand-off views
     - +0.226 / +1.979 / +1.202
     - 0
     - +0.120 / +0.120 / +0.120 (ff)
     - none
     - 0 router violations, 0 close pairs
     - see S6
   * - S6a
     - ``2a4a479`` (R28's flow, sample ports held in shift), clean checkout
     - whole sign-off, stopped before DRC, LVS and rtl ended
     - passed (slack check)
     - 0
     - passed (slack check)
     - none
     - electrical failed (samp_a and samp_b meet logic without a buffer); the
       other 24 checks that ended passed
     - not recorded
   * - R29
     - A5 with a clkbuf_8 at each sample port (not kept)
     - tree stage
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
   * - R30
     - ``d3f216b``, clean checkout, ``THREADS=8`` (release layout)
     - GDS and hand-off views
     - +0.398 / +0.746 / +1.056 (S6)
     - 0
     - +0.123 / +0.123 / +0.150 (S6, ff)
     - none
     - 0 router violations, 0 close pairs
     - 1.389 placed, 134,307 instances
   * - S6
     - ``d3f216b`` layout of R30
     - whole sign-off, recorded
     - +0.398 / +0.746 / +1.056
     - 0
     - +0.123 / +0.123 / +0.150 (ff)
     - none
     - SIGNOFF PASS, 30 checks; DRC, LVS, electrical, antenna and routing pass
     - 1.389 placed, 134,307 instances
   * - S6r
     - ``61575fc``, the build of S6, ``--release``
     - release bars
     - as S6 (record 20 of 20 within 2 %)
     - 0
     - as S6
     - none
     - SIGNOFF PASS, 31 checks; faults 5 of 5
     - as S6
   * - ECO1
     - revision 1 edit on the release 1.1 database (R30)
     - edit, repair of the edit's nets, detailed route, fill, GDS
     - -0.211 / +0.809 / +0.957
     - -0.348 (A)
     - +0.130 (ff)
     - none
     - 0 router violations, 0 antenna violations; frozen check passes
     - R30 and 465 added cells
   * - ECO2
     - ``c8b3bd0``, revision 1 made again on the release 1.1 database (R30)
     - proved edit, repair of the edit's nets, route, repair on the
       extraction, fill, GDS, views
     - +0.034 / +0.810 / +1.032
     - 0
     - +0.130 (ff)
     - none
     - 0 router violations, 0 antenna violations
     - R30, 129 cells added, 3 removed
   * - ECO2-S
     - layout of ECO2, ``signoff/sfb_eco1.toml``
     - whole sign-off
     - +0.103 (worst of all modes and corners)
     - 0
     - +0.123 (ff)
     - none
     - SIGNOFF FAIL: 27 passed; equiv undecided on one multiplier,
       ``nets_rerouted`` 1,191 of 313
     - as ECO2
   * - S7
     - ``1d4fe22``, clean checkout, both configurations, recorded
     - whole sign-off of R30 and of ECO2
     - R30: +0.398 / +0.746 / +1.056; ECO2: +0.103 (worst)
     - 0
     - +0.123 (ff), both
     - none
     - ``sfb`` SIGNOFF PASS, 30 checks; ``sfb_eco1`` SIGNOFF OPEN, 28 checks,
       equiv (tool row) and ``nets_rerouted`` open
     - R30; ECO2
   * - ECO3
     - ``30c4f8a``, revision 1 made again on the release 1.1 database (R30)
     - ``blank_frame`` RTL patch, median placement, edit routed with the
       release's wiring held, repair on the extraction, fill, GDS, views
     - +0.194 / +0.811 / +1.028
     - 0
     - +0.130 (ff)
     - none
     - 0 router violations, 0 antenna violations
     - R30, 181 cells added, 3 removed
   * - S8
     - ``30c4f8a``, clean checkout, both configurations, recorded
     - whole sign-off of R30 and of ECO3
     - R30: +0.398 / +0.746 / +1.056; ECO3: +0.156 (worst)
     - 0
     - +0.123 (ff), both
     - none
     - ``sfb`` SIGNOFF PASS, 30 checks; ``sfb_eco1`` 28 checks passed,
       goals pass (``nets_rerouted`` 407 of 581), equiv (tool row) open
     - R30; ECO3
   * - S8a
     - S8's build, sources at ``5828a9d``, not recorded
     - whole sign-off of ECO3 alone
     - +0.156 / +0.746 / +1.051
     - 0
     - +0.123 (ff)
     - none
     - ``sfb_eco1`` SIGNOFF OPEN, 30 checks; equiv (tool row) open; faults
       had nothing to judge
     - ECO3
   * - F1
     - ``7746e93`` on the ECO3 build of the working folder
     - ``--only faults`` of revision 1's configuration
     - not timed
     - not timed
     - not timed
     - none
     - 6 of 6 faults caught; the two release-only ones caught in an
       uncommitted copy (8 of 8)
     - ECO3
   * - S9
     - ``71b47e0``, clean checkout, both configurations, recorded; release 1.2
     - whole sign-off of R30 and of ECO3
     - R30: +0.398 / +0.746 / +1.056; ECO3: +0.156 / +0.746 / +1.051
     - 0
     - +0.123 (ff), both
     - none
     - ``sfb`` SIGNOFF PASS, 30 checks; ``sfb_eco1`` SIGNOFF OPEN, 30 checks
       with 6 of 6 faults, equiv (tool row) open
     - R30; ECO3
   * - EQ1
     - ``a908df1`` with the synthesis scripts of ``138b01b``, working folder
     - ``--only equiv`` of revision 1: ECO3's layout against the patched
       synthesis built after release 1.1's build record
     - not timed
     - not timed
     - not timed
     - none
     - equiv OPEN, the same 14 registers of ``u_wola.g_term[0].u_mult_q``,
       948 s
     - ECO3
   * - ECO4
     - ``49bd6c5``, ``ECO_FOLLOW_RELEASE=1``, on the release 1.1 database (R30)
     - revision 1 derived from the patched synthesis after the build record,
       ECO3's method, fill, GDS, views; not taken
     - +0.239 / +0.810 / +1.031
     - 0
     - +0.130 (ff)
     - none
     - 0 router violations, 0 antenna violations; our clock comparison
       fails by 11 to 12 ps at tt
     - R30, 169 cells added, 3 removed
   * - S10
     - ``49bd6c5``, ``ECO_FOLLOW_RELEASE=1``, working folder, not recorded
     - whole sign-off of ECO4
     - +0.317 / +0.746 / +1.054
     - 0
     - +0.123 (ff)
     - none
     - ``sfb_eco1`` SIGNOFF OPEN, 31 checks passed, 6 of 6 faults; equiv
       (tool row) open on the same 14 registers
     - ECO4
   * - KEY
     - ``839c351``, working folder, ``make eco-key-trials``
     - 17 synthesis trials of the build record's key on copies of the
       released and patched sources, and one diagnostic with the moved keys
       set by hand; no layout
     - not timed
     - not timed
     - not timed
     - none
     - the patch follows 162 of 164 operators; one constant of the register
       file moves the same two keys; with the keys set by hand 164 follow and
       ``g_term[0].u_mult_q`` is still built in its twin's form
     - none
   * - EQ2
     - ``d66dee3``, working folder with ECO3's build
     - ``--only equiv`` of revision 1 as released (ECO3 against the patched
       synthesis), the tool row tried again
     - not timed
     - not timed
     - not timed
     - none
     - equiv OPEN, the same 14 registers of ``u_wola.g_term[0].u_mult_q``,
       1,268 s
     - ECO3
   * - EQ3
     - ``1363180``, working folder, ``make equiv-revision1 THREADS=4``
     - proof of revision 2's RTL against revision 1's patched RTL of
       ``8fa4ea0`` (``REVISION`` set to 2), through netlists of the merged RTL,
       ``sfb_regfile`` proved alone from reset; no layout
     - not timed
     - not timed
     - not timed
     - none
     - PASS, 4 of 4 jobs EQUIVALENT, 1,427 s; fails with ``REVISION`` 1 kept
       and with the blanking at once (``runs/r2_equiv.rst``)
     - none
   * - V1
     - ``ffdb6b9`` and the bench commits after it, working folder
     - function sign-off of revision 2's merged sources: lock, design, bench,
       coverage, mutants and the planted faults; no layout
     - not timed
     - not timed
     - not timed
     - none
     - bench 19 of 19, coverage 99.7 % / 99.3 %, mutants 28 of 30, faults 9 of
       9 (``runs/r2_function.rst``)
     - none
   * - RB1
     - ``1f71065`` (release 1.1), a clone, ``make all``
     - release 1.1 rebuilt from an empty build folder
     - as S6
     - as S6
     - as S6
     - none
     - final DEF equal to release 1.1's (``b8e549c3...``); its LEF taken as
       release 1.1's abstract
     - R30
   * - R2-1 to R2-13
     - ``37defcc`` and the working folder before it
     - revision 2 from synthesis; see ``runs/r2_layout.rst`` for each run
     - -0.423 (R2-1) to +0.120 / +1.873 / +0.214 (R2-13)
     - 0 (R2-13)
     - +0.127 (R2-13)
     - 1 edge in R2-4; none from R2-7 on
     - 0 router violations; core tree misses insertion and skew at ss
     - 1.39 at global route, 55.5 % planned
   * - R2-14
     - ``37defcc``, make all and make check from an empty build folder
     - R2-13's flow committed; routed, views and clock reports
     - +0.120 / +1.873 / +0.214
     - 0
     - +0.127
     - none
     - 0 router violations; insertion 4.694 / 4.713 ns and skew 0.658 ns at
       ss (pending rows); held tap net slew 0.509 ns
     - 1.39 at global route, 55.5 % planned
   * - S11
     - ``0263502``, the build of R2-14, ``signoff run`` (not recorded)
     - whole sign-off of revision 2, for information
     - +0.238 (sign-off's worst)
     - 0
     - +0.125
     - none
     - SIGNOFF FAIL, 27 passed; electrical (0.540 ns slew on one tap net), rtl
       (306 registers, 25 SRAM inputs) and record failed
     - 1.371
   * - R2-16 to R2-21
     - ``41e52d6`` to ``66194f0`` on revision 2's RTL before the mends
     - the tree rebuilt: SRAM leaves and write pins on copies of their own,
       bins' copies of 100, four north-west taps, early stages of at most
       600 um (``runs/r2_layout.rst``)
     - +0.111 / +1.864 / +0.996 (R2-20)
     - 0
     - +0.123
     - none
     - 0 router violations; core tree met: 4.397 / 4.413 ns, skew 0.447 ns
     - as R2-14
   * - R2-22 to R2-34
     - the mended RTL (``985a1bc`` on), working folders
     - placements and trees of the mended RTL (``runs/r2_mends.rst``)
     - -3.009 (R2-22c) to +0.046 / +0.847 (R2-32)
     - 0 (R2-32)
     - +0.125 (R2-32)
     - up to 132,737 tracks over 115 % at global route (R2-31)
     - core insertion 4.615 to 5.31 ns over the runs
     - 1.39 at global route
   * - R2-35
     - ``a2c89e3``, make all from an empty build folder
     - the mended RTL; routed, views and clock reports
     - +0.046 / +0.847 / +0.778
     - 0
     - +0.125
     - none
     - 0 router violations; insertion 4.665 / 4.692 ns and skew 0.619 ns at ss
       (pending row); no held net over the limit
     - 1.401 (S13)
   * - S12, S13
     - ``571421b`` and ``c378dae``, the build of R2-35, ``signoff run`` (not
       recorded)
     - whole sign-off of the mended revision 2, for information
     - +0.235 (sign-off's worst)
     - 0
     - +0.125
     - none
     - S12 SIGNOFF FAIL (faults on a run's name, rtl); S13 SIGNOFF OPEN, 27
       passed, rtl (tool rows), electrical (two pins, 0.516 and 0.501 ns) and
       record open (``runs/r2_mends.rst``)
     - 1.401
   * - RTL8
     - the build of R2-35, ``signoff run --only rtl`` at patience 8
     - the sign-off's register check alone
     - not timed
     - not timed
     - not timed
     - none
     - PASS, 7 of 7 items, 19,640 of 20,758 registers proved, 804 of 804 SRAM
       inputs (``runs/r2_mends.rst``)
     - none
   * - S14
     - ``f89f647``, the build of R2-35, ``signoff run`` at patience 8 (not
       recorded)
     - whole sign-off of the mended revision 2, for information
     - +0.235 (sign-off's worst)
     - 0
     - +0.125
     - none
     - SIGNOFF OPEN, 28 passed, rtl among them; electrical (two pins, 0.516 and
       0.501 ns) and record open (``runs/r2_mends.rst``)
     - 1.401
