013: closure pass
=================

A clean clone, started at 20:49 UTC on 2026-12-21 with ``NUM_CORES=8``,
with build/ linked to a cache folder that is kept between sessions.
Synthesis and the floorplan ran at f1152ac, placement at 8b80782, the tree
at 8f85529, and global route and its repair at 45ff0a0. The commits
between them change no input of an earlier stage (the content stamps
agree). Run 012's own build is kept beside it, and the trials below ran on
copies of its databases.

Synthesis
---------

The RTL is 9cb2264. The held sections now read the waiting queue's head
through a copy of its read pointer for each of the 100 section bits (33
loads at most on each copy), because in run 012 the pointer's lowest bit
drove 3,200 mux inputs through six buffers and was the worst fr2 setup
path (-49.9 ps at sign-off). Synthesis took 3 min 25 s:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flip-flops
     - Area (um2)
   * - Run 012 (RTL before c5279c6)
     - 111,551
     - 18,120
     - 52,335
   * - Run 013
     - 112,679
     - 18,610
     - 52,548

The 490 extra flip-flops are the pointer copies and c5279c6's changes.
The bench (18 of 18), mutants (29 of 30 and 19 of 20), coverage, reset-x,
latency and the RTL clock switch gave the same results on this RTL. The
group-size mutant's invariant proof needed one more assertion (the copies
equal the pointer), since induction from an arbitrary state mixes entries
in the head.

Placement
---------

Global placement took 13 min 45 s with 27.7% of routability inflation. The
first placement ran at f1152ac and was stopped to take in 8b80782.

Port buffers
~~~~~~~~~~~~

Timing-driven placement had pulled port buffers up to 149 um from their
pins in run 012, and ``input283`` (``s_axil_awaddr[2]``) failed the
sign-off's slew limit with 0.326 ns at its input. ``port_buffers.tcl`` now
puts each of the 900 port buffers back at its pin after global placement.
On run 012's placement the farthest buffer is then 12.4 um from its pin
(149.1 um before) and the worst slew at a port pin 36.6 ps (269.8 ps). The
long wire moves inside the block instead (``output358/A`` at 305 ps), so
repair now keeps a 20% slew margin, the rise that routing gave in run 012.
In run 013 it added 44 buffers in 24 nets at detailed placement.

Clock tree
----------

The trunk
~~~~~~~~~

Run 012's trunk was two ``BUFx24`` on whatever layers the router chose
(52% of the trunk on M5), with every clock net estimated on M5. The first
buffer now stands beside the mux and drives the trunk to the second at the
register centre. Every clock net between two buffers is routed on M6 and
M7 (``set_routing_layers -clock``, which the global router applies to
clock nets without register pins), and the trunk, the first two tree
levels, the macro trunk and the ``fh_clk`` trunk take a rule of double
width and spacing. The estimate before routing moves from M5 to M6 and M7
at their own resistance. At half of it (the double-width value) the placed
insertion came out 25 ps under the global route's, which also counts the
via stacks at the pins.

The builder's wire repair (``-repair_clock_nets``) put a ``BUFx6f`` halfway
along the new trunk, and with the trunk nets ``dont_touch`` it stops with
RSZ-3006, so it is left out. ``fh_clk`` then gets a two-buffer trunk like
``cfg_clk``'s, without which its mux's ``OR2x2`` drove 190 um and its
insertion rose to 418 ps. The builder's clusters go from 60 registers in
60 um to 24 in 45 um, since its ``BUFx12`` has about three quarters of the
drive of the core leaves' ``BUFx16f`` (33 registers in 45 um).

On run 012's placement, latest core register, in ps (each row is the
stage and the wire after it):

.. list-table::
   :header-rows: 1

   * - Segment
     - Run 012's trunk, placed
     - Run 012, global route
     - New trunk, placed
     - New trunk, global route
   * - Pin to ICG, ICG
     - 40.3
     - 43.4
     - 40.0
     - 43.0
   * - OR3 and its wire
     - 59.2
     - 59.9
     - 27.7
     - 28.5
   * - Trunk, first buffer and wire
     - 55.6
     - 54.2
     - 54.6
     - 44.8
   * - Trunk, second buffer and wire
     - 73.1
     - 51.1
     - 65.0
     - 49.3
   * - Level 1
     - 64.6
     - 61.8
     - 54.7
     - 53.3
   * - Level 2
     - 55.1
     - 81.8
     - 48.0
     - 55.1
   * - Leaf
     - 36.8
     - 43.9
     - 35.7
     - 46.3
   * - Core insertion, fr2
     - 384.8
     - 396.0
     - 325.8
     - 320.1
   * - Core insertion, fr1
     - 375.3
     - 385.2
     - 316.1
     - 310.3

At global route the trunk nets ran 96% on M6 and M7 (run 012 routed: 52%
on M5), the level-1 outputs 91% and the level-2 outputs 75%; the rest is
the via stacks at their pins. Core skew was 35.8 ps, ``cfg_clk`` 365.3 ps
(fr2) and 355.5 ps (fr1), and the worst ``fh_clk`` slew at SS 40.2 ps
(79.0 ps in run 012).

On run 013's own placement, with placement parasitics, the project's
clock-tree check passes in both modes:

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - Insertion fr2
     - Insertion fr1
     - Skew
   * - Core
     - 17,161
     - 331.4
     - 321.7
     - 39.4
   * - ``cfg_clk``
     - 97
     - 343.7
     - 334.0
     - 7.9
   * - ``fh_clk``
     - 1,375
     - 329.4
     - 329.4
     - 15.0

Every macro is clocked 13 to 18 ps ahead of the earliest lane register.
The latest core sink breaks down as ICG 19.6, OR3 27.3 and 0.4 of wire,
trunk 27.9 and 28.4, 42.7 and 12.7, level 1 41.8 and 11.9, level 2 45.5 and
17.3, leaf 32.4 and 3.0 (fr2). ``cfg_clk`` now ends 12 ps after the core
registers (it was level with them), so the paths between the two domains
lose that much.

Scan order
~~~~~~~~~~

The chains are stitched by location at placement, before the tree exists,
and in run 012 1,612 of the 2,048 hold-buffer chains ended on scan inputs.
``scan_order.tcl`` stitches each chain again at the end of the tree stage,
leaf by leaf and short within a leaf, with the same flops and ends:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Leaves
     - Leaf changes, before
     - Leaf changes, after
     - Wire before (um)
     - Wire after (um)
   * - 0 to 5 (core)
     - 17,119
     - 828
     - 5,070
     - 822
     - 57,925
     - 29,758
   * - 6 (``cfg_clk``)
     - 90
     - 8
     - 34
     - 7
     - 970
     - 443
   * - 7 (``fh_clk``)
     - 1,361
     - 59
     - 432
     - 58
     - 3,179
     - 2,455

The first tree run stopped with FLW-0955 on chain 4: repair had buffered a
hop ahead of the ``scan_out`` buffer, which the script's final check did
not allow (3040191). The second stopped with FLW-0953, because the failed
run had cut short the stitch report that the script reads and rewrote; the
new order now goes to a report of its own (6ba45fd). The stitch report was
written again by running ``do-3_1_place_gp_skip_io`` alone, which gave a
database with the same SHA-1 as before.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Tree on run 013's placement
     - Setup before repair, SS
     - Setup after
     - Hold before repair, FF
     - Hold buffers
   * - Run 012's trunk, with the scan order
     - -36.6 (TNS -2,171)
     - +0.9
     - -51.0
     - 977
   * - New trunk (8f85529)
     - -29.6 (TNS -1,586)
     - +0.4
     - -31.3
     - 564
   * - Run 012
     - -69.3
     - +0.2
     - -38.6
     - 2,362

``scripts/hold_buffer_report.tcl`` on ``4_cts.odb`` puts the first buffer
of each chain at 173 scan inputs, 217 registers of the top level (most
behind input ports, whose minimum delay is zero against clocks that arrive
after the mean), 101 in ``ingress`` and 12 elsewhere.

Global route
------------

No overflow after seven extra iterations, in 7 min 39 s (4.6 GB), with
1,772,587 um of wire. Layer usage from M2 to M7: 33.0, 36.7, 32.2, 19.2,
28.4 and 3.6%.

.. image:: pictures/run013-global-route.png

Before repair, fr2 setup at SS was -53.1 ps (TNS -2,981). The worst path
is in the held sections again, but a different one: 22 stages of logic from
``scheduler.record_valid`` to ``held_sections[1][14]``, launched at 311.3
ps and captured at 261.2 ps with the derate, against run 012's path
through the pointer's buffer tree.

Repair at global route
~~~~~~~~~~~~~~~~~~~~~~

The stage after global routing (45ff0a0) repairs on global-route
parasitics, one check at one corner a session. Hold is repaired with each
sign-off mode's own constraints, because the flow SDC has none of shift's
port budgets and ``SDFHx1``'s unconditioned D hold arc keeps input ports
timed into scan flops with ``scan_en`` high.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before
     - After
     - Changes
   * - Setup, SS
     - -53.1 (TNS -2,981)
     - -20.0 (TNS -258)
     - 16 buffers, 102 resized
   * - Hold, FF, fr2
     - -2.2
     - +10.0
     - 180 hold buffers
   * - Hold, FF, fr1
     - +10.0
     - +10.0
     - none
   * - Hold, FF, shift
     - +2.0
     - +10.0
     - 8 hold buffers
   * - Setup, SS
     - -20.0 (TNS -258)
     - +0.1
     - 4 buffers, 17 resized

The five passes took 6 minutes. The hold passes cost no setup at SS. Of
the 752 hold buffers now in the block, 308 chains end on scan inputs.

Detailed route
--------------

Started at 22:20 on the repaired database with nothing else running beside
it, and finished clean in 1 h 51 min at 8 threads (1 h 44 min in the
router), with a peak of 42.4 GB (run 012: 2 h 5 min, 42.8 GB). The
violations by iteration:

.. list-table::
   :header-rows: 1

   * - Iterations
     - 0
     - 1
     - 2
     - 3
     - 4 to 7
     - 8 to 20
     - 21
   * - Violations
     - 45,436
     - 6,981
     - 5,092
     - 402
     - 149, 114, 108, 84
     - 30 down to 6
     - 0

From the fifth iteration on, every remaining violation was a Rect Only
fault on M6 at a double-width clock net (114 on 23 nets of the core tree's
first two levels and one macro row net at the fifth, 6 on two nets at the
twentieth), which the stubborn-tile iterations cleared. The rule of double
width costs the router that time, and a rule of double spacing alone on M6
would likely avoid it; that has not been tried. The block has 1,556,919 um of wire
(run 012: 1,578,676 um) and none on M8 or M9:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Wire (um)
     - 257,797
     - 456,150
     - 334,952
     - 216,313
     - 259,284
     - 32,418

.. image:: pictures/run013-routed.png

Routed clock tree
~~~~~~~~~~~~~~~~~

The project's clock-tree check (``make clock-tree``) on ``5_3_fillcell.odb``
with extracted parasitics passes in both modes:

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion fr2
     - Insertion fr1
     - Skew
     - Run 012, routed
   * - Core
     - 349.9
     - 345.3
     - 56.5
     - 387.7 and 378.2, skew 112.2
   * - ``cfg_clk``
     - 343.8
     - 339.2
     - 10.2
     - 364.6 and 355.1, skew 12.8
   * - ``fh_clk``
     - 327.1
     - 327.1
     - 20.8
     - skew 29.0

The core insertion meets 350 ps by 0.1 ps in fr2. The latest core register
(``read_planner.ahead[7]``, fr2) breaks down as ICG 18.0, OR3 26.8 and 0.6
of wire, trunk 26.2 and 31.2, then 41.2 and 14.3, level 1 39.5 and 17.3,
level 2 43.2 and 31.3, leaf 34.0 and 7.5. Routing added 18.5 ps to the
placed figure (331.4 ps), most of it on the level-2 net (17.3 to 31.3 ps)
and the trunk (28.4 to 31.2 ps). The macros are clocked at 293.4 to 302.9
ps, 10 to 19 ps ahead of their lane registers (from 312.8 ps), and the
registers alone span 37.1 ps. The ECO adds no clock cells, so the figures
should hold on the finished database, where ``make signoff`` checks them
again.

Routed timing before the ECO, from ``make timing-report`` on
``5_3_fillcell.odb`` (the flow's own extraction):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - fr2, SS
     - -3.3 (TNS -5.8, 3 endpoints)
     - +25.6
   * - fr1, FF
     - met
     - -2.1
   * - shift, FF
     - met
     - -9.8

Setup at SS lost 3.4 ps from global route (run 012: -31.0 at global route,
-49.9 at sign-off), on ``scheduler.second_touched[4]`` and
``packer.ring[0][31]``. The worst path is 26 stages of logic, launched at
336.3 ps and captured at 275.1 ps with the derate (the 30.5 ps of
reconvergence pessimism is given back)::

    336.3 ^ scheduler.first_listed[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    497.3 v place34560/Y (BUFx10_ASAP7_75t_L)            35 loads
    575.9 ^ _134402_/Y (NOR2x1_ASAP7_75t_R)
    832.8 v _134748_/Y (MAJx2_ASAP7_75t_SL)
   1261.4 v scheduler.second_touched[4]$_DFFE_PP_/D
   1258.2   data required time
     -3.3   slack (VIOLATED)

The hold misses in shift are scan inputs
(``ingress.beat_stream[1]/SI``) and one input port
(``ingress.beat_data[51]/D``), which routing moved by up to 20 ps from
their repaired figures.

Shift's input budgets were also tried as an addition to the flow SDC
(``set_input_delay -min 0 -add_delay`` on scan_clk at its mean arrival),
which would let one hold pass serve both. On run 012's finished database
at the fast corner, ``fft_tdata[39]`` into ``ingress.beat_data[39]`` then
read -37.4 ps against the shift mode's own -5.1 ps, because the flow
derives scan_clk's mean arrival from a different set of registers, so the
shift mode keeps passes of its own.

ECO stage
---------

The hold pass (flow constraints, fast corner) started at 00:13 on
``5_3_fillcell.odb``. Extracted, it read -10.0 ps before repair, and repair
inserted hold buffers on 196 new, resized or moved cells and 391 nets. The
router's first two iterations swept the whole die (271 and then 52
violations, 55 minutes, 44.3 GB peak), and the third stopped at once:

::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin ingress.stage\[2\]\[92\]$_DFFE_PP_/SI does not have access point

The pin belongs to a flop that the ECO had not touched, and its net still
had its wires. The pass now runs in three sessions (d9ec5a2): the edits,
which write the edited database, the route, which runs the router in a
child session on that database and, on DRT-1231, clears the stopped pin's
net in another child and routes again (up to three times), and the report,
which extracts the result. The router then has the machine's memory to
itself; a first version with the route as a child of the editing session
(47a0c9c) was stopped before its route, because the editing session's
timer and parasitics (about 5 GB) would have stood beside the router's
42 GB. On the flow's gcd the new stage inserted 35 hold buffers and routed
clean with a 60 ps margin, wrote an unchanged database without routing, and
stopped with FLW-923 on a bad router option and on a pin cleared twice.
The full retry has not been seen to run. The pass was started again at
01:17: its edit session inserted the same 196 hold buffers (repair is
deterministic at a fixed thread count), wrote the edited database, and the
route session's router had the memory to itself (37.9 GB at 01:28). That
route could not finish within the session, so it was stopped at 01:28 to
free the memory for the clock-tree check above.

Every edit first, one route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's time is most of a pass (about an hour for a few hundred
changed nets, because it sweeps the whole die), so from de9ad9b the stage
makes every edit first and routes once. Each edit is a session of its own
that reads the last edit's database, repairs one check at one corner with
one set of constraints, legalises the new and resized cells with every
other cell locked, takes the wires off each net on a changed cell, gives
those nets guides by incremental global routing, and writes its database
and the count of changed nets under a stamp of its own. The stage then
reports every mode at both corners on the edited database, routes once
(with the DRT-1231 retry of d9ec5a2), and reports every mode at both
corners on the routed one: ``5_4_eco_edited_MODE_CORNER.log`` and
``5_6_eco_routed_MODE_CORNER.log``.

Three faults were met on the way, each with its own commit:

- The second edit (hold in fr1) stopped at the end of its incremental
  global route with GRT-0116. The earlier edit's guides count as its nets'
  usage, and the incremental route ended with an overflow of 3 (2 on M2,
  1 on M3). The detailed route decides where those nets go, so the edits
  allow congestion and print it (4660e89).
- The reports after the edits read a scan-input path at -26.1 ps that the
  shift edit had left at +10.0 ps. On the flow's gcd, ``read_spef`` was
  seen to replace every estimate with the corner definitions that the flow
  makes (without them the estimates of nets absent from the SPEF stay), so
  every edit after the first, and every report before the route, read the
  earlier edits' nets with no wire at all: the input buffer's 13.2 fF of
  wire on that path was gone. ``scripts/merge_spef.py`` now adds each
  unrouted net's global-route estimate to the extracted SPEF, scaled to its
  units, with the capacitance that the estimate's writer leaves off the
  pin nodes put back from the net's total; on gcd the reports on the
  edited database then agree with the last edit's own figure (-8.73
  against -9.14 ps), and the merge fails on an unknown unit (0025a60).
- The routed timing report before the ECO shows a max-slew miss at SS,
  327.7 ps against 320 ps at ``lanes[1].bfp_lane.held_value[22][3]/D``,
  which no edit repaired, so a design-rule edit (``repair_design`` at SS
  with the flow SDC and the 20% slew margin) runs first (0025a60). It
  stopped with RSZ-0074 on ``_079545_``, one of three nets whose guides
  miss a pin (EST-0026), while building a buffer tree from the global
  routes; the design edit now estimates on the placement's Steiner trees
  (1afaa98).

The first full stage (4660e89) was stopped 11 minutes into its route for
the last two faults. The stage at 1afaa98, from ``5_3_fillcell.odb``:

.. list-table::
   :header-rows: 1

   * - Edit
     - Corner, constraints
     - Before
     - Repair
     - After (edit's own figure)
   * - Design rules
     - SS, flow
     - 1 slew miss (327.7 against 320 ps); setup -3.28 ps
     - 21 buffers on 20 nets with slews over 256 ps; 41 nets changed
     - no slew, capacitance or fanout miss
   * - Hold, fr2
     - FF, fr2
     - -1.32 ps
     - 181 hold buffers on 181 endpoints; 362 nets
     - +10.01 ps
   * - Hold, fr1
     - FF, fr1
     - +10.01 ps
     - none
     - +10.01 ps
   * - Hold, shift
     - FF, shift
     - -8.74 ps (85 endpoints)
     - 77 hold buffers; 153 nets
     - +10.01 ps
   * - Setup
     - SS, flow
     - -3.25 ps (2 endpoints, TNS -5.70 ps)
     - 3 cells resized (1 up, 2 to a faster Vt); 9 nets
     - +0.07 ps

Each edit's figures rest on the extracted SPEF of its input with the
earlier edits' nets estimated from their global routes.

The reports on the edited database (566 unrouted nets estimated), worst
slack in ps, with no slew, capacitance or fanout miss in any of them:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - fr2
     - +0.18
     - +31.76
     - +364.08
     - +10.01
   * - fr1
     - +401.74
     - +31.76
     - +723.79
     - +10.01
   * - shift
     - +846.74
     - +16.50
     - +911.15
     - +9.93

The edits took 21 minutes (02:43 to 03:04) and the reports 12; the route
started at 03:16 on 566 changed nets.

The route (two sessions of 8 threads, 41 to 44 GB each) stopped twice
at the start of its third iteration with DRT-1231 on the scan input of a
flop whose net no edit had touched, and the retry of d9ec5a2 ran on the
block for the first time:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Start
     - Iteration 0
     - Iteration 1
     - Iteration 2
   * - 1
     - 03:16
     - 1,049 violations (32 min)
     - 81 (24 min)
     - stopped at once: ``ingress.stage[2][92]/SI``
   * - 2, ``_011061_`` cleared
     - 04:09
     - 1,049
     - 80 (23 min)
     - stopped at 70% (66 violations): ``packer.ring[13][24]/SI``
   * - 3, ``_014051_`` cleared
     - 05:02
     - stopped after 6 minutes
     -
     -

::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 70% with 66 violations.
    [ERROR DRT-1231] Pin packer.ring\[13\]\[24\]$_DFFE_PP_/SI does not have access point
    [WARNING FLW-0924] The detailed route stopped on packer.ring\[13\]\[24\]$_DFFE_PP_/SI
    (DRT-1231), so _014051_ loses its wires and the route runs again.

The router computes pin access for every unique instance before it routes
(568 of them, 10,565 pins), and the first two iterations route only the
changed nets. Our reading, not checked in the router's source, is that
from the third iteration on it also rips up untouched nets around each
violation, and a scan input whose net has kept its wires then finds no
access point. Clearing that net lets the router pass it, as the first
retry showed, but each retry starts the route again from the edited
database, about 55 minutes before the third iteration. The third attempt
was stopped at 05:08, because it would have reached that iteration near
05:55 and left no time for a sign-off run in the session. A probe of the
edited database (odb, cell positions only) found what the two pins share:
each is the scan input of an ``SDFHx1`` whose scan net has four pins (the
previous flop's output also feeds logic), and each flop abuts a BUFx16f
leaf buffer of the core tree in the next row (``core_tree_0_0_0_5`` above
``ingress.stage[2][92]``, ``core_tree_0_2_2_14`` below
``packer.ring[13][24]``). Neither flop has a new cell within 3 um. Whether
every scan input beside such a buffer fails has not been checked.

Hold buffers on the edited database (``scripts/hold_buffer_report.tcl``,
which since df8ef63 counts a chain that ends on a gate as a logic-cell
input rather than a top-level register), with the first buffer of each
chain counted at every pin its chain ends on (a chain that drives a gate
and the next flop's scan input counts twice):

.. list-table::
   :header-rows: 1

   * - Chain ends on
     - Routed, before the ECO
     - After the edits
   * - Scan inputs
     - 308
     - 429
   * - Gate inputs (flat logic ahead of registers)
     - 246
     - 291
   * - Registers in ``ingress``
     - 102
     - 102
   * - Other registers and one SRAM input
     - 13
     - 13
   * - Hold buffers in all (not a sum of the rows)
     - 752
     - 1,010

The fr2 edit added 181 buffers, for functional paths (the scan inputs are
false in fr2), and the shift edit 77, for scan inputs and input ports; fr1
needed none. A buffer that the fr2 edit put at a driver can also delay that
driver's scan-input load, which is why the scan-input count grows by more
than the shift edit's 77. The design-rule edit's 21 buffers are not hold
buffers.

The ECO stage therefore stands with every edit made and stamped and its
route open. For the next attempt, the nets on the scan inputs of flops
that abut a core-tree leaf buffer can all lose their wires before the
route, and the router's step commands (``drt::step_dr``) may let a retry
go on from the second iteration's result instead of from the start.

After the sign-off run, the stage was started again from its first edit
with the design-rule edit at FF (81eb05c), the scan-input clearing
(6e63498) and fr2's constraints for the design-rule edits (c689cd2), and
it was still running when the session's record was written; its figures
belong to the next entry of this record.

Sign-off of the routed database before the ECO
----------------------------------------------

With the ECO's route open and under two hours of the session left, the
routed database before the ECO (``5_3_fillcell.odb``) was finished to GDS
by the flow's ``do-final do-gds`` (8 minutes) and signed off at 26439b2,
so that every group is judged once on run 013. It is not the release
database: the ECO's edits are not in it. ``make signoff``'s steps ran four
at a time beside the sign-off run. The run started at 05:17 and took
43 minutes::

   SIGNOFF FAIL ulsg (not signed off): 21 passed; failed: rtl, crossings,
   drc, clocks; open: slack, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

``lock`` is not applicable only because the kept clone has no lock beside
it; the locked limits are the committed copy.

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Run 013, before the ECO
     - Run 012
   * - rtl
     - fail, on its pending row only
     - netlist and RTL equal in every compare point (39 of 61,537 on
       20,000 random cycles); "nothing fails under the pending row"
     - 4 outputs and 1,625 registers differ
   * - clocks
     - fail, on its pending row only
     - clock slew at TT 53.4 ps (limit 60) at
       ``scheduler.second_touched[0]``; port registers within 11.8 ps of
       the core mean (limit 50), 5.7 ps (cfg_clk) and 9.7 ps (fh_clk)
     - 61.6 ps at 11 pins
   * - crossings
     - fail, 14 of 16
     - ``egress_fifo.read_binary[3]`` into the read pointer's
       synchroniser, unlisted in fr2 and fr1
     - 16 of 16
   * - drc
     - fail, 3 of 5
     - M6.W.3 at 288 places, M7.W.3 at 28 (on 204 of 1,020 windows)
     - passed
   * - slack
     - open, 60 of 66
     - fr2 setup -3.3 ps at SS (3 endpoints); hold -1.3 ps at FF in fr2
       and fr1 (2 scan inputs of ``packer.lane_store``); shift hold -4.7,
       -5.7 and -8.8 ps at SS, TT and FF (``scan_in[2]`` into
       ``ingress.beat_stream[1]/SI``)
     - -49.9 ps setup, -5.1 ps shift hold
   * - electrical
     - open, 13 of 19
     - slew 327.7 ps at one pin at SS, up to 322.2 ps at 11 pins at FF only
     - 326 ps at a port buffer
   * - ir
     - pass
     - VDD 2.77%, VSS 2.38%
     - 2.86%, 2.30%
   * - the other 20
     - pass
     - size, structure, placement, design, bench, coverage, equiv, grid,
       gatesim (24 of 24), lvs, macros, power (122.2 mW), parasitics,
       corners, mutants, constrained (26 of 26), exceptions, sdc (32 of
       32), routing, goals
     -

Causes and fixes:

- rtl and clocks: the rows of ``signoff/pending`` that run 012 left are
  removed.
- crossings: a Gray code's top bit equals the binary count's, and
  synthesis keeps one register for both, so the egress read pointer's top
  bit reaches its synchroniser from ``read_binary[3]``. The Gray pointers'
  entry now names that bit (2f67aed), and ``signoff run --only
  crossings`` on the same database then passed 16 of 16.
- drc: the deck forbids a width that is an even multiple of the layer's
  minimum (M6.W.3, M7.W.3), and the trunk's rule of 8f85529 doubles it.
  The rule must change to an odd multiple or to double spacing alone,
  which reruns the tree stage and the routes, or the trunk's nets must
  lose the rule in an ECO and be routed again. Either changes the trunk's
  resistance, and the core insertion has 0.1 ps of margin.
- slack: every miss is one that the ECO's edits repair (the edits' own
  figures agree: -3.25 ps setup, -1.32 ps hold in fr2 and -8.74 ps in
  shift before them).
- electrical: the SS pin is one that the design-rule edit repairs. The 11
  FF pins sit on one 84-load net of a BUFx10 (``net34817``, from
  ``lanes[1].bfp_lane.held_exponent[1]``), which the SS edit, with its 20%
  slew margin, also splits (3 pins left on the net). 81eb05c added an edit
  at FF on the reading that the SS edit missed that net, and c689cd2 gave
  both edits fr2's constraints on the reading that the flow SDC hid it;
  both readings were wrong, as the probe of the SS edit's database then
  showed. The FF edit stays as a check at that corner; on run 013 it
  changes nothing.

Own checks on the same database, run beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-tree``, fr2 and fr1
     - passes: core insertion 349.9 and 345.3 ps, skew 56.5 ps;
       ``cfg_clk`` 343.8 and 339.2 ps, skew 10.2 ps; every SRAM 10 to 19 ps
       ahead of its lane registers
   * - ``make slvt``
     - passes: 4.19% of 116,222 cells
   * - ``make first-stages``
     - passes: 17 first stages, 17 register loads
   * - ``make floorplan-check``
     - passes: 946 signal pins
   * - ``make reset-x``, ``make latency``
     - pass (latency 17 of 18 cycles)
   * - ``make scan-shift`` on ``6_final.v``
     - passes: 8 chains (2,853 or 2,854, 90 and 1,361 stages), 2,982 shift
       cycles
   * - ``make clock-switch-seeds`` on ``6_final.v``
     - passes from seeds 1, 2 and 3: 324 of 324 PRBs each, shortest core
       clock phase 0.500 ns each way (130 to 184 s of simulation each)
   * - ``make views``, ``make views-check``
     - pass (written again from 05:56, see below): the plain SDC in a plain
       timer gives fr2 setup -3.3 ps (TNS -5.8 ps), fr1 +429.0 ps and
       shift hold -4.7 ps at the slow corner, as the sign-off does; mean
       core arrival 271.1 ps (fr2, slow) and 196.1 ps (fr2, fast)

The views step in this run named the final stamp by a relative path in
``-o``, so make ran the ECO's route in its place, which stopped at once
beside the sign-off run, and the views' check then failed on the missing
GDS. The views were written again from 05:56 with the absolute path (14
minutes), and their check then passed in 2 min 33 s.

Stage times
-----------

On this machine with 8 threads for the flow (15 cores, 47 GB), from the
logs of the kept build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 3 min 56 s
   * - Floorplan and grid
     - 1 min 25 s
   * - Placement (global placement 13 min 45 s)
     - 17 min
   * - Tree and its repair
     - 7 min
   * - Global route and its repair in every mode
     - 15 min
   * - Detailed route and fill
     - 1 h 51 min
   * - ECO edits (five) and the reports on the edited database
     - 33 min
   * - ECO route, one attempt, to its third iteration
     - 53 to 56 min; a whole route not yet seen
   * - Finishing to GDS
     - 8 min
   * - Sign-off run, with the own checks beside it
     - 43 min
   * - Views
     - 14 min

From a clean clone that is about 5 h 40 min if the ECO's route runs once
and takes about an hour, against the aim of about six hours. The detailed
route is a third of it: run 012's, without the double-width trunk, needed
nine iterations against 22, and the width rule must change anyway for the
deck. The ECO's route sweeps the whole die however few nets it routes.

Second build from a clean clone (a21f842)
-----------------------------------------

The kept build folder did not come back: the machine was replaced between
sessions, so its databases and stamps were lost with it, and with them the
ECO route that was running on them. Every stage was built again from a
clean clone of a21f842 by ``make signoff NUM_CORES=8 SIGNOFF_CORES=8
SIGNOFF_ARGS=--record``, started at 12:35 UTC on 2026-12-22, on a machine
of the same kind (15 cores, 47 GB) with nothing else running beside it.

a21f842 changes one input against the first build: the trunk rule. The
first build's sign-off failed the deck's width rule on M6 and M7 (M6.W.3 at
288 places, M7.W.3 at 28), which forbids a width that is an even integer
multiple of the layer's minimum of 32 nm; the rule's double width gave 64
nm. The trunk, the first two tree levels and the macro trunk now take
three times the minimum width (96 nm) on M6 and M7 and keep twice the
spacing. The technology LEF's width table on M6 lists 32, 160, 288, 416 and
544 nm, which neither 64 nor 96 nm is in; the router does not enforce it
and the deck has no rule for it, so five times the width (160 nm, in the
table) was not taken, for the tracks it would block.

Synthesis, the floorplan and placement are the first build's inputs, and
the tree stage's repair gave the first build's figures to the tenth of a
picosecond (setup at SS -29.6 ps before repair and +0.4 after, hold at FF
-31.3 ps before, 564 hold buffers), since clock nets between buffers are
estimated at the single-width values before routing. Global route gave the
same 1,772,587 um of wire and fr2 setup at SS of -52.6 ps before its repair
(first build -53.1 ps).

Detailed route finished clean in 1 h 46 min 43 s at 8 threads (1 h 40 min
in the router), 42.9 GB at its peak, clean at iteration 17 against the
first build's 21 (the router numbered its passes 0 to 17 and ran none as
12 to 14):

.. list-table::
   :header-rows: 1

   * - Iterations
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 7
     - 8 to 16
     - 17
   * - Violations
     - 45,866
     - 7,116
     - 5,174
     - 242
     - 15
     - 7, 6, 6
     - 1 (one M6 metal spacing)
     - 0

Rect Only faults on M6 appeared only in the third iteration (4 of 242;
their nets were not read) and were gone at the fourth; in the first build they
held from the fifth iteration to the twentieth. The block has 1,557,062 um
of wire (first build 1,556,919 um), with 259,038 um on M6 and 32,765 um on
M7. The router's last lines::

   [INFO DRT-0195] Start 17th optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:46:43[h:]min:sec. CPU time: user 45029.44 sys 1867.24 (732%). Peak memory: 42858268KB.

.. image:: pictures/run013-second-build-routed.png

Stage times of the second build, from the stamps of the clean clone:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 3 min 1 s
   * - Floorplan and grid
     - 1 min 37 s
   * - Placement
     - 16 min 33 s
   * - Tree and its repair
     - 7 min 14 s
   * - Global route
     - 7 min 59 s
   * - Repair at global route in every mode
     - 7 min 17 s
   * - Detailed route and fill
     - 1 h 48 min 1 s
   * - Finishing to GDS
     - 10 min 2 s

That is 2 h 31 min 42 s from the clone to the routed and filled database.
The ECO stage was not run on this build. Its edits and reports take about
33 minutes and its one route about an hour on the first build's figures,
and finishing and the sign-off run another 55, which did not fit in the
time left in the session. The routed database before the ECO was finished
to GDS and signed off instead, as on the first build, so that the new
trunk rule and the core insertion are judged on a whole sign-off run: the
make was stopped as its ECO stage began (the stage's first edit had
written nothing), ``5_3_fillcell.odb`` was copied back to ``5_route.odb``,
and ``make final`` and ``make signoff`` ran with the ECO's stamp taken as
made (``make -o``).

Sign-off of the second build before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final`` took 10 min 2 s, and ``make signoff`` started at 15:17 on
the finished database. Its run ended at 16:27 without a verdict. The
``views`` step is a sub-make, and GNU make does not pass ``-o`` to a
sub-make, so that step took the ECO's stamp as missing and started the ECO
stage beside the sign-off run. With both in memory the kernel's
out-of-memory killer ended a 16.5 GB python3 process (taken to be the
sign-off run's, whose output stops there; the kernel log names no parent),
and later the ECO route's router (48.9 GB) in its first iteration, which
the route phase reported as FLW-0923. The views were therefore not written
and their check failed on the missing GDS. ``runs/signoff.csv`` was not
written either. A diagnostic sign-off must run its steps one by one
with ``-o`` on each, or from a build whose ECO stamps are made.

The groups that reported before the run ended, on the second build's
finished database before the ECO:

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict and figure
   * - lock, size, structure, placement, bench, design, coverage, equiv,
       grid, macros, gatesim, lvs, power, rtl, parasitics, corners,
       mutants, exceptions, constrained, clocks, sdc, ir
     - pass (``lock`` now applies: the kept clone has the locked limits
       beside it)
   * - crossings
     - pass, 16 of 16
   * - drc
     - fail only on its pending row: nothing fails under ``ulsg:drc``
       (on 204 of 1,020 windows), so the width rule clears M6.W.3 and
       M7.W.3
   * - slack
     - open, 61 of 66: setup met in every mode and corner (the first
       build missed fr2 by 3.3 ps at SS); hold at FF in fr2 and fr1
       -2.0 ps (6 endpoints, scheduler.first_data[38] to
       scheduler.second_data[38]); shift hold -5.3 ps at SS, -5.4 at TT
       and -7.3 at FF (20 endpoints at FF, worst scan_in[2] into
       ingress.beat_stream[1]/SI)
   * - electrical
     - open, 10 of 19: slew over 320 ps at 51 pins at SS (worst
       _188504_/A, 336.9 ps), 49 at TT and 92 at FF (346.5 ps), in every
       mode; the first build had 1 pin at SS and 11 at FF
   * - the rest
     - no line: the run ended before them

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Second build
     - First build
   * - Clock tree, fr2
     - **fail**: core insertion 354.0 ps against 350 ps, earliest 290.9,
       skew 63.1 ps
     - 349.9 ps, skew 56.5 ps
   * - Clock tree, fr1
     - pass: core insertion 349.3 ps, skew 63.1 ps
     - 345.3 ps
   * - SLVT
     - pass, 4.19% of 116,210 cells
     - 4.19%
   * - First stages, floorplan, reset-x (fr2, fr1, fr1 after fr2)
     - pass
     - pass
   * - Latency
     - pass, worst 17 of 18 cycles
     - 17
   * - Clock switch, seeds 1 to 3
     - pass, 324 of 324 PRBs each, 0.500 ns each way
     - the same
   * - Scan shift
     - pass, 8 chains, 2,982 shift cycles
     - the same
   * - Views and their check
     - not written (see above)
     - pass

The fr2 core path through the tree, from the check's breakdown (arrival
at each buffer's input and output, ps):

::

    core_trunk_0        BUFx24_ASAP7_75t_SL    64.5     90.7
    core_trunk_1        BUFx24_ASAP7_75t_SL   121.5    162.2
    core_tree_0_1       BUFx24_ASAP7_75t_SL   178.2    218.0
    core_tree_0_1_3     BUFx24_ASAP7_75t_SL   236.4    279.2
    core_tree_0_1_3_7   BUFx16f_ASAP7_75t_SL  311.6    345.6

Three times the width costs 4.1 ps of core insertion against double
width: the wider wire adds more capacitance than it takes off resistance
on these nets. The rule that passes the deck and keeps insertion within
350 ps is still to be found; the candidates are double spacing at the
minimum width (less capacitance, more resistance) and five times the width
(160 nm, the first width after 32 nm in the technology LEF's width table).
Both rerun the build from the tree stage. The slews at 51 pins and the
hold and shift misses are what the ECO stage repairs, which was not run on
this build.

Third build from a clean clone (1083fdf)
----------------------------------------

The second build's kept folder was lost with the machine again. Every
stage was built once more from a clean clone of 1083fdf by ``make signoff
NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``, started at 18:00 UTC
on 2026-12-22, on a machine of the same kind (15 cores, 47 GB) with
nothing else running beside it but the project's own checks named below.
A 24 GB swap file was added to the machine before the run, outside the
repository, so that a router that outgrows the memory slows down instead
of being killed; the stage logs show no use of it up to the ECO route.

1083fdf changes one input against the second build: the trunk rule takes
the minimum width (32 nm) on M6 and M7 and keeps twice the spacing, since
three times the width cost 4.1 ps of core insertion against double width.
The tree stage's repair gave the earlier builds' figures to the tenth of a
picosecond (setup at SS -29.6 ps before repair and +0.4 after, hold at FF
-31.3 ps before, 564 hold buffers), since the estimate before routing does
not depend on the rule. Global route gave 1,772,622 um of wire and no
overflow. Its repair, on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Pass
     - Before
     - After
     - Changes
   * - Setup, SS
     - -54.7 (TNS -3,350)
     - -23.2 (TNS -343)
     - 18 buffers, 122 resized (42 up, 80 to a faster Vt)
   * - Hold, FF, fr2
     - -11.9
     - +10.0
     - 290 hold buffers
   * - Hold, FF, fr1
     - +10.0
     - +10.0
     - 1 hold buffer
   * - Hold, FF, shift
     - -5.7
     - +10.0
     - 36 hold buffers
   * - Setup, SS
     - -23.2 (TNS -343)
     - +0.03
     - 3 buffers, 14 resized

Against the second build, fr2 hold at FF read -11.9 ps before its repair
(second build -2.2 ps) and took 290 hold buffers (180): the narrower trunk
changes the clock arrivals that global routing estimates.

Detailed route finished clean at its sixth iteration (0 to 5), in
1 h 58 min 16 s at 8 threads (1 h 51 min 24 s in the router), 43.2 GB at
its peak:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 45,229
     - 6,924
     - 4,866
     - 177
     - 7
     - 0
   * - Time
     - 34 min 41 s
     - 40 min 47 s
     - 23 min 26 s
     - 10 min 55 s
     - 1 min 19 s
     - 11 s

The block has 1,557,111 um of wire, 258,769 um of it on M6 and 32,809 um
on M7 (second build 1,557,062, 259,038 and 32,765 um).

.. image:: pictures/run013-third-build-routed.png

Routed clock tree before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-tree-fr2`` and ``make clock-tree-fr1`` ran on
``5_3_fillcell.odb`` beside the ECO's edits, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Domain
     - fr2: insertion, earliest, skew
     - fr1: insertion, earliest, skew
   * - Core
     - **350.1**, 293.2, 56.9 (fails by 0.1 ps)
     - 345.0, 288.1, 56.9
   * - ``cfg_clk``
     - 343.9, 334.0, 10.0
     - 338.8, 328.8, 10.0
   * - ``fh_clk``
     - 327.8, 305.7, 22.0
     - 327.8, 305.7, 22.0

The latest core register in fr2 (``read_planner.ahead[7]``), with the
arrival at each cell's input and output and the wire after it, in ps::

    stage                      cell                    in     out  delay  wire
    clock_mux.fr2_gate.gate    ICGx1_ASAP7_75t_SL    18.6    36.9   18.2   0.2
    clock_mux.combine          OR3x4_ASAP7_75t_SL    37.1    63.9   26.8   0.8
    core_trunk_0               BUFx24_ASAP7_75t_SL   64.6    90.9   26.2  31.0
    core_trunk_1               BUFx24_ASAP7_75t_SL  121.8   162.9   41.1  13.9
    core_tree_0_1              BUFx24_ASAP7_75t_SL  176.9   216.2   39.3  16.7
    core_tree_0_1_3            BUFx24_ASAP7_75t_SL  232.9   275.7   42.7  32.2
    core_tree_0_1_3_7          BUFx16f_ASAP7_75t_SL 307.9   341.9   34.0   8.2

Against the second build's three times the width, the narrower rule gains
2.0 ps on the net into the level-1 buffers and 1.7 ps on the nets into the
level-2 buffers, and a few tenths elsewhere, 3.9 ps in all; double width
(first build, 349.9 ps) was 0.2 ps better still. The rule's width is therefore not where the missing 0.1 ps
lies: the three rules give 349.9, 354.0 and 350.1 ps. The largest single
wire is the level-2 net (``core_tree_0_1_3`` to its 16 leaf buffers),
32.2 ps, as in every build. The next construction, planned from this
breakdown, splits the registers into 4, 16 and then 8 leaves a level-2
buffer instead of 4, 8 and 16, which halves the span that each level-2
net covers for twice the load on each level-1 net; it reruns the build
from the tree stage. The macros are clocked at 293.4 to 302.2 ps, ahead of
their lane registers (from 311.3 ps).

ECO stage of the third build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ran as the make reached it, from ``5_3_fillcell.odb``, with
every edit first and one route. Each edit's own figures (ps), with the
unrouted changes of the edits before it estimated from their global
routes:

.. list-table::
   :header-rows: 1

   * - Edit
     - Corner, constraints
     - Before
     - Repair
     - After
     - Changed nets
   * - Design rules
     - SS, fr2
     - 17 slew misses; setup -4.91 (TNS -12.36)
     - 18 buffers on 17 nets
     - no slew, capacitance or fanout miss
     - 35
   * - Design rules
     - FF, fr2
     - 1 slew miss; hold +3.72
     - none
     - the same
     - 0
   * - Hold, fr2
     - FF, fr2
     - 124 endpoints under +10.0 (worst +3.72)
     - 124 hold buffers
     - +10.00
     - 248
   * - Hold, fr1
     - FF, fr1
     - +10.00
     - none
     - +10.00
     - 0
   * - Hold, shift
     - FF, shift
     - -1.62 (44 endpoints under +10.0)
     - 30 hold buffers
     - +10.00
     - 80
   * - Setup
     - SS, flow
     - -4.91 (TNS -12.35)
     - 1 buffer, 2 cells to a faster Vt
     - +0.41
     - 10

The edits ran from 20:52 to 21:19 and the reports on the edited database
(every mode at both corners) to 21:45, worst slack in ps, with no
violated path in any of them:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - fr2
     - +0.42
     - +32.17
     - +359.01
     - +10.00
   * - fr1
     - +407.08
     - +32.17
     - +723.13
     - +10.00
   * - shift
     - +846.95
     - +13.29
     - +911.29
     - +10.00

The route started at 21:45 on 373 changed nets, after the scan-input
clearing of 6e63498 took the wires off 716 scan-input nets beside the 688
clock buffers.
The route ran once, in one session of 8 threads (21:45:40 to 22:46:44),
and finished clean at its sixth iteration; the DRT-1231 stop of the first
build did not come back, so no retry was needed:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 1,381
     - 61
     - 52
     - 1
     - 1
     - 0
   * - Time
     - 26 min 45 s
     - 24 min 57 s
     - 55 s
     - 1 min 14 s
     - 3 s
     - 22 s

The router took 54 min 19 s and 47.8 GB at its peak, more than the
machine's 47 GB, and about 5.8 GB of the swap file was in use during its
first iterations. The block then has 1,556,905 um of wire.

The reports on the routed database (22:48 to 23:11), worst slack in ps
from the flow's own extraction, with no violated path and no slew,
capacitance or fanout miss in any of them:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - fr2
     - +1.76
     - +32.17
     - +359.05
     - +8.90
   * - fr1
     - +406.98
     - +32.17
     - +723.04
     - +8.90
   * - shift
     - +846.95
     - +13.11
     - +911.29
     - +8.39

The worst hold path at FF in fr2 and fr1 is
``scheduler.zero_data[37]`` into ``scheduler.first_data[37]``, whose
capture clock passes ``core_tree_0_1_3`` (21 loads) and launch clock
``core_tree_0_2_1``; routing took 1.1 ps off the edit's +10.0 ps.

Stage times of the third build, from the stamps of the clean clone
(started 18:00:46):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 3 min 24 s
   * - Floorplan and grid
     - 1 min 43 s
   * - Placement
     - 20 min 40 s
   * - Tree and its repair
     - 7 min 53 s
   * - Global route
     - 9 min 5 s
   * - Repair at global route in every mode
     - 8 min 37 s
   * - Detailed route and fill
     - 1 h 59 min 25 s
   * - ECO edits
     - 26 min 48 s
   * - ECO reports on the edited database
     - 26 min 24 s
   * - ECO route
     - 1 h 3 min 5 s
   * - ECO reports on the routed database
     - 21 min 32 s
   * - Finishing to GDS
     - 11 min 9 s

That is 2 h 50 min 47 s to the routed and filled database and 5 h 19 min
45 s to the finished one. Placement, global route and its repair ran a
few minutes longer than in the second build; the own clock-tree checks
and a layout picture ran beside the ECO's edits.

Hold buffers of the third build (``scripts/hold_buffer_report.tcl``, the
first buffer of each chain counted at every pin its chain ends on):

.. list-table::
   :header-rows: 1

   * - Chain ends on
     - Routed, before the ECO
     - Finished, after the ECO
   * - Scan inputs
     - 334
     - 425
   * - Gate inputs (flat logic ahead of registers)
     - 288
     - 318
   * - Registers in ``ingress``
     - 107
     - 107
   * - Other registers and one SRAM input
     - 12
     - 12
   * - Hold buffers in all (not a sum of the rows)
     - 891
     - 1,055

The tree stage put in 564, the repair at global route 327 (290 in fr2, 1
in fr1, 36 in shift) and the ECO's edits 124 in fr2 and 30 in shift. The
report counts 164 more hold buffers after the ECO, against the 154 that
the edits' logs give; the 10 more were not traced. The counts grow by 91 on
scan inputs and by 30 on flat logic, against the shift edit's 30 buffers:
many of the fr2 edit's chains therefore end on scan inputs too,
which a chain at a driver whose net also feeds the next flop's scan input
would give; which paths the fr2 edit repaired was not read from its log.

Sign-off of the third build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` started at 23:20:31 on the finished database, with the
own checks beside the sign-off run (four at a time).

The project's clock-tree check on ``6_final.odb`` passes in both modes:

.. list-table::
   :header-rows: 1

   * - Domain
     - fr2: insertion, earliest, skew
     - fr1: insertion, earliest, skew
   * - Core
     - 349.7, 293.2, 56.5
     - 344.6, 288.1, 56.5
   * - ``cfg_clk``
     - 343.8, 334.1, 9.7
     - 338.7, 329.0, 9.7
   * - ``fh_clk``
     - 327.8, 305.7, 22.1
     - 327.8, 305.7, 22.1

The ECO's route moved the trunk's wire from 31.0 to 30.7 ps and the
level-1 nets by a few tenths, which takes the fr2 core insertion from
350.1 ps before the ECO to 349.7 ps, 0.3 ps inside 350 ps. The margin is
within what a reroute moves it by, so the next construction (a 4, 16 and
8 split of the core tree) stays planned. The macros are clocked at 293.4
to 302.2 ps, ahead of their lane registers (from 310.8 ps).
