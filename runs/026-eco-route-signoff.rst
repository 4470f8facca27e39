026: the setup margin through the ECO's route, and the sign-off of main
=======================================================================

Run 025 had taken a clean clone of e3cd45d at the Makefile's defaults
(``NUM_CORES`` 8, ``ROUTE_CORES`` 10) through the detailed route, and had
tried main's ECO edits on the routed database by hand. This run finishes
that layout with main's own ``make signoff SIGNOFF_ARGS=--record``.

The run
-------

The clone in ``/var/cache/ulsg-run025`` was reset to main at 543ec62 on
2026-12-27 at 15:33 and ``make signoff SIGNOFF_ARGS=--record`` was started
in it. The stages from synthesis to the detailed route have the same
content stamps in e3cd45d and 543ec62 (only ``flow/ulsg/eco.tcl``, the
Makefile's ECO rules and documents differ), so make reran nothing before
the ECO: its stamp had changed, and it began again at the design edit.
38c42ce (the views check's constant outputs, below) and an empty
``signoff/pending`` were put into the clone before the sign-off started;
neither is an input of any stage.

Stage times from the ECO on:

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Minutes
   * - ECO edits (design SS and FF, hold fr2, fr1, shift, setup)
     - 15:33
     - 15:58
     - 25
   * - ECO route of the whole block, 10 threads
     - 15:58
     - 17:32
     - 94
   * - Vt swaps
     - 17:32
     - 17:35
     - 3
   * - ECO reports, every mode at both corners
     - 17:35
     - 17:40
     - 5
   * - Finish and GDS
     - 17:40
     - 17:49
     - 9
   * - Sign-off, own checks, views and their check
     - 17:49
     - 18:34
     - 45

ECO edits
---------

The edits made the same changes as run 025's by hand: the design edit 77
buffers on 50 nets and 4 resized cells (81 cells on 135 nets), the FF
design edit and the three hold edits none, and the setup edit, at its 20
ps margin because 135 nets had changed, stopped its first
``repair_timing`` with RSZ-0074 on ``_000097_`` and went on with Vt swaps,
sizing and pin swaps: 194 cells on 604 nets, +20.05 ps on the flow SDC's
estimate, TNS 0, hold at SS +21.72 ps.

ECO route
---------

The route took the wires off 142,153 nets and routed the block again from
its guides: 54,990 violations after the first pass, then 11,133, 9,153,
748, 21, 7, 2, 2 and 0, in 1 h 29 min 32 s (13 h 40 min of CPU time) with
a peak of 44.2 GB by the router's count. It left 1,677,923 um of wire and
1,651,710 vias.

Setup in fr2 at SS with fr2's own constraints read -1.70 ps on the
extracted route (4 endpoints, worst ``read_planner.rd_row[40]``), against
+14.78 ps on the edited database's estimate: the route cost 16.5 ps, more
than the 9.9 and 14.0 ps of runs 024 and 017. The Vt swaps took it to
+6.06 ps with 3 cells and left no net without wires.

The ECO's reports on the swapped database (``5_route.odb``, the flow's
extraction), in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - fr2
     - +6.06
     - +35.62
     - +245.33
     - +14.18
   * - fr1
     - +366.36
     - +35.57
     - +772.97
     - +14.18
   * - shift
     - +803.94
     - +9.22
     - +889.01
     - +12.88

Sign-off
--------

The sign-off run and the own checks started at 17:49 on ``6_final.odb``,
and ``make signoff`` ended at 18:34 with exit 0:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 962 s
   PASS  clocks       27 of 27 items passed, 1730 s
   PASS  ir           2 of 2 items passed, 1946 s
   PASS  routing      6 of 6 items passed, 2498 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ulsg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed as well (lock, size, design, placement,
structure, bench, coverage, grid, equiv, crossings 17 of 17, macros, lvs,
gatesim, rtl, parasitics, electrical, corners, power, mutants, drc,
constrained, exceptions, sdc, goals). The worst items:

.. code-block:: text

   setup/fr2/SS   0.006055 ns, regs.abort_sync.data_out$_DFF_P_/QN to regs.counter[7][31]$_SDFFCE_PN0P_/D
   hold/shift/SS  0.009224 ns, scan_in[6] to regs.s_axil_rdata[14]$_SDFFE_PN0P_/SI
   hold/fr2/FF    0.014179 ns, packer.record_entry[0][4]$_DFFE_PP_/QN to packer.record_entry[1][4]$_DFFE_PP_/SI
   slew/fr2/TT    52.616 ps (at most 60), packer.write_position[3]$_SDFFE_PP0P_/CLK; 0 of 18704 pins over
   drop/VDD       2.8608 % (at most 3), 18 mV at load_slew5468 (204.552, 285.39)
   drop/VSS       2.2683 % (at most 3), 14.3 mV at core_tree_0_0_2 (15.984, 192.78)
   opens          0 of 142958 nets open

The record the run wrote, against release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 026
   * - Cell area (um2)
     - 16,097.9
     - 18,503.9
   * - Power (mW, estimate)
     - 122.23
     - 125.11
   * - Excepted endpoints
     - 2,883
     - 2,939
   * - Setup slack (ns)
     - 0.001762
     - 0.006055
   * - Hold slack (ns)
     - 0.008389
     - 0.009224
   * - Synthesized cells
     - 112,665
     - 112,932
   * - Wire (um)
     - 1,556,910
     - 1,677,920

Cell area, power and excepted endpoints are the figures that the clean
checkout of e3cd45d printed on two machines (18,503, 125.11 and 2,939),
so that build's layout up to its ECO matches this one. The file is
committed as the record.

With that record and the empty pending list in the clone, ``signoff run
signoff/ulsg.toml --out build/signoff/norecord -j 8`` on the same database
(18:37 to 19:19, beside CI) compared the record:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ulsg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the same run, on ``6_final.odb`` and its netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, fr2
     - pass: core 336.2 ps (skew 57.8); ``cfg_clk`` 370.0 (skew 18.2);
       ``fh_clk`` 333.8 (skew 17.0); macros 278.3 to 289.0 ps, lane
       registers from 317.6 ps
   * - Clock tree, fr1
     - pass: core 328.1 ps (skew 57.8); ``cfg_clk`` 361.9 (skew 18.2)
   * - SLVT
     - pass, 8.54% of 139,075 cells (limit 35%)
   * - Reset-x, first stages, floorplan (56.63% at the floorplan)
     - pass
   * - Latency
     - pass, best 16 and worst 17 of 18 cycles
   * - Clock switch, seeds 1, 2 and 3, routed netlist
     - pass: 324 of 324 PRBs each, 21 switches (10 fr2 to fr1, 11 fr1 to
       fr2) with bursts of traffic between them, 52 quick ``clk_sel``
       returns, shortest core clock phase 0.500 ns high and low, no high
       phase of neither PLL, ``cfg_clk_out`` 1.000 ns
   * - Scan shift
     - pass, 8 chains, 2,997 shift cycles
   * - Views check
     - pass: 946 signal pins in the LEF, the model and the netlist; fr2
       at SS setup and hold of FFT +449.1 and +103.5 ps, C-plane
       +1,727.0 and +201.6, U-plane +1,616.9 and +55.8, registers
       +1,318.4 and +157.4; the plain SDC of fr2 at SS +6.1 and +35.6 ps

The finished layout (``make layout-image IMAGE_STAGE=6_final``):

.. image:: pictures/run026-finished.png
   :alt: run 026 finished database (6_final.odb)

Views check
-----------

Run 024's views check had failed on ``s_axil_bresp[0]`` and
``s_axil_rresp[0]``, which have no setup or hold path in the fr2 model.
Both bits are always 0 (the block answers OKAY or SLVERR), and the flow
buffers every output port, so in the netlist each is a ``TIELOx1`` cell
behind a ``BUFx2``. The check took only an output on a tie cell's own net
as constant. 38c42ce follows buffers and inverters from tie cells as well.

Both forms of the check were run on views written from run 025's routed
database (``5_3_fillcell.odb``, the Makefile's ``make views`` steps with
``VIEWS_ODB`` set, one corner a session; the netlist written from the
same database): 543ec62's check failed with ``block/s_axil_bresp[0] has
no setup path`` and the same for hold and for ``s_axil_rresp[0]`` in fr2
at SS, and 38c42ce's passed all four model reads and the three SDC reads
(registers: 76 pins timed, 31 unused). With the buffer on
``s_axil_bresp[0]`` fed from a logic net in a copy of that netlist,
38c42ce's check failed with ``block/s_axil_bresp[0] has no setup path``
and ``... has no hold path``.

Not run
-------

No clean checkout of main was built from synthesis in this session; the
stages up to the detailed route are run 025's, whose inputs are the same
content as main's. The 16.5 ps lost through the ECO's route and the 40.8
ps from global route to the first detailed route are not traced.
