018: the four RTL mends of 51b3bfd, over the outline
=====================================================

The run built a clean clone of 51b3bfd, the first form of the four RTL
mends (clock mux return, ``cp_tready`` in a fronthaul reset, the order of
the crossing FIFO resets, and descriptor sizing by the held symbol), with
``make final NUM_CORES=8`` on 2026-12-24 from 20:06. It was stopped at
21:43, as detailed routing began, because the synthesized block no longer
fitted the outline.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 5f20314 (release 1.0's RTL)
     - 51b3bfd
   * - Cells, synthesized
     - 112,679
     - 129,207
   * - Flip-flops
     - 18,610
     - 20,246
   * - Cell area with scan twins (``scripts/outline.py``)
     - 15,377.1 um2
     - 17,478.5 um2
   * - Core and die
     - 330.75 x 293.76 um, die 99,878 um2
     - 330.75 x 304.56 um, die 335.07 x 308.88 um, 103,497 um2

The die is over the outline's 100,000 um2. A synthesis of the scheduler
alone (Yosys, generic gates) put the growth in its waiting queue. Each of
the 32 entries kept the raw mask and the PRB count it was sized with, which
with their head reads came to 1,623 more flip-flops, and the resize copy
wrote any entry back, which took 5,552 more muxes.

Placement, tree and global route
--------------------------------

The larger die placed, routed globally and closed the repair at global
route. These figures are from the flow's own reports and were not carried
further.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, fr2 SS
     - Hold
     - Overflow
   * - After the tree (``4_4_setup``)
     - +0.24
     - 
     - 
   * - Global route, after its repair (``5_1_5_setup``)
     - +0.13, TNS 0
     - +10.01 (FF, fr2)
     - 0
   * - Clock tree at global route
     - core insertion 364.9 ps against 350, skew 64.3 ps; clock slew 63.6 ps
       at ``scheduler.wait_queue[28][94]`` against 60
     - 
     - 

The core tree, built for release 1.0's band, grew with the 129,207-cell
netlist and a band 10.8 um taller, and missed both its insertion limit and
the clock slew limit.

Fix
---

abca2dd keeps one range flag in each waiting entry and a fresh bit beside
the queue, keeps the whole mask in the groups of a waiting entry that runs
to the carrier's end under a mask, and sizes a stale or masked head again
one group a cycle into its own registers. Synthesis then gave 115,281 cells
and 15,694.0 um2, 316.9 um2 over release 1.0's RTL. ``scripts/outline.py``
now takes the whole row step at or below the 56% height, which gives the
core of release 1.0 (293.76 um high, 56.40% utilization, die 99,878 um2);
the nearest step would have given 295.92 um and 100,601 um2. Run 019 builds
c63eb92, which holds it with the new tests.

Not run: detailed routing, the ECO, sign-off and every own check on this
netlist. No layout picture was taken.
