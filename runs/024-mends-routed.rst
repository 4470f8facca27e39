024: main's six mends to the detailed route
===========================================

The run builds a clean clone of 1fb8ea6 (RTL and flow of 8d48f98) with
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from 23:47 on
2026-12-25, on a new machine of the same kind (15 cores, 47 GB, no swap
file at the start). Nothing else ran beside it.

Up to global route
------------------

Every figure up to global route equals run 023's, on the same commit's
stage inputs: synthesis 112,946 cells, the core 330.75 x 293.76 um at
56.25%, 5,720 buffers from the placement's repair_design, detailed
placement 1,459,707 um, core insertion 313.8 ps and skew 37.0 ps after the
tree (placement estimate), setup 0.00 ps at SS and hold +10.00 ps at FF
after the tree's repairs (731 hold buffers), and global routing with no
overflow after 11 extra iterations and 1,911,736 um of wire (picture in
run 023's record).

The stages took, in minutes: synthesis 3.1, floorplan 1.7, placement 6.1,
tree and its repairs 9.7, global route 16.6. Run 023 took 7 to 8 minutes
for synthesis, 25 for placement and 25 for global route on the earlier
machine.

Repair at global route
----------------------

The repair ran from 00:24 to 01:18 with 15 ps of setup margin and 25 ps of
hold margin (4ae6fde), its first run to the end:

.. list-table::
   :header-rows: 1

   * - Pass
     - Corner, constraints
     - Before
     - After
     - Changes
     - Minutes
   * - design
     - SS, flow SDC
     - setup -39.67 ps (TNS -5,835.9 ps)
     - no slew or capacitance miss
     - 
     - 2.0
   * - design
     - FF, flow SDC
     - hold -6.13 ps
     - no slew or capacitance miss
     - 
     - 1.8
   * - setup
     - SS, flow SDC
     - -39.67 ps, 1,248 endpoints
     - +5.50 ps
     - 60 buffers, 472 cells resized (280 by Vt)
     - 5.0
   * - hold
     - FF, fr2
     - -6.13 ps, 17,975 endpoints under 25 ps
     - +10.66 ps (RSZ-0064: ``regs.counter[0][28]`` scan input held at 10.4 ps)
     - 17,666 hold buffers
     - 39.7
   * - hold
     - FF, fr1
     - +10.66 ps, 262 endpoints
     - +25.00 ps
     - 264 hold buffers
     - 1.5
   * - hold
     - FF, shift
     - -2.35 ps, 87 endpoints
     - +24.64 ps
     - 105 hold buffers
     - 1.2
   * - setup
     - SS, flow SDC
     - +5.55 ps, 15 endpoints under 15 ps
     - +13.86 ps (RSZ-0062)
     - 2 buffers, 10 cells resized
     - 2.1

The 25 ps hold margin at FF put in 18,035 hold buffers, against 752 in
release 1.0's build at a 10 ps margin. Every incremental route of the
repair ended without overflow.

The clock reports on ``5_1_grt.odb`` (fr2, global-route parasitics):

.. code-block:: text

   domain    sinks  insertion   earliest     skew
   core      17255      356.3      294.8     61.5
   cfg_clk      97      401.9      374.8     27.1
   fh_clk     1375      344.9      326.0     18.9
   FAIL fr2: core insertion 356.3 ps is over 350 ps
   worst rising slew 69.6 ps at regs.s_axil_rdata[14]$_SDFFE_PN0P_/CLK,
     driven by clkbuf_3_0__f_cfg_trunk_1_out_far/Y (BUFx12_ASAP7_75t_SL), TT

The latest core path, from the check's breakdown (in, out, cell delay,
wire to the next stage, in ps):

.. code-block:: text

   clock_mux.fr2_gate.gate    ICGx1_ASAP7_75t_SL     22.4   42.7   20.3    0.3
   clock_mux.combine          OR3x4_ASAP7_75t_SL     43.0   70.9   27.9    0.6
   core_trunk_0               BUFx24_ASAP7_75t_SL    71.5   98.1   26.6   38.4
   core_trunk_1               BUFx24_ASAP7_75t_SL   136.5  179.9   43.4   27.9
   core_tree_0_0              BUFx24_ASAP7_75t_SL   207.7  250.9   43.2   13.5
   core_tree_0_0_4            BUFx24_ASAP7_75t_SL   264.4  304.3   39.9   13.7
   core_tree_0_0_4_4          BUFx16f_ASAP7_75t_SL  317.9  348.0   30.0    8.4

Both are global-route estimates; the sign-off reads the extracted routes.
Run 020's record gives routing 22.5 ps under the global-route figure in
run 017.

Detailed route
--------------

The first detailed route started at 01:22 with 14 threads
(``ROUTE_CORES``). Its first pass ended after 21 min 13 s with 54,107
violations and a peak of 46.1 GB, and the kernel killed the router out of
memory at 01:59, 14 min 39 s into the first optimization iteration (60%
done, 31,804 violations), at 49.0 GB of resident memory
(``Command terminated by signal 9``; the kernel's log names openroad.bin).
The machine has 47 GB and had no swap file. Run 021's route at 14 threads,
without the 18,035 hold buffers, had peaked at 46.2 GB in the same
iteration.

e087cd4 sets ``ROUTE_CORES`` to 10. The route was run again from
``5_1_grt.odb`` at 10 threads from 02:04, with the other stage inputs
unchanged, and a 16 GB swap file was added to the machine (outside the
repository) so that a like peak would slow the router rather than end it;
no page was swapped out during the route. It ended clean at its eighth
optimization iteration:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
   * - first pass
     - 54,107
     - 29 min 25 s
   * - iteration 1
     - 11,450
     - 33 min 24 s
   * - iteration 2
     - 8,757
     - 20 min 2 s
   * - iteration 3
     - 593
     - 9 min 44 s
   * - iterations 4 to 7
     - 55, 22, 9, 9
     - 3 min 26 s
   * - iteration 8
     - 0
     - 1 min 59 s

The router took 1 h 38 min 8 s (14 h 53 min of CPU time), the stage
1 h 44 min 47 s, with a peak of 46.3 GB by the router's own count and
47.4 GB of resident memory by the stage's timer, and 1.5 GB available at
the lowest minute of the machine's own log. The routed block has 1,676,089
um of wire and 1,630,944 vias (M2 282,317 um, M3 496,520, M4 343,099, M5
227,896, M6 274,320, M7 51,934). Run 021's first pass at 14 threads on the
earlier machine took 58 min 37 s for 46,148 violations.

ECO
---

The ECO's edits ran from 03:46 to 04:08, each on the extracted routed
database with the earlier edits' nets estimated:

.. list-table::
   :header-rows: 1

   * - Edit
     - Corner, constraints
     - Before
     - Changes
   * - design
     - SS, flow SDC
     - setup -26.32 ps (TNS -1,141.8 ps), hold +42.41 ps; 61 nets within
       the 20% slew margin
     - 82 buffers on 58 nets, 3 cells resized
   * - design
     - FF, flow SDC
     - hold +9.85 ps; no slew or capacitance miss
     - none
   * - hold
     - FF, fr2, fr1 and shift
     - +9.85 ps in each; no miss
     - none
   * - setup
     - SS, flow SDC
     - -26.15 ps, 135 endpoints (TNS -1,023.0 ps)
     - 2 buffers, 1 removed, 43 cells resized (40 by Vt); 0.00 ps on the
       estimate

Setup at SS thus fell from +13.86 ps at global route to -26.32 ps routed
and extracted. The setup edit's session read hold at SS at -7.60 ps on the
flow SDC where the design edit's had read +41.13 ps; the difference is in
the estimates of the design edit's 142 unrouted nets (global-route
estimate in the later edits, placement estimate in the first), and was not
traced further.

Since edits changed nets, the ECO's route of the whole block started at
04:05 at 10 threads.

The routed clock tree
---------------------

``make clock-tree-fr2`` and ``make clock-slew-fr2`` were run by hand on
``5_3_fillcell.odb`` (the routed database before the ECO, extracted,
``CLOCK_TREE_REPORT_ONLY=1``), beside the ECO's edits:

.. code-block:: text

   mode fr2, slow corner with derates, parasitics extracted
   domain    sinks  insertion   earliest     skew
   core      17255      335.2      280.1     55.2
   cfg_clk      97      381.9      351.8     30.2
   fh_clk     1375      327.5      310.4     17.1
   core insertion 335.2 ps: limit 350 (14.8 inside), aim 340 (4.8 inside)

   mode fr2, typical corner, parasitics extracted
   FAIL fr2: 1 clock pins over 60 ps, worst 80.3 ps at regs.s_axil_rdata[14]$_SDFFE_PN0P_/CLK
         slew edge   pins  driver
         80.3 rise      4  clkbuf_3_0__f_cfg_trunk_1_out_far/Y (BUFx12_ASAP7_75t_SL)
         48.9 rise     34  core_tree_0_3_6_5/Y (BUFx16f_ASAP7_75t_SL)

The core insertion read 356.3 ps at global route and 335.2 ps routed, so
the global-route estimate was 21.1 ps high, as in run 017. The SRAMs are
clocked at 280.1 to 288.2 ps, ahead of their lane registers (from 317.0
ps).

The one clock pin over the 60 ps limit read 48.7 ps after the tree
(placement estimate), 69.6 ps at global route and 80.3 ps routed. Its
leaf, ``clkbuf_3_0__f_cfg_trunk_1_out_far``, is the far half that the
tree stage's halving of spread builder leaves (``flow/ulsg/clock.tcl``)
made from a ``cfg_clk`` leaf. The halving splits a leaf's registers into
two halves of equal count and puts the second buffer at the far half's
centroid. Here the far half held three ``regs.irq_enable`` registers at
(118.5 to 119.2, 110.2 to 111.2) um and ``regs.s_axil_rdata[14]`` at
(109.2, 17.3) um, beside the AXI4-Lite pins on the south edge, so the
buffer stands at (117.2, 87.5) um, 23 um from three of its loads and 71
um from the fourth. An even split by count cannot part a single outlying
register from its neighbours; the tree stage needs a split that isolates
it (a leaf of its own, or a split at the widest gap). No other clock net
read over 48.9 ps.

Trial: leaves cut at their widest gap
-------------------------------------

``flow/ulsg/clock.tcl`` was changed to cut a spread builder leaf at the
widest gap between its registers, across x or y, and its parts again until
none spans more than one and a half core leaves; the part nearest the leaf
stays on it and each other part gets a buffer at its centroid. The tree
stage was run again with it from run 024's placement, in a clone of
1fb8ea6 with the changed script and run 024's databases up to placement,
at 4 threads beside the ECO's route, from 04:19 (a first attempt at 04:10
stopped with FLW-0953, because the copy had left out the placement's scan
chain report):

.. code-block:: text

   Parted 1 spread builder leaves.
   domain    sinks  insertion   earliest     skew
   core      17255      313.8      276.7     37.0
   cfg_clk      97      367.2      347.4     19.8
   fh_clk     1375      329.4      315.4     13.9
   clock slew rising 30.8 ps: limit 60 (29.2 inside), aim 55 (24.2 inside)
   worst clock nets, ps
         30.8 rise      2  port scan_clk    fh_clock_mux.scan_gate.gate/CLK
         28.1 rise     34  core_tree_0_1_2_14/Y (BUFx16f_ASAP7_75t_SL)

The leaf that read 48.7 ps after run 024's tree (placement estimate) no
longer stands among the worst nets, and the core tree, setup (0.00 ps
after the tree's repairs) and hold (+10.00 ps, 724 hold buffers against
731) read as in run 024. Its global route was stopped in its second extra
iteration at 04:41, when the ECO's route reached its first optimization
iteration with 2.5 GB of the machine's memory left, so the change has no
global-route or routed figure yet.

The ECO's route and finishing
-----------------------------

The ECO's route of the whole block ran from 04:05 to 05:50 at 10 threads
and ended clean after its eighth optimization iteration (54,127, 11,127,
8,818, 508, 49, 9, 7, 7 and 0 violations), in 1 h 38 min 49 s of routing
with a peak of 43.6 GB by the router's count; the tree trial below ran
beside its first 36 minutes. It left 1,675,935 um of wire and 1,630,517 vias.

Setup in fr2 at SS on the extracted route read -9.95 ps (TNS -58.76 ps),
and the Vt swaps took it to +5.01 ps with 35 cells. The ECO's reports on
the swapped database, every mode at both corners with the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - fr2
     - +5.69
     - +40.89
     - +211.73
     - +11.56
   * - fr1
     - +395.66
     - +40.89
     - +786.93
     - +11.55
   * - shift
     - +804.55
     - +34.08
     - +889.24
     - +11.55

Sign-off
--------

``make signoff`` went on to the finished database (``6_report`` from
06:02) and to the sign-off run and the own checks from about 06:10. The
sign-off's groups, as they ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  bench        18 of 18 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  gatesim      24 of 24 items passed, 792 s
   FAIL  lvs          6 of 7 items passed, 861 s
   PASS  power        6 of 6 items passed, 919 s
   FAIL  crossings    10 of 16 items passed, 928 s
   PASS  macros       7 of 7 items passed, 1017 s
   PASS  rtl          7 of 7 items passed, 1040 s
   FAIL  parasitics   0 of 3 items passed, 1134 s
   PASS  electrical   19 of 19 items passed, 1135 s
   PASS  slack        66 of 66 items passed, 1141 s
   PASS  corners      14 of 14 items passed, 1141 s
   PASS  mutants      2 of 2 items passed, 1594 s
   PASS  drc          3 of 3 items passed, 1939 s
   PASS  exceptions   3 of 3 items passed, 2052 s
   FAIL  clocks       24 of 27 items passed, 2053 s
   PASS  constrained  26 of 26 items passed, 2053 s
   PASS  sdc          32 of 32 items passed, 2054 s
   PASS  ir           2 of 2 items passed, 2096 s

   FAIL  routing      5 of 6 items passed, 3002 s
   SIGNOFF FAIL ulsg (not signed off): 23 passed; failed: crossings, routing, lvs, parasitics, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its 18 figures to the clone's ``runs/signoff.csv``: setup
+5.686 ps, hold +11.551 ps, 125.1 mW, 18,508.7 um2 of cells, 1.673 m of
wire, 112,932 synthesized cells (a SIGNOFF FAIL, so the file is not
committed).

The failing items:

- ``lvs``, ``routing`` and ``parasitics``: 135 of 143,009 nets open, and the same 135
  nets without parasitics at SS, TT and FF. In ``5_5_eco_route.odb`` every
  net has wires; in ``5_route.odb``, written by the Vt swaps, these 135
  nets have none (an own count of nets with two or more pins and no wire:
  0 and 135). They are the nets of the 35 swapped cells: the timing
  session's resizer takes the wires off every net of a cell that it
  swaps, while a plain ``swapMaster`` in a session that reads only the
  database keeps them (20 trial swaps on ``5_5_eco_route.odb``, 0 nets
  left without wires). e6d3945 makes the swaps that the timing session
  chooses again in such a session and fails with FLW 937 if any net is
  left without wires. Run on ``5_5_eco_route.odb`` in the trial clone, it
  made the same 35 swaps and left no net without wires; on run 024's
  ``5_route.odb`` with no swaps to make it failed with ``135 nets have no
  wires after the Vt swaps``. The timing that the sign-off read (``slack``
  66 of 66) left these 135 nets without parasitics.
- ``crossings``, 10 of 16: the clock mux's entries name each leg's
  ``first_stage`` register, which the flat netlist calls
  ``clock_mux.fr1_sync.pending`` and ``clock_mux.fr2_sync.pending`` (the
  output that it drives), so the select and enable chains are unlisted
  in fr2 and fr1; the reset entry takes the mux's chains as plain reset
  synchronisers, whose first stage here feeds the other leg; and the
  Gray pointer entry names ``egress_fifo.read_binary[3]``, from which no
  crossing starts in this netlist. None of these entries had been read
  against a netlist of main's clock mux before.
- ``clocks``, 24 of 27: clock slew at TT 80.334 ps against 60 ps at
  ``regs.s_axil_rdata[14]$_SDFFE_PN0P_/CLK`` in fr2, fr1 and shift, 1 of
  18,704 pins over, as the own report had read before the ECO (see the
  routed clock tree and the tree trial above).

e1328f7 renames the mux's entries to the netlist's ``pending`` registers,
gives the mux's power-on reset an ``other`` entry of its own with its
reason, and drops ``egress_fifo.read_binary[3]``. ``signoff run
signoff/ulsg.toml --only crossings`` with that configuration on this
run's finished database gave ``PASS crossings 17 of 17 items passed``.
``signoff/pending`` lists the ``lvs``, ``parasitics`` and ``clocks`` items
that this run missed.

The own checks of the same ``make signoff`` on ``6_final.odb`` and its
netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, fr2
     - pass: core 336.6 ps (earliest 280.3, skew 56.3); ``cfg_clk`` 383.5
       (skew 30.2); ``fh_clk`` 326.5 (skew 16.6)
   * - Clock tree, fr1
     - pass: core 330.8 ps (earliest 274.6, skew 56.3); ``cfg_clk`` 377.7
       (skew 30.2); ``fh_clk`` 326.5 (skew 16.6)
   * - SLVT
     - pass, 8.45% of 139,126 cells (limit 35%)
   * - Reset-x
     - pass
   * - Latency
     - pass, best 16 and worst 17 of 18 cycles
   * - Clock switch, seeds 1, 2 and 3, routed netlist
     - pass: 324 of 324 PRBs each, 21 switches (10 fr2 to fr1, 11 fr1 to
       fr2), 52 quick ``clk_sel`` returns, shortest core clock phase
       0.500 ns high and low, no high phase of neither PLL,
       ``cfg_clk_out`` 1.000 ns
   * - Scan shift
     - pass, 8 chains, 2,997 shift cycles
   * - First stages, floorplan
     - pass

The views were written, and their check (``make views-check``, the last
step) failed: all 946 signal pins are in the LEF, the model and the
netlist, and the interfaces read setup and hold of FFT +442.2 and +101.6
ps, C-plane +1,720.1 and +192.3, U-plane +1,644.2 and +56.4, registers
+1,324.7 and +164.6 in fr2 at SS, but ``s_axil_bresp[0]`` and
``s_axil_rresp[0]`` have no setup or hold path in the model, which the
check fails. Why those two outputs have no path was not traced.
The layout:

.. image:: pictures/run024-routed.png
   :alt: run 024 routed, after the ECO's fill (6_1_fill.odb, make layout-image)

From the clone (23:47) to the finished database (06:10) took 6 h 23 min,
of which 37 min went to the route killed out of memory and 1 h 45 min
each to the first route and to the ECO's route of the whole block.
