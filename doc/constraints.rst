Timing constraints
==================

The block is timed in three modes, FR2, FR1 and scan shift, each with its own
SDC (``constraints/fr2.sdc``, ``fr1.sdc``, ``shift.sdc``). Place and route uses
a fourth, ``constraints/flow.sdc``, which times FR2 and shift together. All
four set ``sdc_mode`` and source ``constraints/common.tcl``, which holds the
clocks, the case analysis, the exceptions and the port budgets, arranged by
clock and interface. Times are in ps and capacitances in fF, the units of the
ASAP7 Liberty.

Clocks
------

Four clocks come in on pins: ``clk_fr2`` (1,000 ps), ``clk_fr1`` (2,034.5 ps),
``fh_clk`` (2,560 ps) and ``scan_clk`` (10,000 ps). They are defined in every
mode, because the clock mux synchronisers run on the PLL clocks even in
shift. The core clock comes out of the three-leg mux at
``clock_mux.combine/Y``, and ``cfg_clk`` is the core clock divided by two.
``clk_fr2``, ``clk_fr1`` and ``fh_clk`` are asynchronous to each other, and
``cfg_clk`` is synchronous to the core clock, so paths between the core and
the register file are timed as ordinary paths.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Mode
     - Core registers
     - Register file
     - Fronthaul registers
   * - fr2
     - ``core_clk``, generated from ``clk_fr2`` at the mux output
     - ``cfg_clk``, 2,000 ps
     - ``fh_clk``
   * - fr1
     - ``core_clk``, generated from ``clk_fr1`` at the mux output
     - ``cfg_clk``, 4,069 ps
     - ``fh_clk``
   * - shift
     - ``scan_clk``
     - ``scan_clk``
     - ``scan_clk``

``core_clk`` is a combinational generated clock on the mux output, and it is
the master of ``cfg_clk``. Behind a clock gate OpenSTA can otherwise trace
the divided clock's latency through the gate's enable register, which makes
it far too late. ``cfg_clk`` is declared on the output of ``clock_div2.buffer``, the
kit buffer after the divider register, because a clock declared on the
register's own output stops the tree builder. The block forwards the register
clock on ``cfg_clk_out``, which carries the generated clock ``cfg_clk_out`` (on
``scan_clk`` in shift). In shift no clock is declared at the mux output, so
``scan_clk`` reaches every register under its own name.

Setup uncertainty is 3% of each clock's period and hold uncertainty 10 ps.
Cells and nets are derated by 5% early and late. The symbol buffer macro has
only a typical view, so its cell delays are derated by 10%.

Case analysis
-------------

Each mode holds the unused legs of the three clock muxes off with a 0 on the
gate's ``ENA`` pin:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Mode
     - Gates held off
     - ``scan_en``
   * - fr2
     - ``clock_mux.fr1_gate``, ``clock_mux.scan_gate``,
       ``clock_div2.test_mux.scan_gate``, ``fh_clock_mux.scan_gate``
     - 0
   * - fr1
     - ``clock_mux.fr2_gate``, ``clock_mux.scan_gate``,
       ``clock_div2.test_mux.scan_gate``, ``fh_clock_mux.scan_gate``
     - 0
   * - shift
     - ``clock_mux.fr2_gate``, ``clock_mux.fr1_gate``,
       ``clock_div2.test_mux.functional_gate``,
       ``fh_clock_mux.functional_gate``
     - 1
   * - flow
     - ``clock_mux.fr1_gate``
     - free

``test_mode`` is never held. It drives the scan gates' enables directly and
the functional test legs' enables through an inverter, so any constant on it
puts a 1 on the enable of an open gate. An ICG whose ``ENA`` is held at 1
passes no rising edge in OpenSTA, and every register behind it would go
untimed. OpenSTA's clock network also ignores the 0, so the ``CLK`` to
``GCLK`` arc of each gate held off is disabled too. Otherwise the stopped
clock is listed on every register behind the mux.

Port budgets
------------

Every budget is a share of its clock's period, counted from the clock's mean
arrival at the registers (``at_mean_arrival``). The minimum delay is 0 on
every port. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output
drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 18 16 16

   * - Ports
     - Clock
     - Share
     - fr2 (ps)
     - fr1 (ps)
   * - ``fft_*``
     - core clock
     - 40%
     - 400
     - 813.8
   * - ``cp_*``
     - ``fh_clk``
     - 45%
     - 1,152
     - 1,152
   * - ``up_*``
     - ``fh_clk``
     - 50%
     - 1,280
     - 1,280
   * - ``s_axil_*``, ``irq``
     - ``cfg_clk``
     - 55%
     - 1,100
     - 2,237.95

In shift the tester drives and strobes every port but the asynchronous inputs
and ``scan_en`` on ``scan_clk``, with 5,000 ps (half the period) on each side.
The flow gives ``scan_en``, ``scan_in`` and ``scan_out`` the same budget
against ``scan_clk``. In the mission modes ``scan_in`` has a zero input delay
on ``scan_clk`` and a bound, as in the exceptions below, because ``scan_en``
low keeps it from every register's selected input.

Exceptions
----------

Every exception but one bounds or removes paths between different clocks.
Each bound uses ``set_max_delay -ignore_clock_latency`` and goes with a
``set_false_path -hold`` on the same paths. There are no multicycle paths.
The one exception inside a clock is the hold check into the crossing
synchronisers' first stages under ``scan_clk``, which rests on the fan-out
proof below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Paths
     - Modes
     - Bound (ps)
     - Reason
   * - ``fh_clk`` to the core clock
     - fr2, fr1, flow
     - core period
     - The C-plane FIFO's write pointer and words, the egress FIFO's read
       pointer, the fronthaul reset and the fronthaul side FIFO reset into the
       core side FIFO resets, and the abort toggle. Pointers are Gray coded and synchronised in two stages.
       At the faster period the pointer bits arrive within one capture cycle
       of each other, and a word settles before its pointer is synchronised.
   * - Core clock to ``fh_clk``
     - fr2, fr1, flow
     - core period
     - The egress FIFO's write pointer and words, the C-plane FIFO's read
       pointer and the core side FIFO clear into the fronthaul side FIFO
       reset, on the same grounds.
   * - ``clk_fr2`` and ``clk_fr1``, both ways
     - all
     - 1,000
     - Each mux leg's request holds the other leg's enable and first stage,
       and is taken by a two-stage synchroniser on the leg's falling edge.
   * - From ``core_rst_n``
     - all
     - core period
     - Asynchronous assertion into the core reset synchroniser, the
       ``fft_tready`` register, the clock mux and the divider. Release is
       synchronised.
   * - From ``cfg_rst_n``
     - all
     - ``cfg_clk`` period
     - Asynchronous assertion into the register reset synchroniser and the
       AXI4-Lite ready and valid registers, whose path to the port includes
       the output budget.
   * - From ``fh_rst_n``
     - all
     - 2,560
     - Asynchronous assertion into the fronthaul reset synchroniser and the
       U-plane port's message state.
   * - From ``clk_sel``
     - all
     - 1,000
     - Taken only by the clock mux synchronisers.
   * - From ``test_mode``
     - all
     - core period
     - A strap, static while the clocks run, into the test legs' gate
       enables and the mux requests.
   * - From ``scan_in``
     - fr2, fr1
     - core period
     - With ``scan_en`` low no scan flop selects its scan input, but the
       library times ``SI`` whatever ``SE`` holds, so the tester's budget
       against ``scan_clk`` would be timed into the mission clocks at the
       chains' first flops. In the mission modes the ports take a zero
       input delay on ``scan_clk`` and this bound.
   * - To ``scan_out``
     - fr2, fr1
     - core period
     - In mission mode the chain outputs show register state that nobody
       samples, so they have no budget. Set only once the chains are
       stitched, because the RTL ties ``scan_out`` low.

Hold into the first stages of the crossing synchronisers
----------------------------------------------------------

In shift every register runs on ``scan_clk``, so the Gray pointer bits and
the abort toggle reach the first stages of their synchronisers as paths of
one clock, between the fronthaul and core trees, whose depths differ by
about 100 to 200 ps. With ``scan_en`` high the first stages still capture,
but the only loads of each one are scan flops' data inputs, which the scan
mux does not select, so no register's state in shift depends on what a first
stage holds. The first stages are off the chains (``scan_swap.tcl``), so no
chain starts or ends on one. Hold into them (``*_pointer_sync.first_stage*``
and ``*abort_sync.first_stage*``) is therefore not checked in shift, and in
the flow not under ``scan_clk`` and ``core_scan_clk``. Setup is still
checked, and the mission modes keep every check on them.

``tests/first_stages/check_first_stages.py`` proves the fan-out on a
database. From each first stage's output it follows every path through
logic and fails unless each register input reached is the data input of a
scan flop whose scan enable comes from ``scan_en`` through buffers alone,
with no port or macro on the way. ``make first-stages`` runs it on the routed
database and CI on its placement. On the placement of run 004 it found 17
first stages and 17 register loads and passed. On a copy of that database
in which ``tests/first_stages/plant.py`` also connected one first stage to a
scan flop's scan input, it failed on that load.

In shift the bounds on the resets and ``test_mode`` are 10,000 ps, and the
fronthaul and core sides are timed as one clock. The asynchronous inputs have a zero input delay
on the clock of the domain they enter, only as the start of their bounded
paths.

In the flow the FR2 and scan legs are both open. ``scan_clk`` (with
``core_scan_clk``) and the FR2 clocks and ``fh_clk`` are logically exclusive
clock groups, since the mux never runs both.

Place and route
---------------

``flow.sdc`` leaves ``scan_en`` and ``test_mode`` free, so the flow repairs
hold on the shift paths as well, and holds only the FR1 leg off, because FR2
is the tighter mode on the same tree. Before the clock tree is built, no
clock is declared at the mux output, since two clocks on one pin stop the
tree builder, and ``cfg_clk`` is derived from ``clk_fr2`` there. The flow
sources the file again after the tree, with ``::clock_tree_built`` set to 1.
The core clocks ``core_clk`` and ``core_scan_clk`` are then declared, and the
port budgets take their reference registers from ``at_mean_arrival``. ORFS
reads a copy of the file from its results folder, so ``flow.sdc`` finds
``common.tcl`` beside the file that ``SDC_FILE`` names.

Names the constraints depend on
-------------------------------

The clock cells are found by their RTL instance path, in a flat netlist (with
``.`` in the instance name) or a hierarchical one (with ``/``), and a missing
one stops the SDC with an error.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pin
     - Use
   * - ``clock_mux.combine/Y``
     - ``core_clk`` and ``core_scan_clk``, source of ``cfg_clk``
   * - ``clock_mux.fr2_gate.gate/ENA``, ``clock_mux.fr1_gate.gate/ENA``,
       ``clock_mux.scan_gate.gate/ENA``
     - Core mux legs held off
   * - ``clock_div2.test_mux.functional_gate.gate/ENA``,
       ``clock_div2.test_mux.scan_gate.gate/ENA``
     - Register clock legs held off
   * - ``fh_clock_mux.functional_gate.gate/ENA``,
       ``fh_clock_mux.scan_gate.gate/ENA``
     - Fronthaul clock legs held off
   * - ``clock_div2.buffer/Y``
     - ``cfg_clk``, source of ``cfg_clk_out``

These cells must keep their names and must not be removed by buffer removal
or repair.

Checks run
----------

Each SDC was read in OpenSTA with a Yosys netlist of the RTL and the ASAP7
SS libraries, with ideal clocks and again with ``::clock_tree_built`` set.
``check_setup -verbose`` then lists only three kinds of finding, all
expected. ``cfg_clk_out`` appears as an output without a delay and as an
unconstrained endpoint, because the port carries a clock. In the flow every register has two
clocks, FR2 and scan, as intended. Every exception matched paths in the modes
that set it. ``signoff run --early`` on CI's placement of a951d51, with the
constraints of the next commit, passed its lock, placement, exceptions,
constrained and sdc checks. Before that commit, the constrained check failed
on the mission modes' ``scan_in`` paths, which a false path had removed
without a bound.
