025: the Makefile's defaults, and the setup edit's margin
========================================================

A clean checkout of e3cd45d, built with ``make signoff`` at the Makefile's
defaults (``NUM_CORES`` 8, ``ROUTE_CORES`` 10), ended with SIGNOFF FAIL on
four items outside ``signoff/pending``:

.. code-block:: text

   ulsg:slack:setup/fr2/SS: -0.002622 ns (at least 0),
     packer.head_valid[1]$_SDFFE_PP0P_/QN to packer.ring[31][12]$_DFFE_PP_/D;
     2 of 41087 endpoints miss, by 0.003319 ns in all
   ulsg:record:cell_area_um2: 18503, recorded as 16098 (within 322)
   ulsg:record:excepted_endpoints: 2939, recorded as 2883 (within 0.02)
   ulsg:record:power_mw: 125.11, recorded as 122.23 (within 2.44)

No log or database of that build is in this repository; the lines above
are its sign-off's own. Run 024 had used ``NUM_CORES=12``, so its layout is
not the one a clean checkout makes.

The record
----------

``runs/signoff.csv`` holds release 1.0's figures (run 013). Main's RTL
mends and its flow since then (the 25 ps hold margin at global route and
its 18,035 hold buffers in run 024) move cell area, power and the count of
excepted endpoints beyond the record's 2%. The record is renewed by
``make signoff SIGNOFF_ARGS=--record`` on main; run 024's record was not
committed, since that run failed and its layout is not the defaults'.

The setup miss
--------------

The ECO's setup edit repaired misses only (``ECO_SETUP_MARGIN`` 0), and any
edit is followed by a route of the whole block, which moved setup in fr2 at
SS 14.0 ps below the edit's estimate in run 017 (+10.51 to -3.47 ps) and
9.9 ps in run 024 (0.00 to -9.95 ps). The Vt swaps after that route repair
to 5 ps with swaps alone. 1e7511e makes the setup edit repair to
``ECO_SETUP_MARGIN`` (20 ps) whenever the block is routed again (an earlier
edit changed a net, or setup misses), and makes no change otherwise.

The run
-------

The run is a clean clone of e3cd45d in ``/var/cache/ulsg-run025``, built
with ``make route`` at the defaults from 09:48 on 2026-12-27; after the
detailed route a script pulls main (1e7511e) into the clone and runs ``make
signoff SIGNOFF_ARGS=--record``, so the ECO and everything after it are
1e7511e's. The stages up to the detailed route are the same in both
commits (content stamps). CI ran beside its first 30 minutes (9 of 9
passed on a clean clone of 1e7511e, 1,197 s, ``CI_CORES=6``).

Stage times, in minutes: synthesis 4.6, floorplan 2.2, placement 8.4, tree
and its repairs 12.3, global route 20.7, repair at global route 70, detailed
route 140.1.

Figures up to the detailed route:

- Synthesis 112,946 cells (as run 024). The tree stage parted 1 spread
  builder leaf. Its repairs (placement estimate) took setup at SS from
  -240.40 ps to -29.27 ps (54 buffers, 378 cells resized), hold at FF from
  -36.77 ps to +10.00 ps (724 hold buffers), and setup to 0.00 ps (8 cells
  resized); run 024 read 0.00 ps and +10.00 ps with 731 hold buffers.
- Global route: no overflow after 10 extra iterations, 1,919,372 um of
  wire (run 024: 11 and 1,911,736 um).
- The clock reports on ``5_1_grt.odb`` (fr2, global-route parasitics):

  .. code-block:: text

     domain    sinks  insertion   earliest     skew
     core      17255      352.9      294.1     58.8
     cfg_clk      97      381.0      361.7     19.4
     fh_clk     1375      344.9      326.0     18.9
     FAIL fr2: core insertion 352.9 ps is over 350 ps
     clock slew rising 49.6 ps: limit 60 (10.4 inside), aim 55 (5.4 inside)
       at packer.write_position[3]$_SDFFE_PP0P_/CLK, TT

  Run 024 read 356.3 ps of core insertion and 69.6 ps of clock slew here;
  its routed insertion read 21.1 ps under the global-route figure. The
  slew of 49.6 ps is the first global-route figure of 3f064be's tree
  stage.
- The repair at global route (15 ps setup and 25 ps hold margins):

  .. list-table::
     :header-rows: 1

     * - Pass
       - Before
       - After
       - Changes
     * - design, SS and FF
       - setup -41.21 ps; hold -10.30 ps at FF; 44 slew misses at SS
       - no slew or capacitance miss
       - 92 buffers on 44 nets
     * - setup, SS
       - -41.21 ps
       - -0.47 ps (RSZ-0062)
       - 44 buffers, 408 cells resized (292 by Vt)
     * - hold, FF, fr2
       - -5.79 ps
       - +11.00 ps (RSZ-0064 at ``regs.counter[0][28]`` scan input)
       - 17,647 hold buffers, 57 minutes
     * - hold, FF, fr1
       - +11.00 ps
       - +24.98 ps
       - 246 hold buffers
     * - hold, FF, shift
       - -10.31 ps
       - +25.00 ps
       - 119 hold buffers
     * - setup, SS
       - -0.47 ps
       - +4.62 ps (RSZ-0062)
       - 5 buffers, 72 cells resized (56 by Vt)

  The repair ended 10 ps short of its setup margin (run 024: +13.86 ps),
  with 18,012 hold buffers (run 024: 18,035).

Detailed route
--------------

The route ran from 11:54 to 14:14 at 10 threads and ended clean at its
eighth optimization iteration (55,289 violations after the first pass,
then 11,344, 8,853, 603, 159, 14, 10, 10 and 0): 2 h 11 min 15 s of
routing (19 h 59 min of CPU time), a peak of 46.8 GB by the router's
count and 47.9 GB of resident memory by the stage's timer; no page of the
16 GB swap file was used. It left 1,678,460 um of wire and 1,651,964 vias
(M2 284,676 um, M3 503,963, M4 351,785, M5 225,426, M6 265,075, M7
47,534). Run 024's route (1fb8ea6, built at ``NUM_CORES=12`` up to it)
took 1 h 38 min of routing.

Read on the routed database before the ECO (``5_3_fillcell.odb``,
extracted):

- Setup in fr2 at SS -36.19 ps (TNS -1,406.5 ps) on the flow SDC, hold
  +36.48 ps at SS (the design edit's first report), against +4.62 ps at
  global route: 40.8 ps lower, as in run 024 (40.2 ps).
- ``make timing-report TIMING_STAGE=5_3_fillcell`` (fr2's own
  constraints, SS): the worst path runs from
  ``lanes[0].bfp_lane.held_exponent[1]`` to
  ``lanes[0].bfp_lane.prb_data[79]``, through eight buffers of fanout 10
  (six BUFx2 in SLVT and two in RVT, slews up to 112.9 ps), launched at
  314.1 ps and captured at 272.9 ps:

  .. code-block:: text

     Endpoint                                              Required  Actual   Slack
     lanes[0].bfp_lane.prb_data[79]$_SDFFCE_PP1P_/D         1250.25 1286.44  -36.19
     lanes[0].bfp_lane.prb_data[133]$_SDFFCE_PP1P_/D        1235.07 1264.86  -29.79
     lanes[1].bfp_lane.slot[2][55]$_DFFE_PP_/D              1253.60 1282.33  -28.73
     lanes[1].bfp_lane.slot[0][55]$_DFFE_PP_/D              1252.70 1279.54  -26.84
     lanes[0].bfp_lane.prb_data[223]$_SDFFCE_PP1P_/D        1241.71 1265.90  -24.19

  The same report on ``5_1_grt.odb`` (global-route parasitics) has
  ``scheduler.wait_compare[0]`` worst at +4.62 ps, with none of these
  endpoints among the ten worst. Where the 40 ps go between the two was
  not traced further.
- ``make clock-slew-fr2`` with extracted parasitics
  (``CLOCK_TREE_REPORT_ONLY=1``): 53.8 ps rising at TT, worst at
  ``packer.write_position[3]`` on ``core_tree_0_2_7_1``; no clock pin over
  the 60 ps limit or the tree's 55 ps aim. Run 024 read 80.3 ps here.
- Picture of the routed database: ``pictures/run025-routed.png`` (``make
  layout-image IMAGE_STAGE=5_3_fillcell``).

ECO
---

The script pulled 1e7511e into the clone at 14:14 and ``make signoff``
started the ECO's edits on the routed database:

.. list-table::
   :header-rows: 1

   * - Edit
     - Corner, constraints
     - Before
     - Changes
   * - design
     - SS, flow SDC
     - setup -36.19 ps, hold +36.48 ps; 54 slew misses within the margin
     - 77 buffers on 50 nets, 4 cells resized (81 cells on 135 nets)
   * - design
     - FF, flow SDC
     - hold +14.31 ps
     - none
   * - hold
     - FF, fr2
     - +14.54 ps
     - none
   * - hold
     - FF, fr1 and shift
     - +14.54 ps and +12.40 ps
     - none
   * - setup
     - SS, flow SDC
     - -35.87 ps, 716 endpoints under the 20 ps margin (TNS -1,274.9 ps)
     - see below

The earlier edits had changed 135 nets, so the setup edit repaired to 20
ps. Its first ``repair_timing`` stopped after 80 iterations (22 cells
resized, -9.62 ps) with

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'lanes\[0\].bfp_lane.held_exponent\[1\]$_SDFFCE_PP1P_/QN' and net '_000097_'
   at grid (166725, 145635): found route to 1 pins, expected 2

and the stage failed. The net is the first net of the routed worst path
above; the session's 27 EST-0026 warnings (26 nets with a pin that their
route misses) do not name it. Run 024's setup edit, at 0 ps, had ended
after 43 resizes and 2 buffers.

The setup edit of 7c92491 goes on, when ``repair_timing`` stops
with RSZ-0074, with a second ``repair_timing`` restricted to the moves
``vt_swap,sizeup,swap``, which build no buffer tree. That edit was run by
hand in the clone (the make rule's own command, on the same
``5_4_eco_hold_shift.odb``) from 14:46: the first call stopped as before,
and the second repaired 573 endpoints in 45 s (174 cells resized, 125 of
them by Vt, and pin swaps on 13), ending at +20.05 ps on the estimate
with TNS 0 and hold at SS +21.72 ps. The edit changed 194 cells on 604
nets and wrote ``5_4_eco_setup.odb``.

The ECO's reports on the edited database before its route (the
``ECO_REPORT`` of ``make eco-edits``, run by hand from the clone's
Makefile at 4 threads, 15:00 to 15:05; the 604 changed nets are global-route
estimates, the rest extracted):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - fr2
     - +14.78
     - +36.19
     - +246.29
     - +14.54
   * - fr1
     - +380.15
     - +36.14
     - +779.97
     - +14.54
   * - shift
     - +804.15
     - +8.70
     - +889.10
     - +12.10

With fr2's own constraints the edited database reads +14.78 ps at SS,
where the flow SDC read +20.05 ps.

Not run in the session
----------------------

The ECO's route of the whole block (2 h 20 min for the first route of this
run), the Vt swaps, the finish, ``make signoff`` and the record. The
session's landing time came before the route could end, so it was not
started. Whether the route keeps setup above 0 ps from the edit's +20.05
ps estimate, whether the sign-off's ``lvs``, ``routing``, ``parasitics``
and ``clocks`` items pass on main's flow, and the renewed record are
open.
