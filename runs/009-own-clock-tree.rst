009: own core tree and macro trunk in the flow
==============================================

The construction of run 008's trial 5, written into ``clock_prepare.tcl`` and
``clock.tcl`` with a new macro feed, and taken through the tree stage as
the Makefile runs it (the tree, then setup at SS, hold at FF, setup at SS,
3 threads) on ``3_place.odb`` of run 004. Nothing past the tree stage was
run.

Macro feed
----------

Rewiring trial 5's macro feed on its own database (fr2, slow corner,
placement parasitics) chose the feed:

.. list-table::
   :header-rows: 1

   * - Macro feed
     - Macros (ps)
     - Registers (ps)
   * - trial 5, a splitter buffer at the root
     - 330 to 375
     - 331 to 362
   * - Splitter beside the first trunk buffer
     - 312 to 356 south, 340 to 383 north
     -
   * - Four row buffers on the first trunk buffer's output
     -
     - second trunk buffer 28 ps later
   * - A macro trunk from the mux output
     - 263 to 333
     - 4 ps later

Without the buffer at each channel's outer end the macros came 20 ps later.
Three other layouts of the own tree's first level were tried and none
helped: splitting into quadrants first put registers at up to 383 ps, and
moving the first-level buffers 30% towards the trunk gave 367 to 369 ps.

The SLVT mux cells are larger than the floorplan's fixed clock-cell slots,
and the first run stopped in ``check_placement`` (DPL-0033). They are now
legalized with the tree's buffers, and moved at most 8.8 um.

Results
-------

``tests/clock_tree`` on ``4_cts.odb``, slow corner with derates, placement
parasitics::

   domain     fr2: insertion  earliest   skew    fr1: insertion  earliest   skew
   core             365.7      292.1     73.7          356.3      282.6     73.7
   cfg_clk          375.2      365.8      9.4          365.8      356.3      9.4
   fh_clk           360.6      338.1     22.5          360.6      338.1     22.5

Every macro is clocked 11 to 53 ps before its earliest lane register
(345.0 ps). The core insertion misses by 15.7 ps in fr2 and 6.3 ps in fr1,
and the latest sink is a register (``scheduler.wait_queue[12][92]``), not
a macro. The registers alone reached 361.7 ps in trial 5, and the macro
trunk's load on the mux output adds 4 ps.

The scan legs took 4 buffers for ``cfg_clk`` (120.5 ps shallower than the
core tree) and none for ``fh_clk`` (8.4 ps).

.. list-table::
   :header-rows: 1

   * - Pass
     - Before
     - After
     - Cells
     - Time
   * - Setup, SS
     - WNS -13.4, TNS -13.4
     - +4.6
     - 1 buffer, 1 Vt swap
     - 278 s
   * - Hold, FF
     - -44.0
     - +10.0
     - 1,636 hold buffers (run 007: 2,197)
     - 318 s
   * - Setup, SS
     - +4.6
     - +4.6
     - none
     - 228 s

In shift at the fast corner hold is +1.15 ps (``fft_tdata[104]`` to
``ingress.beat_data[104]``) and setup is met. One slew miss remains,
``place30618/A`` at 348.6 ps against 320 ps, a data net that placement
already left at 347.3 ps.

The tree stage's database before repair, as the tree stage of 1878647 gives
it again on the same placement (the scan legs take the same 4 and 0
buffers):

.. image:: pictures/run009-clock-tree.png

This tree is the flow's from here on. The routed database of the first
full pass (runs 007 and 010) was built with the builder's tree.
