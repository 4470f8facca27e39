021: the mended RTL with the sizing stages, laid out
====================================================

The run builds a clean clone of 4c1480e (the four RTL mends, waiting
descriptors sized in four stages) on 2026-12-25 on the machine of runs 019
and 020 (15 cores, 47 GB, no swap file). ``make place NUM_CORES=12`` ran from
02:53 to 03:45 beside the bench, the mutant run and run 020's trials. The
tree and global route first ran with the tree scripts of 4c1480e
(``make global-route NUM_CORES=8``, 03:46 to 04:33). The clone was then
brought to 4c89e5c, which adds run 020's split axis (8079cc4) and the
halving of spread builder leaves (4c89e5c), and ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` went on from the tree stage at 04:38. Between
4c1480e and 4c89e5c no input of synthesis, floorplan or placement changed,
so their content stamps held and those stages did not run again.

Synthesis and floorplan
-----------------------

113,093 cells with 18,696 flip-flops and 15,604.1 um2 of cells with their
scan twins (c63eb92 of run 019: 115,281, 18,958 and 15,694.0). The waiting
queue's entries hold 88 bits in place of 101, and the serial resize and its
size registers are gone. The outline script gave release 1.0's core,
330.75 x 293.76 um (die 335.07 x 298.08 um, 99,878 um2), at 56.30%.

Tree
----

With the tree scripts of 4c1480e the tree stage read 315.8 ps of core
insertion and 35.2 ps of skew on the placement estimate, and 358.8 ps and
63.9 ps at global route before its repair. The latest core path there took
42.6 ps of wire from a level-2 buffer to its leaf. Two cfg_clk leaves of
the builder spanned 88 and 91 um, because ``regs.read_address[4]`` to
``[9]`` were placed 65 um south of the register block, and one of them read
69.5 ps of clock slew at TT after the tree (limit 60):

.. code-block:: text

   slew edge   pins  driver                                          worst pin
   69.5 rise     10  clkbuf_3_2__f_cfg_trunk_1_out/Y (BUFx12_ASAP7_75t_SL) regs.read_address[8]$_SDFFE_PN0P_/CLK
   47.9 rise      7  clkbuf_3_0__f_cfg_trunk_1_out/Y (BUFx12_ASAP7_75t_SL) regs.read_address[4]$_SDFFE_PN0P_/CLK

4c89e5c halves a builder leaf whose registers span more than one and a half
core leaves (67.5 um) and hangs the far half on a second buffer on the same
input. Both cfg_clk leaves were halved, and no fh_clk leaf (the widest spans
52 um).

.. list-table::
   :header-rows: 1

   * - Figure (fr2, slow corner)
     - Tree scripts of 4c1480e
     - 4c89e5c
   * - Core insertion and skew after the tree
     - 315.8, 35.2
     - 320.9, 41.3
   * - Core insertion and skew at global route
     - 358.8, 63.9 (before the repair)
     - 346.1, 47.7 (after the repair)
   * - cfg_clk insertion and skew at global route
     - 372.3, 28.3
     - 365.4, 18.4
   * - Worst clock slew at TT after the tree
     - 69.5 (cfg_clk leaf)
     - 30.8
   * - Worst clock slew at TT at global route
     -
     - 57.2 (one core leaf of 34 registers; aim 55)

The latest core path at global route (4c89e5c):

.. code-block:: text

   core      17247      346.1      298.4     47.7
     latest   ingress.stage[2][124]$_DFFE_PP_/CLK
     earliest symbol_buffer.g_bank[10].sram.macro/clk
   core_trunk_0        BUFx24_ASAP7_75t_SL   71.1    98.2   27.2   28.1
   core_trunk_1        BUFx24_ASAP7_75t_SL  126.3   166.9   40.6   18.5
   core_tree_0_1       BUFx24_ASAP7_75t_SL  185.4   226.5   41.1   19.4
   core_tree_0_1_2     BUFx24_ASAP7_75t_SL  245.9   290.0   44.1   23.1
   core_tree_0_1_2_1   BUFx16f_ASAP7_75t_SL 313.1   343.5   30.4    2.6

Every SRAM is clocked 22 to 30 ps ahead of its lane registers at global
route (298.4 to 305.9 ps against 327.9 ps).

Timing to global route
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, fr2 SS
     - Hold
     - Hold buffers
   * - After the tree, before repair (``4_2_setup``)
     - -0.21 (run 019: -108.65)
     - -31.54 (FF)
     -
   * - After the tree's repairs (``4_4_setup``)
     - +1.76
     - +10.00 (FF, ``4_3_hold``)
     - 467 (run 019: 678)
   * - Global route, before its repair (``5_1_1_setup``)
     - -65.32, TNS -12,842.6
     - +18.93 (SS)
     -
   * - Global route, after its repair (``5_1_5_setup``)
     - +0.48, TNS 0
     - +10.01 (FF, fr2, fr1 and shift)
     - 236 (fr2), 31 (shift)

Global routing had no overflow, with 25.22% of the resources used and 1.77 m
of wire.

.. image:: pictures/run021-global-route.png
   :alt: run 021 at global route (5_1_grt.odb, make layout-image)

Detailed route
--------------

The detailed route started at 05:47 with 14 threads, with nothing else
running beside it. Its first pass and first optimization iteration read:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46148.
   [INFO DRT-0267] cpu time = 12:30:29, elapsed time = 00:58:37, memory = 38401.11 (MB), peak = 43615.76 (MB)
   [INFO DRT-0199]   Number of violations = 6862.
   [INFO DRT-0267] cpu time = 13:24:49, elapsed time = 01:01:37, memory = 39892.42 (MB), peak = 46174.20 (MB)

The peak of 46.2 GB left under 3 GB of the machine's 47 GB, with no swap
file. Release 1.0's build of run 016 ended its first pass in 19 min 34 s
with 44,577 violations, and run 017's whole detailed route took 1 h 17 min
at 44.5 GB, so this route is about three times slower than release 1.0's
for a like count of first-pass violations. Its cause was not read.

The run was stopped at 08:05 in the second optimization iteration, because
the ECO's edits and its route of the whole block (about as long as this
route) and the sign-off steps could not end within the session. Nothing
after global route was measured: no routed timing, routed clock tree,
ECO, sign-off or own check of this run exists.

What was not done
-----------------

The sign-off of main's RTL is open. Run 021's database carries the RTL of
4c1480e. e548833 declares the sizing stages differently so that Icarus
elaborates the RTL (the four-state run failed to compile 4c1480e's), with
the same logic, so a sign-off of main needs a clean clone of e548833 or
later, not this database.
