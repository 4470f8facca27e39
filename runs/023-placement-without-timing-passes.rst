023: the range mend placed without the timing-driven passes
===========================================================

The run builds a clean clone of 8d48f98, which is run 022's flow with the
global placer's timing-driven passes off, with ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` from 13:24 on 2026-12-25, on the machine of run
022. CI ran beside its placement and tree at ``CI_CORES=6``.

Placement
---------

Synthesis and the outline equal run 022's (112,946 cells, 15,551.1 um2 of
cells, core 330.75 x 293.76 um at 56.25%). Global placement ended at
iteration 1,084 with 1,365,057 um of wire, as in the trial on run 022's pin
placement. Without the timing-driven passes, whose own repair_design kept
its buffers in run 022, the placement's repair_design found 804 slew and
291 capacitance misses and put in 5,720 buffers on 794 nets (run 021: 44
on 21), and detailed placement ended at 1,459,707 um (run 021: 1,355,814;
run 022: 1,580,571).

Tree
----

.. list-table::
   :header-rows: 1

   * - Figure (fr2, SS, placement parasitics)
     - Run 022
     - Run 023
   * - Core insertion and skew
     - 315.7, 38.5 ps
     - 313.8, 37.0 ps
   * - Setup before the tree's repair
     - -27.76 ps
     - -240.40 ps (4,772 endpoints)
   * - Setup after the first repair and after the last
     - +2.34 and +2.34 ps
     - -29.27 ps (3 endpoints, ``scheduler.wait_compare[0]`` the last to go) and 0.00 ps
   * - Hold after its repair (FF)
     - +10.01 ps, 665 buffers
     - +10.00 ps, 731 buffers

Global route
------------

Global routing converged at the platform's layer capacities after 11 extra
iterations (21 gcells over capacity after 5, 2 after 10), in 25 min 1 s of
routing, with 1,911,736 um of global wire (run 021: 1,767,054 um after 6;
run 022: 2,051,972 um and GRT-0116 after 30) and 27.24% of the resources
used:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1556610        570514           36.65%             0 /  0 /  0
   M3             2088787        832327           39.85%             0 /  0 /  0
   M4             1611950        507854           31.51%             0 /  0 /  0
   M5             1961817        391851           19.97%             0 /  0 /  0
   M6             1620609        482293           29.76%             0 /  0 /  0
   M7             1736319         96061            5.53%             0 /  0 /  0

.. image:: pictures/run023-global-route.png
   :alt: run 023 at global route, before its repair (5_1_0_grt.odb, make layout-image)

The band's cells again lean north-west, with the FFT pins on the west edge
where run 022 had them, but the band is filled further south and east than
in run 022.

State at the end of the session
-------------------------------

The repair at global route (slew and capacitance at both corners, setup to
15 ps and hold to 25 ps) started at 14:51, with the detailed route, the ECO
and the sign-off behind it in the same ``make signoff``. None of them had
ended when these figures were written, and a session's runs end with it, so
the databases in the clone up to the last one written are what a later
``make signoff`` in the same clone goes on from. No routed timing, routed
clock tree, detailed-route time or memory, ECO, sign-off or own check of
this run is recorded here.
