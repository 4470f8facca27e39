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
