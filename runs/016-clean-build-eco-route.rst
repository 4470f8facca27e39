016: clean-clone build of 6338005, the tree scripts tidied, and the ECO's route in single steps
==============================================================================================

Run 015 left three things open for release 1.1: the macro margin of
d04a175 was not built, the ECO's route did not fit the machine's memory
at 14 threads, and no stage time had been taken from a clean clone of the
new construction. This run builds a clean clone of 6338005 (43ea89d's tree
with d04a175's macro margin) at ``NUM_CORES=8`` with the detailed route at
``ROUTE_CORES=14``, on a new machine of 15 cores and 47 GB with no swap
file, and takes the memory log beside it (used memory and the largest
process every 20 seconds). All of it ran on 2026-12-23 and 24.

Build to the repair at global route
-----------------------------------

The clone was made at 21:51 and ``make eco-edits NUM_CORES=8`` started at
once. CI ran beside it for its first 12 minutes (see below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Peak of the stage's own log
   * - Synthesis
     - 21:55
     - 4 min (Yosys 3 min 22 s)
     - 1.7 GB
   * - Floorplan
     - 21:57
     - 2 min
     - 1.5 GB
   * - Placement
     - 22:15
     - 18 min (global placement 14 min 45 s)
     - 2.8 GB
   * - Tree, its repair and the clock reports
     - 22:23
     - 8 min (the tree 3 min 16 s)
     - 3.7 GB
   * - Global route
     - 22:31
     - 7 min 16 s
     - 4.6 GB
   * - Repair at global route and the clock reports
     - 22:39
     - 8 min 31 s
     -

From the clone to the end of the repair at global route took 48 minutes,
against 53 minutes for run 015's base build at the same thread count.

The tree's repair took setup at SS from -32.09 ps (TNS -1,362) to +0.37 ps
and put in 449 hold buffers (run 015 on 43ea89d: the same setup figures and
450 buffers). At global route, setup went from -37.30 ps (TNS -2,429) to
-1.82 ps in its first pass and +0.16 ps in its last; the hold passes put in
267 (fr2), 0 (fr1) and 111 (shift) hold buffers, and shift read +0.93 ps
after legalisation and the incremental route.

Clock tree of 6338005
---------------------

The clock-tree check (fr2), at the tree stage (placement estimates) and
at global route (global-route estimates), ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - Global route
     - Run 015, global route (43ea89d)
   * - Core insertion
     - 318.1
     - 350.3
     - 350.3
   * - Core skew
     - 37.5
     - 51.9
     - 43.7
   * - cfg_clk insertion
     - 343.7
     - 356.7
     -
   * - Earliest lane register
     - 295.3
     - 316.4
     -
   * - Latest SRAM clock
     - 286.9 (bank 8)
     - 307.4 (bank 2)
     -

d04a175 aims each SRAM's buffer pair 7 ps ahead of the earliest core
register. Every SRAM is now clocked 8.4 to 14.7 ps ahead of its lane
registers at the tree stage and 9.0 to 18.0 ps ahead at global route, where
run 015's build had three banks 0.1 to 2.2 ps late on the routed database.
The routed figures are below.

Tree scripts tidied
-------------------

Three of run 015's findings on ``clock_prepare.tcl`` were mended in
cf0037a: the tree plan counted each level-2 group's leaves to decide
whether to halve it and then computed the same leaves again; the strap
spans were widened and merged again for each of about 600 buffers; and the
direction across a strap layer was taken from its name. A copy of this
build's placement (its stamps agreed) was taken through the tree stage
with cf0037a at ``NUM_CORES=8``. Its ``4_1_cts.odb`` and ``4_cts.odb`` are
byte for byte those of the 6338005 build (the same MD5 sums), so the tidy
changes no tree.

CI
--

``.ci/run`` on a clean clone of 6338005, with an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set: 9 passed, 0 failed, in 717
seconds (21:52 to 22:04), beside the build's synthesis and placement.
On a clean clone of b468920 (the tree scripts of cf0037a and the ECO
stage of 4d059b3 merged), the same way: 9 passed, 0 failed, in 672
seconds (02:37 to 02:48), with nothing beside it.

Detailed route
--------------

The detailed route ran at ``ROUTE_CORES=14`` from 22:39 to 23:42 and
ended clean at its eighth iteration; the router took 1 h 2 min 30 s and
peaked at 44.3 GB (run 015 on 43ea89d: 1 h 15 min and 45.2 GB, clean at the
sixth). No swap file exists on this machine. The block has 1,552,945 um of
wire.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 44,577
     - 6,804
     - 4,952
     - 220
     - 19
     - 6
     - 6
     - 0
   * - Time
     - 19 min 34 s
     - 23 min 0 s
     - 11 min 36 s
     - 5 min 34 s
     - 1 min 20 s
     - 20 s
     - 10 s
     - 49 s

Routed tree before the ECO
--------------------------

``make clock-tree-fr2``, ``clock-tree-fr1`` and ``clock-slew-fr2`` on
``5_3_fillcell.odb``, extracted, at 6338005 (ps). All three passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
     - Run 015 (43ea89d)
   * - Core insertion, fr2
     - 327.8
     - 325.8
   * - Core insertion, fr1
     - 322.1
     - 319.7
   * - Core skew
     - 40.5
     - 35.8
   * - cfg_clk insertion, fr2
     - 345.0
     -
   * - Clock slew at TT, worst pin
     - 45.7
     - 45.0
   * - SRAMs against their lane registers
     - every SRAM 1.7 to 11.0 ahead (latest bank 10 at 296.6, lane
       registers from 298.3)
     - banks 10, 9 and 13 late by 2.2, 0.9 and 0.1

d04a175's 7 ps aim shrinks to 1.7 ps at bank 10 once routed, where the
SRAMs' buffer pairs gain more from extraction than the core tree's leaves;
the check passes, with that as its smallest margin.

ECO, first round: duplicated guides
-----------------------------------

The ECO's edits at 6338005 (23:42 to 00:10) read, on the extracted routed
database, setup -9.55 ps at SS (fr2 constraints; run 015 -16.1) and hold
-0.65 ps at FF in fr2 and -4.93 ps in shift. They resized or added 15 cells
for slew and capacitance, 131 hold buffers in fr2 and 29 in shift, and
one Vt swap for setup, on 476 nets, and the edited database's reports
(00:12 to 00:36, three sessions at a time) read setup +4.61 ps at SS in fr2
and hold +10.04 ps (fr2, fr1) and +9.33 ps (shift) at FF, estimates with
the changed nets unrouted.

Their route was first run by hand with the single-step route of 8b9b9df at
5-cell windows and 14 threads, under a watchdog that stops it above 45.5
GB of used memory. The router's memory stood at 21.2 GB before its first
pass (the block's first route: 6.1 GB), and the watchdog stopped it 90
seconds into that pass at 46.0 GB. The router had read 79,310,828 guides,
against 2,378,852 for the block's first route. A count on the stage
databases showed where they come from: the first 3,000 nets hold 40,889
guides on ``5_1_grt.odb`` to ``5_3_fillcell.odb``, then 47,144, 59,688,
84,267 and, on ``5_4_eco_setup.odb``, 431,929 after the edits; two of those
nets hold 8,192 guides for 5 different ones. Each incremental global route
that takes up a net's guides saves them again beside the ones it read, so
a net that the repairs route again and again doubles its guides each time.
Dropping the duplicates of ``5_4_eco_design.odb`` took 29 seconds and kept
1,215,314 of 3,600,497 guides, so even the routed database holds about
1.17 million duplicates from the repair at global route (run 015 saw the
same count). The first attempt to drop them in the route's session called
``getBox`` on every guide of the 79 million, whose copies Tcl does not
free; it stood at 32 GB after seven minutes and was stopped. The procedure
now frees each box.

4d059b3 drops the duplicates after each edit and again before the route
(b7f1147 then left out the second pass, which found none on this build),
and lets the route start without the edited database's reports. The ECO
stage of this build was then run again from the routed database with the
``eco.tcl`` and Makefile of 4d059b3 checked out over 6338005 in the clone
(every other stage input at 6338005; the tree scripts of cf0037a are not
in it), with the route's passes at 5-cell windows and 14 threads.

ECO, second round: duplicates dropped, route in single steps
------------------------------------------------------------

With 4d059b3's ``eco.tcl``, the six edits ran from 00:59 to 01:19 (19
minutes, against 28 in the first round) and made the same changes: 15
cells for slew and capacitance, 131 hold buffers in fr2 and 29 in shift,
one Vt swap, setup from -9.51 to +4.60 ps at SS (unrouted estimate). Each
edit dropped its duplicated guides: 2,385,183 after the first edit (kept
1,215,314) and about 57,800 after each later one, which shows that every
edit doubles the guides of the nets its repairs route again.

The route then read 1,216,364 guides and held 4.5 GB before its first
pass (21.2 GB in the first round). Its passes ran one at a time at
5-cell windows and 14 threads (``ECO_ROUTE_WINDOW=5``,
``ECO_ROUTE_CORES=14``), under the 45.5 GB watchdog:

- Used memory peaked at 44.9 GB at the end of the first batch of the
  first pass (about 2 GB under the machine's 47 GB; no swap file), and
  then stayed near 36 GB.
- The first pass started at 01:19:40 and reported 70% of its windows done
  at 01:38 (18 minutes, with 1,454 violations). It had not reported 80% by
  02:36, 77 minutes in, with all 14 threads busy. A stack sample at 02:33
  found 13 of the 14 worker threads in ``FlexDRWorker::init``, setting up
  grid graphs and the maze costs of fixed objects for their windows.
- The route was stopped at 02:36, because the rest of the ECO stage,
  finishing and any sign-off could not end within the session. Release
  1.0's ECO route took 26 min 45 s for its first pass at 7-cell windows
  and 8 threads.

Reading of it (the halo from the router's source, whose version was not
matched to the installed router; the global-route cells are 0.57 um, 587
by 522 of them): each window sets up its grid graph and its fixed objects
over the window and a 2 um halo on each side, so 5-cell windows (2.85 um)
come to twice as many windows as 7-cell ones and about 1.4 times their
set-up area in all, and the set-up is most of the work in a pass that routes only
476 nets; the memory held in a batch of 1,024 windows follows the same
area. From the 44.9 GB peak at 5 cells, the router's own 7-cell windows
would need about 55 GB and 6-cell windows about 51 GB, so with the
machine's 47 GB no window size both fits and runs at the speed of the
router's own schedule. Not run, and the candidates for the next build:

- Taking the wires off every signal net after the edits and routing the
  whole die again from the guides. That is the block's first route
  again (44.3 GB at 14 threads, 1 h 3 min), but it moves every net's
  parasitics after the timing ECO chose its edits on the old ones, where
  the edits left only +4.60 ps of setup (unrouted estimate).
- Fewer edits after the route, from more margin in the repair at global
  route (the routed database read -9.55 ps of setup and -4.93 ps of hold
  in shift after it), which the hold-repair load of the next release
  bears on.

Stage times and memory
----------------------

From the memory log (used memory, sampled every 20 seconds) and the logs'
times, on the clean clone of 6338005:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Used memory at its peak
   * - Synthesis to the repair at global route
     - 48 min
     - 4.6 GB (global route)
   * - Detailed route and fill, 14 threads
     - 1 h 3 min
     - 44.3 GB (the router's own figure)
   * - ECO edits, first round (duplicates kept)
     - 28 min
     - about 9 GB
   * - Reports on the edited database, three at a time
     - 24 min
     - not read apart
   * - ECO edits, second round (duplicates dropped)
     - 19 min
     - not read apart
   * - ECO route, 5-cell windows, 14 threads
     - first pass not finished after 77 min
     - 44.9 GB

The ECO's route, finishing and the sign-off did not run on this build, and
the whole ``make signoff`` was not run. The six-hour aim stays open: the
build's figures above add up to about 2 h 20 min before the ECO's route,
and the route, the routed reports (about 25 minutes), finishing and the
sign-off (about 2 h 30 min) come on top.

Not done in this run
--------------------

- The ECO's route, its reports, finishing, the sign-off and the views of
  this build; release 1.1 is therefore not made.
- A layout picture: the build did not reach a finished database, and the
  routed database before the ECO looks as run 015's picture does.
- The repair at global route still leaves about 1.17 million duplicated
  guides in the routed database's input; ``repair.tcl`` does not drop
  them, and whether that changes the block's first route was not tried.
- The SRAMs' buffer pairs in ``clock.tcl`` are still placed without the
  strap clearance that the core tree's buffers get; no failure has been
  seen from it.
