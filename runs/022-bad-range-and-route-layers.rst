022: the range mend placed, and a global route that did not converge
====================================================================

The run builds a clean clone of 434b178 (the mend of issue 37's defect 1,
the repair at global route with wider margins, and M2 and M3 thinned at
global route by 7b28034) with ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` from 09:38 on 2026-12-25, on the machine of runs
019 to 021 (15 cores at 2.0 GHz, 47 GB, no swap file), with the memory log
beside it. Its global route did not converge, at three settings of the
layer capacities, because its placement has 16.6% more wire than run 021's,
so nothing after the tree was built.

Two starts were stopped in their first minutes. The first, of 4ae6fde, was
stopped in synthesis to take in 7b28034. The second, of 7b28034, was stopped
at the floorplan, because the first form of the mend read the range fields
of the entry behind the waiting head through a 32-way mux and synthesis
gave 15,728.7 um2 of cells, which took the core to 295.92 um and the die to
100,601 um2, over the 100,000 um2 limit. The form of 434b178 checks the
head and the compare stage as they stand:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells with scan twins (``scripts/outline.py``)
     - Core height
   * - 7b60f20 (before the mend)
     - 15,580.4 um2
     - 293.76 um
   * - 7b28034 (first form)
     - 15,728.7 um2
     - 295.92 um, die 100,601 um2
   * - 434b178
     - 15,551.1 um2
     - 293.76 um, die 99,878 um2

Synthesis to the tree
---------------------

Synthesis gave 112,946 cells with 18,704 flip-flops, and the outline
script release 1.0's core (330.75 x 293.76 um) at 56.25%. Global placement
took 16 min 33 s. After the tree, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (fr2, SS)
     - Run 021
     - Run 022
   * - Core insertion and skew
     - 320.9, 41.3 ps
     - 315.7, 38.5 ps
   * - cfg_clk and fh_clk skew
     - not read after the tree
     - 6.8 and 16.4 ps (cfg_clk insertion 359.2 ps)
   * - Setup and hold after the tree's repairs
     - +1.76 ps, +10.00 ps (467 hold buffers)
     - +2.34 ps, +10.01 ps (665 hold buffers)

Why the detailed route was slow
-------------------------------

On this machine the stages before the route took 1.1 to 2.7 times as long
as in run 016 on the machine of runs 016 and 017 (global placement 16 min
33 s here at 12 threads against 14 min 45 s at 8; Yosys 5 min 20 s to
9 min 17 s in runs 018 to 022 against 3 min 22 s; global route 15 min
53 s to 19 min 17 s in runs 018 to 021 against 7 min 16 s), and the first
detailed pass 3.0 times (58 min 37 s in run 021 against 19 min 34 s, at 14
threads and a like count of violations). How much of that is the machine
and how much the design was not isolated, since no database of release
1.0 was routed on this machine. What was read is the work: run 021's first
pass left 46,148 violations, 70% of them on M2 and a fifth on M3, where
global routing had used 34% and 37% of the tracks against 18% on M5 and
3.5% on M7:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4   ...
   EOL                  0      0   3050      0    504      0    123
   Metal Spacing       72      0   1125      0   1961      0    165
   Recheck             46      0   8000      0   4728      0    969
   Short                0      1   4327    172    950     14    218
   eolKeepOut           0      0  15789      0   1606      0    502

7b28034 sets the global-routing capacity of M2 to 0.5 and of M3 to 0.4 of
their tracks (``flow/ulsg/layers.tcl``, before global route only, so that
placement is unchanged). As a trial, run 021's repaired database was routed
globally again with those settings and its first detailed pass run to 30%
at 8 threads, then run 021's own guides in the same way, both beside this
run's placement and tree:

.. list-table::
   :header-rows: 1

   * - First pass, 8 threads
     - Run 021's guides
     - M2 at 0.5, M3 at 0.4
   * - Global route demand, M2 / M3 / M5 / M7
     - 34.5 / 36.8 / 17.7 / 3.5%
     - 39.8 / 40.7 / 22.4 / 6.1% of the smaller capacities (M2 536,334 to 410,216, M3 769,136 to 650,739)
   * - Global wire
     - 1,767,054 um, 6 extra iterations
     - 1,796,075 um, 10 extra iterations, no overflow
   * - Violations at 20% and 30%
     - 6,351 and 9,409 (as run 021 at 14 threads)
     - 4,607 and 6,802
   * - Router CPU time to 30%
     - 8,561 s (19 min 3 s)
     - 6,861 s (15 min 0 s)
   * - Router memory at 30%
     - 28.5 GB
     - 29.0 GB

The trial's global route read no SDC, so it routed the 693 clock nets as
signal nets, without their spacing rule.

Global route on this run's placement
------------------------------------

On this run's own placement and tree, with the clock nets under their
rule, global routing converged at none of three settings. The first build
routed at M2 0.5 and M3 0.4. Two copies of its clone, with its tree and
stamps (only the route stamp changed, so the copies started at global
route), then routed side by side from 11:30 and 12:03, one at M2 0.4 and
M3 0.35 (0e807ab), one at the platform's 0.25 on both (7c9e05d):

.. list-table::
   :header-rows: 1

   * - Gcells over capacity after extra iterations
     - 5
     - 10
     - 15
     - 20
     - 25
     - Outcome
   * - M2 0.5, M3 0.4 (434b178)
     - 1,065
     - 252
     - 163
     - 164
     -
     - stopped at 11:50
   * - M2 0.4, M3 0.35 (0e807ab)
     - 692
     - 112
     - 65
     - 55
     -
     - stopped at 12:35
   * - 0.25 (7c9e05d)
     - 183
     - 19
     - 7
     - 4
     - 2
     - GRT-0116 after 30, 13:22

The last one ended with 30 edges of overflow (25 on M6) and 2,051,972 um
of global wire, against 1,767,054 um and no overflow in run 021 at the
same setting. The gcells left over capacity were all horizontal and in the
band between the macro rows, most of them in one column at x = 175.6 um,
y = 94 to 114 um, over the VDD and VSS straps on M5 there. The cells around
that column (x 174 to 177.7 um, y 92 to 116 um) are 355, mostly AO22x1
(139), AO221x1 (94) and OR4x1 (35).

Cause: the placement
--------------------

The detailed placement ended with 1,580,571 um of half-perimeter wire,
against 1,355,814 um in run 021 (+16.6%). The global placer's routability
mode gave up at iteration 760 (run 021: about 2,744) and reverted to no
inflation; the second timing-driven pass then raised the target density
to 0.582 (run 021: 0.557), and the last 51 iterations, which spread the
cells from an overflow of 0.21 to 0.10, took the wire from 1.337 to
1.554 m. In run 021 the wire did not grow after its last timing-driven
pass. The picture shows the band's cells packed toward its north-west,
with the FFT input pins on the west edge about 45 um further north than in
run 021, and a thin south-west corner of the band:

.. image:: pictures/run022-placement.png
   :alt: run 022 after placement (3_place.odb, make layout-image)

The timing-driven passes saw a worst slack of -1.152 ns in every run from
019 to 022, a path that placement cannot move. As a trial, run 022's global
placement ran again from its pin placement with ``GPL_TIMING_DRIVEN=0``
(12 threads, 13:23 to 13:34): it ended at iteration 1,084 with 1,365,057 um
of wire (run 022: 1,553,545 um at iteration 811), with 1.55% of routability
inflation and a final weighted congestion of 1.146 (run 022: 1.128).
8d48f98 turns the timing-driven passes off, and run 023 builds a clean
clone of it.

The layer trial above used run 021's placement, which routed; on run 022's
placement thinning M2 and M3 made convergence worse, not better. 37ccec4
takes the capacities back to the platform's until a placement routes.

What was not done
-----------------

No detailed route, ECO, routed timing, sign-off or own check of main's RTL
exists. The repair at global route with the wider margins (4ae6fde) has
not run, so whether the routed database then needs no edit that moves a
cell is not known.
