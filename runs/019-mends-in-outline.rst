019: the mended RTL in release 1.0's outline
============================================

The run builds a clean clone of c63eb92 (abca2dd's serial resize, the
outline's whole step at or below 56%, and the tests of the four mends) with
``make final NUM_CORES=12`` from 21:43 on 2026-12-24, on the machine of run
018 (15 cores, 47 GB, no swap file). Its RTL lacks the two resize mends
found afterwards (5da21a8, 06e7b80), so nothing from it can be signed off
for main; it measures what the mended block does to the floorplan, the
tree and closure.

Synthesis and floorplan
-----------------------

115,281 cells with 18,958 flip-flops (release 1.0's RTL: 112,679 and
18,610), 15,694.0 um2 of cells with their scan twins. The outline script
gave the core of release 1.0, 330.75 x 293.76 um (die 335.07 x 298.08 um,
99,878 um2), at 56.40%. CI's floorplan check on cb81047, whose flow inputs
are those of c63eb92, read 56.78% with the placed cells (limit 56% within
one point).

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, fr2 SS
     - Hold
     - Hold buffers
   * - After the tree, before repair (``4_2_setup``)
     - -108.65, TNS -17,455.5
     - -29.56
     - 
   * - After the tree's repairs (``4_4_setup``)
     - +1.62
     - 
     - 678
   * - Global route, before its repair (``5_1_1_setup``)
     - -45.99, TNS -8,908.3
     - -11.83 (FF)
     - 
   * - Global route, after its repair (``5_1_5_setup``)
     - +0.16, TNS 0
     - +10.00 (FF, fr2, fr1 and shift)
     - 318 (fr2), 119 (shift)

Global routing had no overflow (25.42% of the resources used). The clock
check at global route (fr2, slow corner, global-route parasitics) read:

.. code-block:: text

   core      17509      383.3      301.0     82.3
     latest   scheduler.wait_queue[26][86]$_DFFE_PP_/CLK
     earliest symbol_buffer.g_bank[3].sram.macro/clk
   core insertion 383.3 ps: limit 350 (33.3 over), aim 340 (43.3 over)
   core skew 82.3 ps: limit 80 (2.3 over)
   worst rising slew 48.9 ps at scheduler.wait_queue[26][86]$_DFFE_PP_/CLK

After the tree the same check read 350.8 ps and 70.2 ps of skew, with the
latest sink again in the waiting queue (``wait_queue[10][35]``). Run 017,
with release 1.0's RTL and the same tree scripts, read 350.3 ps and 51.9
ps at global route, and its routed database 327.8 ps. The latest path
here runs through ``core_tree_0_0``, ``core_tree_0_0_0`` and the leaf
``core_tree_0_0_0_15``, each BUFx24 stage taking 40 to 44 ps. Every SRAM
is clocked 20 to 22 ps ahead of its lane registers (305.0 to 307.2 ps
against 327.2 ps).

The mended block has 348 more flip-flops than release 1.0's, nearly all
in the scheduler, whose waiting queue holds the latest sinks. If routing takes off the 22.5 ps it took in run 017, the core
insertion would still be about 361 ps, over the 350 ps limit; that is an
estimate, and the tree needs its own work for this RTL.

Detailed route
--------------

The detailed route started at 23:22 with 14 threads. Its first pass ended
after 52 min 40 s with 48,432 violations, at a peak of 44.2 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48432.
   [INFO DRT-0267] cpu time = 11:23:29, elapsed time = 00:52:40, memory = 39304.38 (MB), peak = 44245.36 (MB)

Release 1.0's build of run 016 ended its first pass in 19 min 34 s with
44,577. The first 20 minutes here ran beside CI, a mutant-proof run and
gate-level clock-switch runs on other cores, and the available memory fell
to 3.5 GB, so the time is not a clean comparison. The run was stopped at
00:39 during the first optimization pass, because its RTL is behind main's
and its tree misses the limits, so the routed timing, the ECO, the sign-off
and every own check of this run are not in it.

.. image:: pictures/run019-global-route.png
   :alt: run 019 at global route (5_1_grt.odb, make layout-image)

