Runs
====

Each run that decided something has its own record in this folder. Timing
is fr2 at the slow corner unless the record says otherwise, in ps. Overflow
is global routing's, in edges. DRC is the detailed router's count of
violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - 2026-12-20
     - 22b9a26
     - synthesis
     -
     -
     -
     -
     -
     - 13,772 cells
   * - 002
     - 2026-12-20
     - 22b9a26
     - placement
     - 0 (ideal clocks)
     - 0
     - +6.3
     -
     -
     - 53,573
   * - 003, first
     - 2026-12-20
     - 22b9a26
     - clock tree, stopped in repair
     - -987.6 (both corners)
     - -3,026,025
     - -545.6
     -
     -
     - 54,157
   * - 003, second
     - 2026-12-20
     - d60652f
     - clock tree
     - -338.3
     - -68,944
     - +6.9 (FF)
     -
     -
     - 54,100
   * - 003, third
     - 2026-12-20
     - d60652f
     - clock tree
     - -174.7
     - -4,397
     - +6.2 (FF)
     -
     -
     - 54,092
   * - 004
     - 2026-12-20
     - 66879bc
     - placement with scan
     - 0 (ideal clocks)
     - 0
     - +36.8
     -
     -
     - 55,598
   * - 005
     - 2026-12-20
     - d60652f
     - global route
     - -228.1
     - -46,085
     - -26.1 (FF)
     - 0
     -
     - 54,092
   * - 006
     - 2026-12-20
     - 66879bc
     - clock tree of the scanned placement, stopped in hold repair
     - -5,289 (two-corner session)
     -
     - -122.3 after 7,230 iterations
     -
     -
     - +1.0% in hold buffers
   * - 007
     - 2026-12-20
     - 2eb8c1c
     - clock tree and global route of the first full pass
     - +1.5 after the tree, -59.7 at global route
     - -8,565 at global route
     - +9.9 (FF) after the tree, -15.3 (FF) at global route
     - 0
     -
     - 55,836
   * - 008
     - 2026-12-20
     - 66879bc placement, own hooks
     - six clock tree constructions, no repair
     - core insertion 375.3 at best (trial 5)
     -
     -
     -
     -
     -
   * - 009
     - 2026-12-21
     - 66879bc placement, tree hooks of this record's commit
     - clock tree with the own core tree
     - +4.6 after the tree
     - 0
     - +10.0 (FF)
     -
     -
     - 1,636 hold buffers
   * - 010
     - 2026-12-21
     - 2eb8c1c flow, 44e4409 and 859b806 grid hook
     - detailed routing, stopped four times on DRT-0255
     -
     -
     -
     -
     - 21,431 at 60% of the first iteration
     -
   * - 011
     - 2026-12-21
     - f030f88 (flow), 2ec04eb (finishing and sign-off)
     - full pass to GDS; ECO stage not run
     - +0.6 after the tree, -51.1 at global route
     - -4,427 at global route
     - +10.0 (FF) after the tree, -29.3 (FF) at global route
     - 0
     - 0 after eight iterations
     - 55,270
   * - 012
     - 2026-12-21
     - 130fcaf (synthesis), 47f5f58 (floorplan, placement), 886802a (tree, global route)
     - full pass to GDS and sign-off; ECO hold pass only
     - +0.2 after the tree, -31.0 at global route, -49.9 signed off
     - -3,520 at global route, -3,110 signed off
     - +9.9 (FF) after the tree, -14.6 (FF) at global route, -24.0 (FF) routed before the ECO, +5.7 after it; signed off: met in fr2 and fr1, -5.1 in shift
     - 0
     - 0 after nine iterations
     - 55,384
   * - 013
     - 2026-12-21 to 23
     - f1152ac (synthesis, floorplan), 8b80782 (placement), 8f85529 (tree), 45ff0a0 (global route and its repair, detailed route), 1afaa98 (ECO edits), 26439b2 (finishing and sign-off of the database before the ECO); second build a21f842 from a clean clone (trunk at three times the width); third build 1083fdf from a clean clone (trunk at the minimum width and twice the spacing), signed off at 4b88c59, record 350bf4f
     - detailed route, ECO edits (their route open), sign-off of the routed database before the ECO; second build: routed, sign-off before the ECO ended without a verdict (out of memory beside the ECO); third build: routed, ECO edits and their one route clean, finished, signed off (SIGNOFF PASS from ``make signoff`` at 4b88c59), release 1.0
     - +0.4 after the tree, -53.1 at global route before its repair and +0.1 after it, -3.3 signed off before the ECO, +0.18 after the ECO's edits (unrouted); second build: met signed off before the ECO; third build: +0.41 after the ECO's edits, +1.76 routed (flow extraction), +1.8 signed off
     - -1,586 before the tree's repair, -2,981 at global route before its repair, -5.8 signed off before the ECO; third build 0 signed off
     - +10.0 (FF) after the tree with 564 buffers, +10.0 (FF) in fr2, fr1 and shift after the repair at global route; signed off before the ECO -1.3 (FF) in fr2 and fr1, -8.8 (FF) in shift; +9.93 or more after the ECO's edits (unrouted); second build before the ECO: -2.0 (FF) in fr2 and fr1, -7.3 (FF) in shift; third build after the ECO's route: +8.90 (FF) in fr2 and fr1, +8.39 (FF) in shift (flow extraction); signed off +8.9 (FF) in fr2 and fr1, +8.4 (FF) in shift
     - 0
     - 0 after 22 iterations; second build 0 at iteration 17; third build 0 at iteration 5, and the ECO's route 0 at iteration 5
     - 55,543
   * - 014
     - 2026-12-23
     - branch of 8af0b63 (not merged): core tree split 4, 16 and 8, on a copy of run 013's third build to placement
     - tree stage and global route only (a trial); core insertion 376.2 ps at global route against 364.1 ps for the 4, 8 and 16 split (global-route estimates), so rejected
     - -33.8 before the tree's repair, +1.7 after it (run 013: -29.6 and +0.4)
     -
     - +10.0 (FF) after the tree with 571 buffers (run 013: 564)
     - 0
     -
     -
   * - 015
     - 2026-12-23
     - base: clean clone of b7900ac; merged scripts f861d83; trials C1 to C6 on branches; chosen tree 43ea89d, built from the base placement (detailed route at 14 threads)
     - base and merged scripts to the repair at global route (release 1.0's figures exactly); six trials to global route; 43ea89d routed and filled, ECO edits made, their route open; the ECO's reports failed once out of memory with five at a time
     - +0.37 after the tree, -47.5 at global route before its repair and +0.08 after it, -16.1 routed before the ECO, +2.77 after the ECO's edits (unrouted)
     - -1,362 before the tree's repair, -2,386 at global route before its repair, -134 routed before the ECO
     - +9.98 (FF) after the tree with 450 buffers; +5.11 (FF, fr2) and +1.30 (FF, shift) after the repair at global route; -0.78 (FF, fr2) and -1.56 (FF, shift) routed before the ECO, +10.0 after its edits
     - 0 after 5 extra iterations (C1 to C5 dropped the trunk rule on 1 to 6 nets)
     - 0 at iteration 5
     -
   * - 016
     - 2026-12-23 to 24
     - clean clone of 6338005 (43ea89d's tree, d04a175's SRAM margin); tree scripts of cf0037a compared on its placement; ECO stage again with the ``eco.tcl`` and Makefile of 4d059b3
     - routed and ECO-edited; the ECO's first route at 5-cell windows stopped by the memory watchdog (79.3 million duplicated guides); the ECO again with the duplicates dropped, its route in single steps (see the record for where it ended)
     - +0.37 after the tree, -37.30 at global route before its repair and +0.16 after it, -9.55 routed before the ECO, +4.60 after the ECO's edits (unrouted)
     - -1,362 before the tree's repair, -2,429 at global route before its repair
     - +9.98 (FF) after the tree with 449 buffers; +0.93 (FF, shift) after the repair at global route (267, 0 and 111 buffers); -0.65 (FF, fr2) and -4.93 (FF, shift) routed before the ECO, +9.33 or more after its edits (131 and 29 buffers)
     - 0 after 4 extra iterations
     - 0 at iteration 7
     -
   * - 017
     - 2026-12-24
     - trials on run 016's build (92f6f24, 7faf660); release build from a clean clone of 7faf660; Vt swaps (3408632) by hand on its routed database
     - signed-off run: SIGNOFF FAIL on setup alone (26 groups passed); every own check and the views check passed
     - +0.37 after the tree, -37.30 at global route before its repair and +0.16 after it, -9.55 routed before the ECO, +10.51 after its edits (unrouted), -3.47 after its whole-block route, +6.41 after 4 Vt swaps
     - -5.22 after the ECO's route
     - +9.98 (FF) after the tree with 449 buffers; +0.93 (FF, shift) at global route (267, 0 and 111 buffers); -0.65 (FF, fr2) and -4.93 (FF, shift) routed before the ECO, +6.85 (FF, every mode) after its route (131 and 29 buffers)
     - 0 after 4 extra iterations
     - 0 after 8 passes, in both routes
     -
   * - 018
     - 2026-12-24
     - clean clone of 51b3bfd (the first form of the four RTL mends)
     - global route and its repair; stopped as detailed routing began, the die over the outline
     - +0.24 after the tree, +0.13 at global route after its repair
     - 0 at global route
     - +10.01 (FF, fr2) at global route
     - 0
     -
     - die 103,497 (335.07 x 308.88 um); cells 17,478.5 with scan twins
   * - 019
     - 2026-12-24
     - clean clone of c63eb92 (the mends with the serial resize, without 5da21a8 and 06e7b80)
     - detailed route, first pass (48,432 violations after 52 min 40 s); stopped in the first optimization pass
     - +1.62 after the tree, -45.99 at global route before its repair and +0.16 after it
     - 0 at global route after its repair
     - +10.00 (FF, every mode) at global route, 678 buffers after the tree, 318 and 119 at global route
     - 0
     -
     - die 99,878 (335.07 x 298.08 um); cells 15,694.0 with scan twins
   * - 020
     - 2026-12-25
     - trials on run 019's placement of c63eb92 with main's flow; 8079cc4 (split axis by the halves' span)
     - global route and its repair
     - +0.02 after the tree, -42.77 at global route before its repair and +0.14 after it
     - 0 at global route after its repair
     - +10.01 (FF, every mode) at global route, 376 buffers after the tree, 269 and 43 at global route
     - 0 after 4 extra iterations
     -
     - as run 019
   * - 021
     - 2026-12-25
     - clean clone of 4c1480e to placement, then of 4c89e5c (split axis, builder leaf halving) from the tree on
     - detailed route, first optimization iteration (6,862 violations after 2 h at up to 46.2 GB); stopped in the second
     - +1.76 after the tree, -65.32 at global route before its repair and +0.48 after it
     - 0 at global route after its repair
     - +10.01 (FF, every mode) at global route, 467 buffers after the tree, 236 and 31 at global route
     - 0
     - 46,148 after the first pass, 6,862 after the first iteration
     - die 99,878 (335.07 x 298.08 um); cells 15,604.1 with scan twins
   * - 022
     - 2026-12-25
     - clean clone of 434b178 to the tree; global route also at 0e807ab and 7c9e05d on copies of it
     - global route, not converged (GRT-0116 at the platform's layer capacities, 30 edges of overflow)
     - +2.34 after the tree
     - 0 after the tree
     - +10.01 (FF) after the tree, 665 buffers
     - 30 after 30 extra iterations
     -
     - die 99,878 (335.07 x 298.08 um); cells 15,551.1 with scan twins
   * - 023
     - 2026-12-25
     - clean clone of 8d48f98 (global placement without its timing-driven passes)
     - global route (no overflow after 11 extra iterations); its repair and the route not ended in the session
     - -240.40 after the tree, 0.00 after its repairs
     - 0 after the tree's repairs
     - +10.00 (FF) after the tree, 731 buffers
     - 0 after 11 extra iterations
     -
     - as run 022; 5,720 buffers from the placement's repair_design
   * - 024
     - 2026-12-25
     - clean clone of 1fb8ea6; the route at e087cd4's 10 threads
     - sign-off: SIGNOFF FAIL (lvs and parasitics: 135 nets without wires after the Vt swaps; crossings; clock slew 80.3 at TT); a first route at 14 threads killed out of memory
     - -26.32 routed before the ECO; +5.69 after the ECO's route and Vt swaps (flow extraction)
     - -1,141.8 routed, before the ECO
     - +11.55 (FF) after the ECO; 18,035 hold buffers at global route
     - 0 after 11 extra iterations
     - 0 after 8 iterations
     - as run 022, with 18,035 hold buffers more
   * - 025
     - 2026-12-27
     - clean clone of e3cd45d at the Makefile's defaults to the detailed route; 1e7511e's ECO after it, its setup edit again by hand with 7c92491's
     - the ECO's edits (1e7511e's setup edit stopped with RSZ-0074; 7c92491's ended at +20.05 on its estimate); the ECO's route not started, no sign-off
     - +4.62 at global route; -36.19 routed before the ECO
     - -1,406.5 routed, before the ECO
     - +12.40 (FF) before the ECO; 18,012 hold buffers at global route
     - 0 after 10 extra iterations
     - 0 after 8 iterations
     - as run 022, with 18,012 hold buffers more
   * - 026
     - 2026-12-27
     - run 025's clone to the detailed route; 543ec62's ECO, finish and sign-off, 38c42ce's views check
     - SIGNOFF PASS (``make signoff SIGNOFF_ARGS=--record``), every own check and the views check
     - -1.70 after the ECO's route, +6.06 after 3 Vt swaps; sign-off +6.1
     - 0
     - +9.2 (shift, SS)
     - 0 after 10 extra iterations (run 025)
     - 0 after 8 iterations (ECO's route)
     - 18,503.9 of cells, 99,877.7 die
