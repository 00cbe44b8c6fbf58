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
