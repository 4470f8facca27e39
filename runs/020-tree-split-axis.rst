020: the core tree's split axis on run 019's placement
======================================================

Run 019 left the mended RTL with 383.3 ps of core insertion and 82.3 ps of
skew at global route (limits 350 and 80), where run 017 had read 350.3 ps
with release 1.0's RTL and the same tree scripts. The trials here used a
copy of run 019's placement of c63eb92, whose flow inputs are main's (only
``rtl/ulsg_scheduler.sv`` differs), from the tree stage on. Its synthesis
stamp was written again for main's RTL, so that make started at the tree
and placed nothing. They ran on 2026-12-25 on the machine of run 019 (15
cores, 47 GB) at ``NUM_CORES=4``, on the branch ``tree-rework``.

Cause
-----

The latest sinks of run 019 hang from the two west level-1 buffers, which
stood at (101, 115) and (97, 183) um, while the east ones stood at (224,
155) and (295, 155) um. The west half had been split across y, not x. Its
registers spanned 9 to 187 um in x but 9 to 209 um in y, because one
register, ``symbol_buffer.band_write_data[44]``, was placed at y = 9.3 um,
at the far end of a south macro channel and 80 um below the band. The
split took the longer side of the group's box, so that one register turned
it. Both west level-1 nets then ran across the whole half (HPWL 187 and 159
um, 10 and 8 level-2 buffers), and the trunk's second buffer, at the centre
of the four, stood 95 um east of both. At global route the latest path
took 29.1 ps of wire from the trunk to its level-1 buffer and 23.1 ps from
there to level 2 (run 019's check):

.. code-block:: text

   stage                  cell                   in      out    delay     wire
   core_trunk_1           BUFx24_ASAP7_75t_SL   135.1    178.6    43.5     29.1
   core_tree_0_0          BUFx24_ASAP7_75t_SL   207.7    251.1    43.4     23.1
   core_tree_0_0_0        BUFx24_ASAP7_75t_SL   274.1    314.3    40.2     22.9
   core_tree_0_0_0_15     BUFx16f_ASAP7_75t_SL  337.2    368.6    31.4     14.7

Run 018's placement (51b3bfd), whose registers all lay above y = 89 um,
split its west half across x into two quarters. Run 017's database is no
longer kept, so its split was not read.

Fix (8079cc4)
-------------

Each group is now halved across the axis whose halves span less (the
larger of the two halves' half perimeters), in the levels and in the leaf
groups alike. On run 019's placement the west half is split across x
again, the level-1 buffers stand at 51, 140, 228 and 295 um, and the
far register ends in a leaf of its own group with three band registers.

.. list-table::
   :header-rows: 1

   * - Build
     - After the tree (placement estimate): insertion, skew
     - Global route (``5_1_0_grt.odb``): insertion, skew
     - Hold buffers after the tree
     - Setup at SS after the tree's repair
   * - Run 019 (c63eb92)
     - 350.8, 70.2
     - 383.3, 82.3
     - 678
     - +1.62
   * - Trial 1, 8079cc4
     - 315.0, 38.4
     - 351.6, 55.0
     - 376
     - +0.02 (-83.36 before the repair; run 019 -108.65)

The latest path of trial 1 at global route (fr2, slow corner):

.. code-block:: text

   core      17509      351.6      296.5     55.0
     latest   symbol_buffer.band_write_data[44]$_DFF_P_/CLK
     earliest symbol_buffer.g_bank[13].sram.macro/clk
   core_trunk_0           BUFx24_ASAP7_75t_SL    71.4     97.9    26.5     29.3
   core_trunk_1           BUFx24_ASAP7_75t_SL   127.3    168.8    41.5     14.4
   core_tree_0_1          BUFx24_ASAP7_75t_SL   183.3    222.8    39.5     25.5
   core_tree_0_1_1        BUFx24_ASAP7_75t_SL   248.3    290.9    42.7     19.5
   core_tree_0_1_1_0      BUFx16f_ASAP7_75t_SL  310.5    340.1    29.7     11.4

In fr1 the same database reads 341.7 ps and 55.0 ps of skew. The tail is
short and not one branch: the far register's leaf (83 um
across) reaches 351.5 ps, a leaf of 34 registers 14 um across under
``core_tree_0_1_4`` 351.4 ps, and the next ones 349.6 and 348.7 ps. The
leaves' nets took up to 11.5 ps of wire at global route, against 2 to 4
ps in the placement estimate. Routing took 22.5 ps off the global-route
figure in run 017, so about 330 ps routed may be expected; that is an
estimate.

The SRAMs stay ahead of their lane registers: after the tree the macro
target was 286.7 ps and the macros came to 276.5 to 283.5 ps, against
lane registers from 290.0 ps; at global route they are at 296.5 to 308.2
ps, against 315.6 ps. Bank 0 is at its fastest pair of buffers (287.3 ps
after the tree, 0.6 ps past the target). ``cfg_clk`` (337.8 ps, 6.6 ps of
skew) and ``fh_clk`` (340.2 ps, 16.9 ps) read as in run 019, and the scan
chains were ordered by leaf with the same flops in each chain. Global
route needed 4 extra iterations and gave 1,766,113 um of wire (run 019: 5
and 1,771,145 um).

The repair at global route (``make grt-repair``, 26 minutes) took setup
at SS from -42.77 to +0.14 ps (run 019: -45.99 to +0.16) and put in 269
hold buffers in fr2, none in fr1 and 43 in shift (run 019: 318, none and
119), each mode ending at +10.01 ps at FF. Its clock reports on
``5_1_grt.odb`` gave the same 351.6 ps and 55.0 ps, but 62.0 ps of clock
slew at TT on one leaf net (run 019: 48.9 ps):

.. code-block:: text

   62.0 rise     35  core_tree_0_0_2_7/Y (BUFx16f_ASAP7_75t_SL)  scheduler.wait_queue[16][19]$_DFFE_PP_/CLK
   47.3 rise     34  core_tree_0_1_3_14/Y (BUFx16f_ASAP7_75t_SL) scheduler.third_prbs_match$_DFF_P_/CLK
   FAIL fr2: 14 clock pins over 60 ps, worst 62.0 ps at scheduler.wait_queue[16][19]$_DFFE_PP_/CLK

That leaf's 35 registers lie within 21 um (half perimeter), and its net
took 19.5 ps of wire at global route, the most of any leaf. The next leaf
is at 47.3 ps, so it looks like one net routed round a crowded part of
the waiting queue rather than leaves that are too large; its route was
not read. The sign-off measures the slew
on the routed database (release 1.0: 62.0 ps at global route in run 015,
58.3 ps signed off); this one has not been routed.

Constructions compared on the global-route database
---------------------------------------------------

Other constructions were compared by rebuilding only the core tree on
run 019's ``5_1_0_grt.odb`` and routing the changed nets incrementally,
about 5 minutes each. Run 019's own tree read 376.7 ps that way, 6.6 ps
under its full global route, so these figures only rank the trials.

.. list-table::
   :header-rows: 1

   * - Construction
     - Core insertion, skew
     - What the breakdown showed
   * - Run 019's tree
     - 376.7, 75.7
     -
   * - Split axis by the halves' span (the fix)
     - 348.5, 47.6
     - level-2 inputs within 3 ps of each other
   * - The fix with fan-outs 8, 8 and 8
     - 369.7, 69.4
     - the trunk's second buffer drives 8 level-1 buffers over 306 um: 49 ps of wire and 130 to 160 ps of slew at their inputs
   * - The fix with fan-outs 4, 16 and 8
     - 356.3, 55.3
     - level-1 nets of 16 loads take 36.6 ps of wire (as in run 014)
   * - The fix with spread leaf groups halved down to 2 registers (not 8)
     - 365.0, 64.0
     - the channel registers' own leaves load the level-2 net with 40 ps of wire

Not checked
-----------

The detailed route, extraction and the sign-off did not run, nor did the
scan shift simulation, so the clock slew above and the routed insertion
are open. The run used c63eb92's netlist; main's scheduler is being
changed, and a new netlist will be placed afresh.
