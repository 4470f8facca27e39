Integration notes
=================

The SoC carries two instances of ``ulsg``, each serving four eAxC streams
between the FFT block and the fronthaul framer. The block is one flat hard
macro, with the fourteen symbol buffer SRAMs inside it. These notes give what
the chip team must provide around it and what it receives. What is seen at
the ports and registers is specified in the *Interface specification*, and
the constraints are explained in *Timing constraints*.

The block is signed off at 38c42ce: ``make signoff`` on run 026's
finished database gave SIGNOFF PASS, with every own check and the views
check passing in the same run. The figures below are from that run unless
a row says otherwise. Figures that rest on the SRAM's typical-only Liberty
are marked as estimates.

Ports and budgets
-----------------

The FFT pins are on the west edge and the fronthaul pins on the east edge.
Every other pin is on the south edge, the clock pins beside the clock mux
in the centre channel of the south macro row.

.. list-table::
   :header-rows: 1
   :widths: 16 26 7 17 7 9 9 9

   * - Interface
     - Ports
     - Edge
     - Reference clock
     - Share
     - fr2 (ps)
     - fr1 (ps)
     - shift (ps)
   * - FFT ingress
     - ``fft_tvalid``, ``fft_tready``, ``fft_tdata[127:0]``,
       ``fft_tuser[25:0]``, ``fft_tlast``
     - west
     - core clock (``clk_fr2`` or ``clk_fr1`` through the mux)
     - 40%
     - 400
     - 813.8
     - 5,000
   * - C-plane
     - ``cp_tvalid``, ``cp_tready``, ``cp_tdata[63:0]``, ``cp_tkeep[7:0]``,
       ``cp_tlast``
     - east
     - ``fh_clk``
     - 45%
     - 1,152
     - 1,152
     - 5,000
   * - U-plane
     - ``up_tvalid``, ``up_tready``, ``up_tdata[511:0]``,
       ``up_tkeep[63:0]``, ``up_tlast``, ``up_tuser``
     - east
     - ``fh_clk``
     - 50%
     - 1,280
     - 1,280
     - 5,000
   * - AXI4-Lite and ``irq``
     - ``s_axil_*`` (12-bit address, 32-bit data), ``irq``
     - south
     - ``cfg_clk_out``
     - 55%
     - 1,100
     - 2,237.95
     - 5,000
   * - Clocks
     - ``clk_fr2``, ``clk_fr1``, ``fh_clk``, ``scan_clk`` in,
       ``cfg_clk_out`` out
     - south
     -
     -
     -
     -
     -
   * - Resets and select
     - ``core_rst_n``, ``cfg_rst_n``, ``fh_rst_n``, ``clk_sel``
     - south
     - asynchronous
     - none
     - none
     - none
     - none
   * - Scan
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - ``scan_clk``
     - 50% in shift
     - none
     - none
     - 5,000

A share is the SoC's part of the period, on both inputs and outputs. For an
input it runs from the SoC's launching register to the pin, and for an
output from the pin to the SoC's capturing register. The block takes the
rest. Every share counts from the block's mean clock arrival at its own
registers in that domain, and the minimum delay is 0 on every port. The
block is timed with a ``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on
every output.

In shift the tester drives and strobes every port on ``scan_clk`` with half
its period on each side, except the resets, ``clk_sel``, ``test_mode`` and
``scan_en``, which are static there. In fr2 and fr1 ``scan_in`` and
``scan_out`` have no budget, because with ``scan_en`` low no register takes
``scan_in`` and nothing samples ``scan_out``. The asynchronous inputs are
taken through synchronisers or are straps, and the block bounds their paths
inside.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - Clock
     - Source
     - Period (ps)
     - Registers
   * - ``clk_fr2``
     - band PLL
     - 1,000
     - core while ``clk_sel`` is 0
   * - ``clk_fr1``
     - radio reference PLL
     - 2,034.5
     - core while ``clk_sel`` is 1
   * - ``cfg_clk``, forwarded on ``cfg_clk_out``
     - core clock divided by two on the block
     - 2,000 (fr2), 4,069 (fr1)
     - register file and AXI4-Lite
   * - ``fh_clk``
     - framer, asynchronous to both PLLs
     - 2,560
     - C-plane parser, egress FIFO read side, U-plane port
   * - ``scan_clk``
     - tester
     - 10,000
     - every register while ``test_mode`` is 1

Core clock mux
~~~~~~~~~~~~~~

The core clock comes from a glitch-free mux of three legs (``clk_fr2``,
``clk_fr1`` and ``scan_clk``), each an integrated clock gate, joined in one
OR. ``clk_sel`` is asynchronous to both PLL clocks and must be the same
select that drives the FFT block's mux. Both PLL clocks must run while it
changes. The mux stops the old clock after two of its falling edges and
starts the new one after two falling edges of the new clock, so no core
clock phase is shorter than half an FR2 period (500 ps).

The FFT block's mux switches a few edges apart from this one, so the SoC
must keep two ports quiet around every change of ``clk_sel``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port
     - From
     - Until
   * - FFT ingress (``fft_tvalid`` low)
     - 20 ns before the change
     - 60 ns after it
   * - AXI4-Lite (no access open)
     - 20 ns before the change
     - 60 ns after it

The C-plane and U-plane ports are unaffected. ``cfg_clk_out`` follows the
core clock to its new period, and ``CARRIER`` must be written for the new
carrier before its first symbol arrives. The clock-switch run passes on
run 026's finished netlist from random register states (seeds 1, 2 and 3,
324 of 324 PRBs each, 21 switches between bursts of traffic and 52 quick
``clk_sel`` returns, shortest core clock phase 0.500 ns in both
directions).

Insertion and skew
~~~~~~~~~~~~~~~~~~

The FFT block has an identical mux on the same select and times its
interface to this block synchronously. Its tree must therefore deliver the
core clock to its interface registers when this block's registers get it,
that is at the block's mean core arrival, which the ``.arrival`` files of
the views give per mode and corner. This is why the specification caps the
block's core insertion at 350 ps, ``cfg_clk`` at 420 ps and the skew at
80 ps in each domain. The figures come from the clock-tree check
(``tests/clock_tree``) at the slow corner with the 5% derates, on run 026's
finished database:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Figure (ps)
     - Limit
     - Run 026, finished, extracted parasitics
   * - Core insertion, fr2 (estimate)
     - 350
     - 336.2
   * - Core insertion, fr1 (estimate)
     - 350
     - 328.1
   * - Core skew (estimate)
     - 80
     - 57.8
   * - ``cfg_clk`` insertion, fr2
     - 420
     - 370.0
   * - ``cfg_clk`` insertion, fr1
     - 420
     - 361.9
   * - ``cfg_clk`` skew
     - 80
     - 18.2
   * - ``fh_clk`` insertion
     - none
     - 333.8
   * - ``fh_clk`` skew
     - 80
     - 17.0

Every limit is met. The FFT block's tree is to match this database through
the ``.arrival`` files below. The core skew is set by the SRAMs, which are
clocked at 278.3 to 289.0 ps in fr2, ahead of their lane registers (from
317.6 ps). The core domain counts the fourteen SRAM clock
pins among its sinks, whose timing comes from the macro's typical-only
Liberty, so the core figures are estimates.

Clock slew at the typical corner is judged by the sign-off run and not by
the check above: 52.6 ps against 60 ps, with no clock pin over. The
registers on port paths stand within 8.3 ps of the core clock's mean
arrival at SS, within 10.8 ps for ``cfg_clk`` and 8.7 ps for ``fh_clk``.

Forwarded register clock
~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_clk_out`` carries ``cfg_clk``, the core clock divided by two. The
divider flop is clocked straight from the mux output, ahead of the core
tree, and a kit buffer and the divider's test mux follow it. The port is
therefore the register clock itself, after the test mux, and carries
``scan_clk`` in ``test_mode``. It stops low during power-on.

The AXI4-Lite port and ``irq`` are timed to ``cfg_clk_out``. The SoC's
AXI4-Lite master and the receiver of ``irq`` must run on ``cfg_clk_out``
(or on its phase, taken at the boundary), and not on a divider of their own.

Resets
------

Each reset is asserted asynchronously and released in its own clock domain
after two edges. The *Interface specification* (Resets) gives the full
outcome of each.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Reset
     - Released on
     - Effect of this reset alone
   * - ``core_rst_n``
     - core clock
     - The core returns to its reset state, with nothing held, queues and
       counters cleared and sequence numbers restarting. ``fft_tready``
       falls at once and ``cp_tready`` within two ``fh_clk`` cycles. An open
       U-plane message is closed with an abort beat. FFT beats up to the
       next ``fft_tlast`` are discarded.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - The registers return to their reset values and ``irq`` falls. The
       AXI4-Lite ready and valid outputs fall at once. The core keeps
       running.
   * - ``fh_rst_n``
     - ``fh_clk``
     - The descriptor and the sections in progress are dropped and
       ``cp_tready`` falls at once. An open U-plane message is closed with an abort
       beat after the release. Queued descriptors stay queued.

An access in the first cycle after a reset ends is served normally.

Power-on
~~~~~~~~

The order at power-on is:

#. Hold ``core_rst_n``, ``cfg_rst_n`` and ``fh_rst_n`` low from power-up.
   With the first two low, both PLL legs of the mux are off,
   ``cfg_clk_out`` stops low, and ``fft_tready`` and the AXI4-Lite ready
   and valid outputs are cleared without a clock. All three low together
   also clear the U-plane port's message state, which a fronthaul reset
   alone keeps.
#. Set ``clk_sel`` and start the selected PLL and ``fh_clk``. The other PLL
   may still be stopped, because both legs start off, but it must run
   before ``clk_sel`` next changes.
#. Release the resets. The selected clock reaches the core within four of
   its falling edges.

The clock-switch run starts every clock at time zero and releases all three
resets together at 41.3 ns.

Note that ``irq`` has a synchronous reset. While ``cfg_clk`` is stopped it
keeps whatever value it powered up with, and it is cleared only at the
first ``cfg_clk`` edge after the release. The SoC should ignore ``irq``
during power-on, until ``cfg_clk_out`` has risen once after the release.
This follows from the RTL; no run checks ``irq`` before that edge.

Scan
----

``test_mode`` is a strap, 0 in mission mode. At 1 it turns the functional
clocks off and clocks every register by ``scan_clk``, except the clock mux
synchronisers and the first stages of the reset and crossing
synchronisers. The PLL and framer clocks may keep running. With
``scan_en`` high every chain shifts from ``scan_in[c]`` to ``scan_out[c]``.
This is the shift mode, timed on ``scan_clk`` at 10,000 ps with 5,000 ps for
the tester on each side.

The registers become ``SDFH`` scan flops after the floorplan
(``scan_swap.tcl``), and eight chains are stitched by location after global
placement (``scan_stitch.tcl``). No chain changes clock domain. Once the
clock tree is built, ``scan_order.tcl`` stitches each chain again with the
same flops and the same ends, leaf by leaf and short within a leaf, so that
fewer shift paths cross between clock leaves and need hold buffers.

In run 026, 18,662 of the 18,704 flops were swapped and 42 kept off the
chains. The 25 flops with an asynchronous clear have no scan twin in the
kit. They are the clock mux and divider, the reset synchronisers (the FIFO
clear's among them), and the port registers and U-plane message state that
the resets clear without a clock. The 17
first stages of the crossing synchronisers (the Gray pointers of both
crossing FIFOs and the abort event) stay plain flops, so that each feeds
its second stage and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Domain
     - Flops per chain
   * - 0 to 5
     - core clock
     - 2,868 on chains 0, 2 and 4, 2,869 on chains 1, 3 and 5
   * - 6
     - ``cfg_clk``
     - 90
   * - 7
     - ``fh_clk``
     - 1,361

A full load therefore takes 2,869 ``scan_clk`` cycles. The ``SDFH`` has
only an inverted output, so every stage inverts, and a bit leaves a chain
inverted once per flop. The stitch writes ``scan_chains.txt`` in the flow's
reports, with each chain's length, inversion count and flop order, and the
reorder after the tree writes the final order to
``scan_chains_ordered.txt``. Lengths and inversion counts are the same in
both.

The shift run (``tests/scan_shift``) measures each chain at its reported
length, with all three resets released and the functional clocks running.
It passed through all eight chains in 2,997 shift cycles on run 026's
finished netlist. Only shift has been simulated, and
the hand-off holds no test patterns.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with its pins on M9. Signal
and clock routing stays on M1 to M7. The grid is built with the
floorplan:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Layer
     - Straps
     - Purpose
   * - M1, M2
     - rails along the cell rows
     - supply of the standard cells
   * - M5
     - 0.12 um, a ``VDD`` and ``VSS`` pair every 5.4 um
     - connects to the SRAMs' M4 supply pins
   * - M6
     - 0.288 um, a pair every 5.4 um
     - ties the M5 straps together over the band and the channels
   * - M7
     - 0.544 um, a pair every 21.6 um
     - carries M6 up to M8, leaving most M7 tracks to signals
   * - M8, M9
     - 2 um at 1 um spacing, ``VSS``, ``VDD``, ``VSS`` in every 9 um
     - main grid, the M9 straps being the block's supply pins

``VSS`` has 44% of each M8 and M9 layer and ``VDD`` 22%. ``VSS`` gets two
straps to ``VDD``'s one because it has 9 bumps to ``VDD``'s 12 and none
south of y = 75 um. Each SRAM has its signal pins on M4 along its west
edge, so after the grid is built the M2 to M5 via stacks of the channel
straps within 3.5 um of that edge are removed, to leave M4 tracks for pin
access (``pdn_pins.tcl``).

The SoC feeds the block from the bumps over it, on a 50 um checkerboard.
Positions are from the block's lower-left corner, for every point inside
the block:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Rail
     - Bumps
     - Pitch
   * - ``VDD``
     - (25 + 100i, 25 + 100j) um, 12 in the block
     - 100 um in x and y
   * - ``VSS``
     - (75 + 100i, 75 + 100j) um, 9 in the block
     - 100 um in x and y

Each bump feeds the M9 strap of its net nearest to it. The feed point is on
that strap's centre line at the bump's y, at most 5.4 um from the bump,
which the bump's pad covers. ``scripts/bump_sources.py`` finds the points
on the floorplan database and writes them into the ``[power]`` table of the
sign-off configuration. The points there are each within 2.2 um of their
bump (``VDD`` at x = 25.86, 124.86, 223.86 and 322.86 um, ``VSS`` at
x = 73.86, 175.86 and 274.86 um). The block is fed there and nowhere
else.

Static IR drop is judged at the slow corner with every SRAM at 3 mW. The
analysis starts at the bumps, so the figure is the whole drop from bump to
cell, and the specification's 3% per rail applies to it whole. The SoC must
therefore connect the bumps straight to these straps, with no grid of its
own between them. The grid is aimed at 2%. The figures below are from
the sign-off of run 026.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Run 026, sign-off, slow corner
   * - Static IR drop, ``VDD``
     - 3% (grid aimed at 2%)
     - 2.86%, 18.0 mV at (204.6, 285.4) um, north of the last bump row
   * - Static IR drop, ``VSS``
     - 3% (grid aimed at 2%)
     - 2.27%, 14.3 mV at (16.0, 192.8) um, west of the first bump column
   * - Power
     -
     - 125.1 mW, 12.5 mW of it in the clock network; an estimate, since
       the macros are counted at 3 mW each

Both rails are within the limit and over the aim.

Hand-off views
--------------

``make views`` writes the views from the finished database into
``build/views/``. Every plain SDC and every timing model is written in a
session of its own with one corner loaded, because with both corners
loaded every model would take the slow corner's clock-to-output. The plain
SDC files of fr2, fr1 and shift come first, at the slow corner, then the
timing models of fr2 and fr1 at the slow and the fast corner. The first
session of a corner extracts its parasitics, and the later ones read them.
The slow corner is SS, 0.63 V, 100 C, and the fast corner FF.

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 10 10

   * - File
     - Content
     - Made by
     - Modes
     - Corners
   * - ``ulsg.gds``
     - layout
     - copied from the finished database's GDS, with the SRAMs as empty
       cells, since the kit has no layout for them
     -
     -
   * - ``ulsg.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``, in the first SDC
       session
     -
     -
   * - ``ulsg.v``
     - routed netlist
     - copied from the finished database's netlist
     -
     -
   * - ``ulsg_slow.spef``, ``ulsg_fast.spef``
     - extracted parasitics
     - ``extract_parasitics`` with the kit's rule file, in the first
       session of each corner
     -
     - slow, fast
   * - ``ulsg_fr2.sdc``, ``ulsg_fr1.sdc``, ``ulsg_shift.sdc``
     - plain SDC
     - the committed constraints read with the tree built and propagated
       clocks, then ``write_sdc``
     - fr2, fr1, shift
     - written at slow
   * - ``ulsg_MODE_CORNER.lib``
     - timing model
     - ``write_timing_model`` on the mode's plain SDC, with the core clock
       moved to its pin (see Caveats)
     - fr2, fr1
     - slow, fast
   * - ``ulsg_MODE_CORNER.arrival``
     - mean clock arrival at the block's registers per domain
     - the sign-off's ``mean_clock_arrival``, in the model's session
     - fr2, fr1
     - slow, fast
   * - ``constraints/``
     - the committed ``fr2.sdc``, ``fr1.sdc``, ``shift.sdc`` and
       ``common.tcl``
     - copied from the repository
     - fr2, fr1, shift
     -

The committed constraints need the project's ``clock_pin`` procedure and the
sign-off's port budget helper, which an integrator's timer lacks. The plain
SDC is those constraints read with the tree built and written back as plain
commands, with propagated clocks and every reference pin resolved. Its port
delays hold that database's mean arrivals, so it belongs to the netlist it
was written with. Shift has no timing model.

An ``.arrival`` file has three figures, for the core clock pin
(``clk_fr2`` or ``clk_fr1``), ``cfg_clk_out`` and ``fh_clk``, each the mean
arrival in ps after the edge at the pin named. The ``cfg_clk_out`` figure
counts from the edge at the core clock pin, as its arcs do. The views
written from run 026's finished database by its ``make signoff`` give:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Pin (ps)
     - fr2, slow
     - fr2, fast
     - fr1, slow
     - fr1, fast
   * - Core clock pin (``clk_fr2`` or ``clk_fr1``)
     - 276.2
     - 199.1
     - 271.1
     - 197.0
   * - ``cfg_clk_out`` (from the core clock pin's edge)
     - 312.6
     - 197.7
     - 307.6
     - 195.6
   * - ``fh_clk``
     - 286.8
     - 201.2
     - 286.8
     - 201.2

The FFT block's tree is to be matched to these. Read as an integrator
would (``make views-check``: the netlist, the slow SPEF and each plain SDC
in OpenSTA), the views give fr2 setup +6.1 ps and hold +35.6 ps, fr1
setup +366.4 ps and hold +35.6 ps, and shift setup +803.9 ps and hold
+9.2 ps at the slow corner, as the sign-off run does at SS on the same
database.

Caveats
~~~~~~~

These were found when the views were first written, on a clock-tree
database with placement parasitics.

- ``write_timing_model`` attaches arcs only to clocks declared on ports.
  The model's SDC therefore takes the core clock at its pin (``clk_fr2`` or
  ``clk_fr1``) instead of the mux output, and declares ``cfg_clk`` on
  ``cfg_clk_out`` as well as on its divider.
- The AXI4-Lite arcs are related to ``cfg_clk_out``, an output, and
  OpenSTA warns STA-1212 for each of them when it reads the model.
- The model has no arc from ``clk_fr2`` (or ``clk_fr1``) to
  ``cfg_clk_out``. An SoC that declares its ``cfg_clk`` on ``cfg_clk_out``
  gets zero latency there (STA-1062), so its registers on ``cfg_clk_out``
  must take the ``.arrival`` figure as their latency.
- The models carry no OCV derate, because ``write_timing_model`` sets the
  SDC's derates aside. The SoC applies its own.
- The model holds the spread of the block's clock tree, from the mux
  synchronisers to the deepest register. With ideal clocks OpenSTA would
  take the SoC's latency as that of the block's registers and move the pins
  earlier by the model's clock paths. The SoC should use propagated clocks
  and clock its own registers on each interface at the ``.arrival``
  figures.
- The slow and fast SPEF are the same, because the kit has one extraction
  rule set.
- Figures of the views that rest on the SRAM's typical-only Liberty are
  estimates.

Reading the views
~~~~~~~~~~~~~~~~~

``make views-check`` (``tests/views/run.sh``) reads the views as an
integrator would. It synthesizes a stand-in SoC (``tests/views/views_top.v``)
with its own copy of the FFT block's mux and registers on every interface,
taking the block as a black box from its slow fr2 model. For each
functional mode and corner it then checks that the LEF, the model and the
netlist list the same pins, that every pin is on its edge and the supply
pins only on M9, and that every interface pin has a setup and a hold path
with no negative slack, with the SoC's registers clocked at the
``.arrival`` figures. Inputs that no cell reads, and outputs that a tie
cell drives directly or through buffers and inverters (``s_axil_bresp[0]``
and ``s_axil_rresp[0]``, since the block answers OKAY or SLVERR), have no
arcs and are counted as unused. Any warning but STA-1212 on a ``cfg_clk_out`` arc
fails it. Last, each plain SDC is run in an interpreter that knows only SDC
commands and then read in OpenSTA with the netlist and the slow SPEF.

The stand-in shows what an OpenSTA user of the views must do. It cuts the
clock arc of the FFT mux leg that is off in the mode, as our constraints
cut ours, and leaves ``clk_sel`` free, because a constant on the enable of
the open gate stops its rising edges in OpenSTA. Both targets ran in run
026's ``make signoff``, where the check passed. The stand-in's worst
interface slack, in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - fr2 SS setup, hold
     - fr2 FF setup, hold
     - fr1 SS setup, hold
     - fr1 FF setup, hold
   * - FFT
     - 449.1, 103.5
     - 722.7, 70.6
     - 1,453.0, 103.5
     - 1,726.4, 70.5
   * - C-plane
     - 1,727.0, 201.6
     - 2,109.0, 92.9
     - 1,727.0, 201.6
     - 2,109.0, 92.9
   * - U-plane
     - 1,616.9, 55.8
     - 2,050.5, 21.2
     - 1,616.9, 55.8
     - 2,050.5, 21.2
   * - AXI4-Lite and ``irq``
     - 1,318.4, 157.4
     - 1,589.2, 79.8
     - 3,325.6, 157.4
     - 3,596.3, 79.7

These rest on the stand-in's own registers and its kit cells at the
corner named; an SoC's figures follow from its own registers and
wiring.
