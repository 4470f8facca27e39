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
