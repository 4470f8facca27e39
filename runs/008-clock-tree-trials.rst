008: clock tree constructions on the scanned placement
======================================================

Six runs of the tree stage (``do-4_1_cts``, 3 threads) on ``3_place.odb``
of run 004 (scanned, RTL of d2de37c), each with its own pre- and post-tree
hooks, outside the committed flow. Each was measured with
``tests/clock_tree`` in fr2 at the slow corner with derates and placement
parasitics, before any timing repair. The question was which construction
can bring the core insertion to 350 ps, since runs 003 and 007 stayed at
517 to 551 ps with the builder's own tree.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 10 16 12

   * - Run
     - Construction
     - Core (ps)
     - cfg_clk (ps)
     - Skew core / cfg / fh (ps)
     - Clock buffers
   * - trial 1
     - The committed flow of run 006
     - 524.3
     - 553.8
     - 57.8 / 9.4 / 22.5
     - 420
   * - trial 2
     - SLVT mux and divider cells, no tree on the ``clk_fr2`` and
       ``clk_fr1`` port nets, three ``BUFx24`` from the mux to the sinks'
       centre, two ``BUFx16f`` on ``cfg_clk``, the builder below, each
       macro fed from its channel's mouth
     - 459.3
     - 358.9
     - 49.3 / 9.4 / 22.5
     - 410
   * - trial 3
     - Two ``BUFx24`` trunk buffers, then an own tree by halving the sinks
       at their centroids: 4 and 32 ``BUFx24``, 256 ``BUFx16f`` leaves of
       about 65 sinks; macros straight from the trunk net, one buffer a row
     - 379.1
     - 373.9
     - 96.2 / 9.4 / 22.5
     - 366
   * - trial 4
     - As trial 3 with 128 ``BUFx24`` leaves of about 129 sinks
     - 419.3
     - 359.0
     - 133.9 / 9.4 / 22.5
     - 213
   * - trial 5
     - As trial 3, with the macros behind a splitter buffer at the root
     - 375.3
     - 373.9
     - 45.0 / 9.4 / 22.5
     - 367
   * - trial 6
     - As trial 5, with two buffers a macro row and ``BUFx16f`` at the macro
       pins
     - 383.5
     - 373.9
     - 52.2 / 9.4 / 22.5
     - 369

What the runs showed
--------------------

- The builder put two ``BUFx12`` on the ``clk_fr2`` port net ahead of the
  mux, for its gate and two synchroniser flops, at 47 ps. Listing the tree
  nets for the builder (``-clk_nets``) leaves them out.
- With ``ICGx1`` and ``OR3x4`` in SLVT the mux output comes at 65 to 75 ps
  in place of 126 ps, the plan's mux budget.
- ``cfg_clk``'s ``OR2x2`` drove 147 um of wire unbuffered, at 109 ps and a
  225 ps slew. An ``OR2x6`` and two ``BUFx16f`` bring ``cfg_clk`` to 359 to
  374 ps, within its 420 ps.
- The two ``BUFx6f`` that placement's repair put on the mux output take
  64 ps. The ``BUFx24`` trunk is faster, but the 150 um from the mux to the
  band's centre still takes about 110 ps.
- Below a trunk the builder still makes seven levels. The own tree makes
  three over the band (trial 3: 33 ps root wire, 44 and 37 ps for the two
  levels, 34 ps for the leaf, 4 ps to the register). Leaves of 129 sinks
  (trial 4) are slower, at a 209 ps sink slew.
- Fed straight from the trunk (trial 3), the macros come 75 ps before their
  lane registers, hence the 96 ps of skew. Behind a splitter (trial 5) skew
  falls to 45 ps, but each row's 284 um spine adds 48 ps at its far ends,
  so banks 0, 1, 7 and 8 come 30 to 35 ps after their earliest lane
  register.

Best and what limits it
-----------------------

trial 5 is the best: core 375.3 ps (361.7 ps for the registers alone),
``cfg_clk`` 373.9 ps, skew 45.0 ps. About 100 ps of the register path is
wire on the M5 estimate (150 um from the mux to the band's middle, then up
to 116 um across it), and 75 ps is the port and the mux, which leaves about
185 ps for six buffer stages. It misses the core budget by 25 ps, and its
far macros are late. No fr1 or shift check, and no timing repair, was run
on these trees.

The construction is to be folded into the flow's tree hooks, with the
macros fed nearer the trunk, and taken through a whole pass. Run 007's
routed database keeps the builder's tree.
