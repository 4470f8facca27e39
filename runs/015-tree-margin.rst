015: core tree with margin, merged flow scripts and the router's memory
========================================================================

Release 1.0 met the core insertion by 0.3 ps and the clock slew at TT by
1.7 ps. This run finds where the latest core sinks stand, tries six tree
constructions to global route, merges the flow scripts that release 1.0
left duplicated, and builds the chosen construction from placement on.
All of it ran on 2026-12-23 on a machine of 15 cores and 47 GB, at
``NUM_CORES=8`` unless a row says otherwise. A 16 GB swap file was added
outside the repository for these trials only, so that a trial beside a
route would slow down rather than be killed. The memory log below shows
whether it was used.

Base build
----------

A clean clone of b7900ac (release 1.0's flow) was built to the repair at
global route in 53 minutes, peak 4.6 GB. It gave release 1.0's figures
exactly: the tree stage's repair took setup at SS from -29.63 to +0.38 ps
and put in 564 hold buffers, and global route gave 1,772,622 um of wire
with no overflow after 6 extra iterations. Its repair passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Before
     - After
     - Hold buffers
   * - Setup, SS
     - -54.72 (TNS -3,350)
     - -23.20 (TNS -343)
     -
   * - Hold, FF, fr2
     - -11.90
     - +9.97
     - 290
   * - Hold, FF, fr1
     - +9.96
     - +10.01
     - 1
   * - Hold, FF, shift
     - -5.73
     - +10.01
     - 36
   * - Setup, SS
     - -23.20
     - +0.03
     -

Merged scripts
--------------

``repair_tree.tcl`` and ``repair_route.tcl`` became ``repair.tcl``, which
takes the parasitics (placement or global routing) and the constraints as
settings and legalises as each did before. The worst-slack lines of the
repair and ECO scripts are one procedure in ``report.tcl``, and the cfg_clk
and fh_clk trunks are built by one procedure in ``clock_prepare.tcl``, in
the old order (f861d83). A copy of the base build's placement was taken
through the tree stage and global route with the merged scripts: every
repair figure above, the 564 and 327 hold buffers, the macro clock target
(302.1 ps), the scan-leg buffers and the wire length came out the same,
and the repaired database at global route has the same size to the byte
(177,871,751). The merge moved nothing.

The same base databases showed that each incremental route in the repair
passes doubles the guides of the nets it touches: 14,902 nets went from
2 to 64 guides over the five passes, and ``5_1_grt.odb`` holds 2,382,466
guides, 1,169,590 of them exact duplicates. The router's memory does not
follow them. A detailed route of the base's ``5_1_grt.odb`` and of a copy
without the duplicates (8 threads, stopped after 12 minutes) used 3.4 and
3.3 GB before its first iteration and 28.6 GB and 28.6 GB at 20% of that
iteration. The duplicates are left as the router writes them.

Clock reports on unrouted databases
-----------------------------------

The clock-tree check (``tests/clock_tree``) gained a global-route mode
(``CLOCK_TREE_PARASITICS=global_route``), a report mode that goes on past a
missed limit, and a line for each figure with its margin to the limit and
to the aim. ``check_clock_slew.tcl`` measures every clock pin at TT
against the 60 ps limit. The tree stage and the repair at global route now
end with both reports on their database in fr2. The slew report stays out
of ``make signoff``, since the sign-off measures clock slew itself. On the
base build (global route, ``5_1_0_grt.odb``), the check gives 364.1 ps of
core insertion in fr2 and 354.3 ps in fr1, 55.1 ps of skew, and 62.0 ps of
clock slew at ``scheduler.second_touched[0]``, whose leaf
``core_tree_0_1_7_1`` drives 34 registers. The new failure paths were seen
to fail on bad inputs: a database without routes, a core leaf weakened to
``BUFx2`` (``tests/cases/weak_core_leaf.tcl``, 111.3 ps) and a wrong
parasitics name. The report mode was seen to end cleanly on a missed
limit.

Where the latest sinks stand
----------------------------

On the base tree at global route the core sinks arrive from 308.9 to
364.1 ps, with the median at 336.2 ps and the 99th percentile at
351.2 ps, so the latest sinks form a tail of their own. The latest leaves
all hang from one level-2 buffer, ``core_tree_0_1_3``, at the registers'
centroid (187, 119 um) while part of its registers sit 37 um west of it
around the band's centre. That buffer drove 21 leaves (its spread groups
had been split further by the 45 um leaf span), and its nets took 29 ps
from its output to the farthest leaf at global route (17 ps at placement).
A level above, the trunk's second buffer stood at the centroid of all core
registers (184 um), 126 um from the west level-1 buffer and 117 um from
the east one, so the west quarter was 10 ps late at placement. The mux
(ICG and ``OR3x4``), the two trunk buffers and the level-1 stage were as
in release 1.0 and offered nothing that the breakdown could justify
changing.

Constructions
-------------

Each trial ran the tree stage and global route from a copy of the base
placement on a branch, not merged; the chosen one (C6) went into main as
43ea89d. Figures in ps, fr2 at SS with derates; placement rows from the
tree stage's database before repair, global-route rows from the check on
``5_1_0_grt.odb``:

.. list-table::
   :header-rows: 1

   * - Construction
     - Placement: latest, median
     - Global route: latest, median, skew
     - Clock slew at TT
     - Congestion iterations, trunk rule dropped
   * - Base (release 1.0)
     - 331.4, 309.3
     - 364.1, 336.2, 55.1
     - 62.0
     - 6, none
   * - C1: every buffer at the centre of the box of what it drives, planned from the leaves up, and the trunk's second buffer at the centre of the first level
     - 322.6, 307.4
     - 403.8, 335.4
     - not run
     - 89, 3 nets
   * - C2: C1, and a level-2 buffer with more leaves than its fan-out halved into two
     - 318.9, 307.7
     - 409.6, 333.8
     - not run
     - 158, 6 nets
   * - C3: C2 with ``BUFx24`` leaves (the same 2.5 fF input as ``BUFx16f``)
     - 323.0, 311.7
     - 353.1, 337.0, 45.8
     - 60.3
     - 118, 4 nets
   * - C5: C2 with each leaf at its registers' centroid
     - 319.5, 307.5
     - 348.2, 329.1, 45.9
     - 67.5
     - 34, 1 net
   * - C6: C5 with the trunk and tree buffers clear of the M6 and M7 straps
     - 318.1, 307.3
     - **350.3**, 332.4, **43.7**
     - **54.4**
     - 5, none

(C4, C3 with centroid leaves, was stopped once C3's placement figures
showed ``BUFx24`` leaves to be slower.)

What each step gained, at placement: re-centring (C1) took 8.8 ps off the
latest sink and balanced the west and east level-1 buffers to 0.3 ps;
halving the crowded level-2 buffers (C2) took 3.7 ps more. ``BUFx24``
leaves (C3) were 4.1 ps slower than ``BUFx16f`` ones, because the larger
output stage adds more intrinsic delay than its drive saves at 33
registers, and they are not used.

C1 to C5 went wrong at global route, and the cause was the straps, not the
tree. In each, a few buffers on trunk nets stood with their input pin
under an M6 strap and within a micron of an M7 strap, so the pin's cell
could not be reached on M6 and M7, the only layers that these nets may
use. The router reported such a cell at a usage of 200 against a capacity
of 17 to 22 (for example ``core_tree_0_2_7_0``, whose pin at 242.75,
154.20 um lies under the VDD strap of M6 from 154.11 to 154.40 um and
0.5 um from the M7 strap at 243.28 um), ran its 30 congestion iterations
again and again, and then dropped the trunk rule from the net
(``GRT-0273 Disabled NDR (to reduce congestion)``). The clock nets
around those cells came out of the iterations with detours: in C1 the
level-1 net into ``core_tree_0_1_7`` took 61 ps instead of about 20, and
its leaves were the latest sinks at 403.8 ps. The base tree had no buffer in such a place by chance. C6 moves each
trunk and tree buffer's input pin at least 0.4 um clear of the M6 straps
and 1 um clear of the M7 straps before legalisation. Its global route needed
5 extra iterations, dropped no rule, took 2 minutes (the base 3) and gave
1,768,272 um of wire.

Against the base at global route, C6 takes 13.8 ps off the core insertion,
11.4 ps off the skew and 7.6 ps off the clock slew (54.4 ps at
``scheduler.wait_queue[27][31]``, leaf ``core_tree_0_0_4_2``). The latest
sinks now hang from the west level-1 buffer, whose level-2 nets reach
their leaves 18 ps after it. In fr1 the check gives 340.5 ps. Routing took
the base's insertion 14.0 ps below its global-route estimate in release
1.0 (364.1 to 350.1 ps), so C6 might come to about 336 ps routed; that is
an estimate, and the routed figure below is what counts.

Build of the chosen tree (43ea89d)
----------------------------------

C6 went into main as 43ea89d, and a clone of it was built from a copy of
the base placement (whose stamps agreed) at ``NUM_CORES=8``, with the
detailed route at ``ROUTE_CORES=14``. Stage times and peaks:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Tree and its repair, with the clock reports
     - 9 min 47 s
     - 3.6 GB
   * - Global route
     - 8 min (the router 2 min)
     - 4.6 GB
   * - Repair at global route, with the clock reports
     - 10 min 11 s
     - about 5 GB
   * - Detailed route and fill, 14 threads
     - 1 h 15 min (the router 1 h 7 min 47 s)
     - 45.2 GB, no swap in use
   * - ECO edits (six)
     - 29 min
     - about 9 GB

The tree's repair took setup at SS from -32.09 to +0.37 ps and put in 450
hold buffers (the base 564). At global route, setup went from -47.50 to
+0.08 ps; the hold passes put in 253 (fr2), 2 (fr1) and 135 (shift) hold
buffers, and their figures after legalisation and the incremental route
read +5.11 ps in fr2 and +1.30 ps in shift, under the 10 ps margin that the
passes aim at, where the base's read +9.97 and +10.01 ps. That was not
traced further.

The detailed route at 14 threads ended clean at its sixth iteration,
against 1 h 51 min at 8 threads on release 1.0's third build:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 44,739
     - 6,900
     - 4,846
     - 292
     - 18
     - 0
   * - Time, 14 threads
     - 24 min 8 s
     - 23 min 27 s
     - 12 min 14 s
     - 6 min 26 s
     - 1 min 19 s
     - 8 s
   * - Time, 8 threads (release 1.0)
     - 34 min 41 s
     - 40 min 47 s
     - 23 min 26 s
     - 10 min 55 s
     - 1 min 19 s
     - 11 s

The block has 1,553,856 um of wire (release 1.0: 1,557,111 um).

.. image:: pictures/run015-routed-before-eco.png

What sets the router's memory
-----------------------------

The router's memory grows inside its first iteration, not in pin access or
guide reading. At 8 threads on the base database it held 3.4 GB before the
iteration, 18.4 GB at 10% and 28.6 GB at 20%; at 14 threads on 43ea89d it
held 5.9, 22.0 and 32.3 GB at the same points, and peaked at 44.1 GB in
its second iteration (45.2 GB for the whole session). The iteration splits
the die into windows of 7 by 7 global-route cells and runs them in four
checkerboard batches; its progress line reads 0 violations at 10%, so the
windows' results are merged only when a batch ends, and the windows of a
batch stand in memory until then. The memory therefore follows the die's
area far more than the thread count (14 threads cost about 4 GB more than
8), and an ECO's route, which sweeps every window of the die however few
nets changed, needs the same. The router offers no window or region for a
route (``detailed_route`` has no such option); its first three iterations
on a routed database skip the nets that keep their wires, but not the
windows.

Routed tree before the ECO
--------------------------

``make clock-tree-fr2``, ``clock-tree-fr1`` and ``clock-slew-fr2`` on
``5_3_fillcell.odb``, extracted (ps):

.. list-table::
   :header-rows: 1

   * - Domain
     - fr2: insertion, earliest, skew
     - fr1: insertion, earliest, skew
     - Release 1.0 before its ECO (fr2)
   * - Core
     - **325.8**, 290.0, 35.8
     - 319.7, 283.9, 35.8
     - 350.1, 293.2, 56.9
   * - ``cfg_clk``
     - 345.0, 336.6, 8.3
     - 338.8, 330.5, 8.3
     - 343.9, 334.0, 10.0
   * - ``fh_clk``
     - 328.6, 308.3, 20.3
     - 328.6, 308.3, 20.3
     - 327.8, 305.7, 22.0

Clock slew at TT is 45.0 ps at worst (``scheduler.wait_queue[18][94]``,
leaf ``core_tree_0_0_3_2``), against 53.4 ps for release 1.0's first build
before its ECO. Routing took 24.5 ps off the global-route estimate, more
than release 1.0's 14.0 ps. These are the flow's extraction, not the
sign-off's.

The check failed one item: three macros are clocked after their earliest
lane register, ``symbol_buffer.g_bank[10]`` by 2.2 ps, ``[9]`` by 0.9 ps
and ``[13]`` by 0.1 ps (macros from 290.0 to 299.8 ps, lane registers from
297.6 ps). The macros' buffer pairs are chosen at the tree stage against
the earliest core register's placement estimate with no margin, and here
routing put three macros up to 6.9 ps later and the earliest register
2.3 ps later than that estimate. d04a175 aims each pair 7 ps ahead of the
earliest register. It has not been built.

The first run of the extracted check stopped at once (``can't read
"corner"``): the flow's Liberty reader unsets that variable, and only the
extracted branch read it afterwards. fa8fbce keeps a copy.

ECO edits
---------

.. list-table::
   :header-rows: 1

   * - Edit
     - Before
     - After
     - Changed nets
   * - Design rules, SS, fr2
     - setup -16.10 (TNS -134.7)
     - 15 cells changed
     - 30
   * - Design rules, FF, fr2
     - hold -0.78
     - none
     - 0
   * - Hold, FF, fr2
     - -0.78
     - +10.02, 137 hold buffers
     - 282
   * - Hold, FF, fr1
     - +10.02
     - none
     - 0
   * - Hold, FF, shift
     - -1.56
     - +10.03
     - 160
   * - Setup, SS, flow
     - -15.99 (TNS -134.0)
     - +2.77, two cells to a faster Vt
     - 9

Setup after routing (-16.1 ps at SS) is worse than release 1.0's (-4.9 ps),
and the setup edit mended it with two Vt swaps. Its path was not read.

The reports on the edited database (three at a time, 20:38 to 21:12),
worst slack in ps, with the unrouted changes estimated from their global
routes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - fr2
     - +2.80
     - +32.51
     - +350.40
     - +10.03
   * - fr1
     - +393.96
     - +32.51
     - +717.45
     - +10.03
   * - shift
     - +847.72
     - +11.11
     - +911.61
     - +9.88

The ECO's route started at about 21:12 on 451 changed nets, after 727
scan-input nets beside the 719 clock buffers lost their wires. At 14
threads its router held 45.3 GB by 21:19, with the machine's memory full
and up to 10.4 GB of the swap file in use by 21:23, so at 14 threads it
does not fit without swap. Its end was not seen.

A failed step
-------------

f861d83 had the ECO's five report sessions run side by side after the
extraction. On the edited database each session's SPEF merge
(``scripts/merge_spef.py``) took 7.7 GB beside the session's own 7.5 GB,
the machine's memory and the 16 GB swap filled at 20:28, and the kernel
killed one merge (``Out of memory: Killed process 30376 (python3)``), so
the shift report at SS and the make failed. 7e5fd33 returns to three at a
time. The clone had meanwhile been updated to main, whose d04a175 changes
the tree stage's inputs; the make that followed started the tree stage
again and was stopped within seconds, before it wrote anything. The clone
was set back to 43ea89d with the check fix and the report schedule on top
(neither is an input of a stage), the stages' stamps were written again
for the same inputs, and the make went on from the ECO's reports at 20:38.

Not done in this run
--------------------

- The ECO's route, the reports after it, finishing, the sign-off and the
  views of 43ea89d's build. The make was running when this record was
  written.
- A whole ``make signoff`` from a clean clone of one commit. Its time can
  only be estimated: the build to the routed database takes about 2 h 10
  min at these thread counts (27 minutes to placement, 28 for the tree and
  global route with their repairs and reports, 1 h 15 min of route), the
  ECO about 1 h 30 min if its route takes the 40 minutes that 14 threads
  suggest, finishing 10 minutes and the sign-off about 2 h 30 min (release
  1.0's record and release runs, at 8 and 14 cores), so about 6 h 20 min
  in all. The sign-off is the largest part left, and
  its ``-j 14`` release run was no faster than its ``-j 8`` record run.
- An ECO route limited to the changed nets. Holding every other net's
  wires as special nets, as the closing notes describe for a small block,
  was not tried.

Hold buffers
------------

Release 1.0's finished database had 1,055 hold buffers: 564 after the
tree, 327 at global route, and 164 in the ECO. Run 015's build has 450
after the tree, 390 at global route (253 in fr2, 2 in fr1, 135 in shift)
and 137 in fr2 and 80 in shift from the ECO's edits (the shift edit's
changed cells), 1,057 so far, before its route.
