Block plan
==========

The uplink section generator takes post-FFT IQ for four eAxC streams, keeps
one symbol at a time in a ping-pong buffer of fourteen SRAM macros, and
answers C-plane descriptors with U-plane sections compressed to 9-bit block
floating point. It is hardened as one flat block in ASAP7 at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C). The level, the top module and the sign-off
configuration are all named ``ulsg``. There are no partitions, so flat timing
is the block's own timing. What is seen at the ports is specified
in the *Interface specification*. This document covers how the block is
built and why its sizes are what they are.

Data flow
---------

::

   west                          centre                                  east
   fft_* -> ingress -> write bus -> 14 macros (set A north, set B south)
                                       | 2:1 set and 7:1 bank select per lane
   cp_* -> C-plane parser -> crossing FIFO -> scheduler -> read planner
                                       v
                  lane registers -> BFP lanes -> packer -> egress FIFO -> up_*
   south: clocks, resets, clk_sel, scan, s_axil_* -> registers, irq

Units
-----

Each unit is one module in one file under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Job
   * - ``ulsg``
     - Top. Instantiates everything, with the parameter ``LANES``.
   * - ``ulsg_ingress``
     - Stages two beats of a stream into a 256-bit word, maps it to a bank
       and row of the fill set, checks the symbol's beat counts and tag, and
       reports the end of each symbol once its last write has landed.
   * - ``ulsg_symbol_buffer``
     - The fourteen macros, the registered write bus with its mid-band stage,
       and the per-bank read and write muxing.
   * - ``ulsg_sram``
     - Wrapper of one ``fakeram7_256x256``.
   * - ``ulsg_cplane_rx``
     - Parses three-beat descriptors on ``fh_clk`` and pushes whole
       descriptors, with a malformed flag, into the crossing FIFO.
   * - ``ulsg_scheduler``
     - Descriptor intake (tag compare, range check, count of included PRBs),
       the held queue (8) and waiting queue (32), message grouping, and
       expansion of a section into PRB reads. Tells the writer when a set is
       free.
   * - ``ulsg_read_planner``
     - Assigns PRBs round-robin to the lanes, turns each into two word reads,
       arbitrates the banks with broadcast of a shared word, and stalls a
       lane on a conflict.
   * - ``ulsg_read_xbar``
     - The 14:1 select of each lane as an AND-OR tree with a registered
       one-hot select.
   * - ``ulsg_bfp_lane``
     - Gathers twelve REs from two words, finds the exponent, shifts with
       rounding and saturation, and formats the 28 bytes of a PRB.
   * - ``ulsg_packer``
     - Takes message and section records from the scheduler and PRBs from
       the lanes in round-robin order, and packs bytes into 512-bit beats.
       Keeps the sequence number of each stream.
   * - ``ulsg_async_fifo``
     - Gray-pointer FIFO between two clocks, emptied on both sides by either
       side's reset. A side is released only after the other side's pointers
       are at zero.
   * - ``ulsg_regs``
     - AXI4-Lite slave on ``cfg_clk`` and the counters and sticky bits on the
       core clock.
   * - ``ulsg_clock_mux``
     - Glitch-free select of ``clk_fr2``, ``clk_fr1`` or ``scan_clk``.
   * - ``ulsg_clock_gate``
     - Wrapper of the kit's integrated clock gate.
   * - ``ulsg_clock_div2``
     - The ``cfg_clk`` divider and its clock buffer.
   * - ``ulsg_reset_sync``
     - Asynchronous assert, two-stage synchronous release.
   * - ``ulsg_sync``
     - Two-stage synchroniser of a level.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All internal handshakes are valid and ready, registered where a unit boundary
crosses the band.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - From, to
     - Signals
   * - ingress, symbol buffer
     - ``wr_valid``, ``wr_set``, ``wr_bank[2:0]``, ``wr_row[7:0]``,
       ``wr_data[255:0]``. Always accepted.
   * - ingress, scheduler
     - ``symbol_done`` (one cycle, after the last write has landed),
       ``symbol_valid``, ``symbol_tag[23:0]``, ``symbol_set``.
       ``set_free[1:0]`` back: a set is free when it is not held and no
       matched descriptor for it has PRBs left to read. The writer ignores
       ``set_free`` for two cycles after ``symbol_done``.
   * - crossing FIFO, scheduler
     - 87-bit descriptor: stream, tag, sectionId, startPrb, numPrb, rb,
       rbgSize, rbgMask, malformed.
   * - scheduler, read planner
     - ``prb_valid``, ``prb_ready``, ``prb_set``, ``prb_stream[1:0]``,
       ``prb_number[8:0]``, in service order.
   * - scheduler, packer
     - One record a section: ``message_first``, ``message_last``, stream,
       tag, ``payload_size[15:0]`` (valid with ``message_first``), sectionId,
       rb, startPrb, numPrb and ``prb_count[8:0]``, the included PRBs. A
       record always comes before its section's PRB reads.
   * - read planner, symbol buffer
     - Per bank: read enable, set and row. Per lane: registered one-hot bank
       and set select, and the word's role (first or second word of a PRB,
       whole or half), aligned with the data at the lane register.
   * - lanes, packer
     - ``prb_valid``, ``prb_data[223:0]`` in byte order. The packer takes
       lane ``k mod LANES`` for the ``k``-th PRB. The planner issues a read
       only when the packer has room for its PRB, so lanes never stall.
   * - packer, egress FIFO
     - 512 data bits, 64 keep bits, last and abort.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_fr2``
     - pin, band PLL
     - 1.0 ns
     - core in FR2
   * - ``clk_fr1``
     - pin, radio reference PLL
     - 2.0345 ns
     - core in FR1
   * - ``cfg_clk``
     - core clock divided by two on the block, forwarded as ``cfg_clk_out``
     - 2.0 and 4.069 ns
     - registers and AXI4-Lite
   * - ``fh_clk``
     - pin, framer
     - 2.56 ns
     - C-plane parser, egress FIFO read side, U-plane port
   * - ``scan_clk``
     - pin, tester
     - 10 ns
     - every register in scan shift

The clock mux has three legs, each an integrated clock gate, and the three
gated clocks meet in one OR. Each functional leg enables through a
two-stage synchroniser on its own falling edge. Its request takes the select
and is held low while the other leg is on or has a request in its first
stage, and the enable rises only if the request still holds when the first
stage brings it. One leg is therefore always off before the other turns on,
however quickly the select returns.
The functional legs are also held off by ``test_mode``, and the scan leg is
enabled by ``test_mode`` alone. The test enables of these three gates are
tied low, because a gate forced open by ``scan_en`` would put a PLL clock on
the chains. The synchroniser flops and the divider are reset asynchronously
by the power-on condition (``core_rst_n`` and ``cfg_rst_n`` both low) and
start with both functional legs off, so a stopped PLL never blocks the other.

``cfg_clk`` comes from a divide-by-two flop clocked straight from the mux
output, ahead of the core tree, and a clock buffer after it carries the
generated clock. ``cfg_clk`` and ``fh_clk`` each have a test leg of the same
kind, so every register runs on ``scan_clk`` in shift.

Each domain has its own reset synchroniser, two ``DFFASRHQNx1`` flops off the
scan chains. Every other register has a synchronous reset, because the kit's
scan flops have none. The exceptions are the outputs that must fall while
their clock may be stopped (``fft_tready`` and the AXI4-Lite ready and valid
outputs), which are cleared asynchronously by their reset pin, and the
fronthaul packet-open flag, which only the power-on condition clears so that
a fronthaul reset alone can still close the open message.

The crossing FIFOs clear their pointers at a clock edge, so a side must not
leave reset before the other side has cleared. Three synchronisers order
the release. ``core_fifo_clear`` (core clock) follows ``core_rst_n`` and the
fronthaul reset, and holds the fronthaul side's FIFO reset, which therefore
ends only after the core side has had two edges in reset. The core side's
FIFO reset is held until the fronthaul side's has ended. A core reset of
100 ps that falls between two ``fh_clk`` edges thus still clears both sides,
and so does a fronthaul reset while the core clock is stopped for a switch.

Symbol buffer
-------------

Each macro is 256 words of 256 bits, eight REs a word. A set is seven macros
and holds one symbol of all streams. Inside a set, stream ``s`` owns rows
``64s`` to ``64s + 63`` of all seven banks, 448 words or 3,584 RE slots, and
word ``w`` of the stream sits in bank ``(w + 4s) mod 7`` at row
``64s + floor(w / 7)``. The skew of four banks a stream keeps equal PRB
numbers of different streams apart, and keeps the last PRB of one stream off
the banks of the next stream's first. The writer keeps the bank and row of
each stream as counters, so no division is needed.

A PRB is 12 REs, so PRB ``p`` starts at RE ``12p``, in word
``floor(3p / 2)``, and covers one and a half words. FR1's 273 PRBs are 819
beats a stream, so the writer flushes the half-filled last word of each
stream before it reports the end of the symbol.

The kit's behavioural model of ``fakeram7_256x256`` ORs each write into the
old word. The project's simulations use an overwriting model of the macro
(``sim/fakeram7_256x256.sv``), which the sign-off configuration names as the
macro's model.

Read path
---------

One lane reads one word a cycle and finishes one PRB every two cycles. With
two lanes on consecutive PRBs, a pair reads words ``3j`` and ``3j + 2`` in one
cycle and the shared word ``3j + 1``, broadcast, in the next, so a section
without exclusions never meets a bank conflict. Exclusions, ``rb`` and
section boundaries can collide, and the planner looks one PRB ahead per lane
to hide most of that.

Read data reaches its lane register in the cycle it leaves the macro. At the
slow corner that cycle holds 240 ps of access (218 ps with the 10% derate of
a typical-only view), about 300 ps of AND-OR select and wire across the band,
and setup, uncertainty and derate, leaving about 300 ps.

Sizing
------

``LANES`` (1 to 3) is the block's sizing parameter. One lane gives half a PRB
a cycle, which cannot send the 1,056 PRBs of an FR2 symbol in 1,200 cycles,
so two lanes are the least that meet the target, and ``LANES`` is 2. The
first estimate was 50,000 cells. At ``LANES = 2`` the block synthesizes to
111,428 cells (run 001), and that count is now the planned size. The
specification's ceiling on the synthesized size is 100,000 cells, which the
sign-off allows up to 1.5 times.

Rates and latency
-----------------

The U-plane port takes one 64-byte beat per ``fh_clk`` cycle, 25.0 bytes a
nanosecond. A full FR2 section of 264 PRBs is a 12-byte message header, a
4-byte section header and 264 PRBs of 28 bytes, 7,408 bytes or 116 beats
(115.75 rounded up). Four such sections are 464 beats, and the last leaves
463 ``fh_clk`` cycles after the first, 1,185 ns. Two lanes produce 28 bytes a
core cycle, 28 bytes a nanosecond in FR2, so in FR2 the port sets the rate
and the egress FIFO must never run empty inside a symbol. The margin against
the 1,200-cycle target is 15 cycles, which is why sections of one stream
share a message and why the packer leaves no gap between messages. In FR1
the core runs at 491.52 MHz and produces 13.8 bytes a nanosecond, so the
core sets the rate at one PRB a core cycle.

The first PRB of a descriptor must reach the egress FIFO within 18 core
cycles of the descriptor's last beat at the port, with nothing queued ahead.
The steps in FR2, as the latency check measures them on the RTL of a whole
carrier section (``make latency``), are:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - Descriptor written into the C-plane FIFO on ``fh_clk``, Gray pointer
       synchronised, word at the FIFO output
     - 3
   * - Word registered, range and count worked out, held queue, record and
       first PRB request
     - 5
   * - Read planner and bank read into the lane register
     - 3
   * - Exponent, shift, round and the lane's result
     - 4
   * - Packer and egress FIFO write
     - 2
   * - Total, and margin
     - 17, 1

The testbench cannot see the egress FIFO, so its ``first_beat_latency``
figure runs to the first U-plane beat and includes the egress crossing of
about three ``fh_clk`` cycles. The project's latency script measures the
FIFO write itself.

Read-path budget
~~~~~~~~~~~~~~~~

Read data must reach its lane register in the cycle it leaves the macro. At
the slow corner the macro's access is 240 ps (218 ps in its typical-only
Liberty with the 10% derate that sign-off applies to such a view). The
14:1 AND-OR select and the wire across the band take about 300 ps, and the
lane register's setup, 30 ps of uncertainty and the 5% derates about 100 ps,
which leaves about 300 ps of the 1,000 ps cycle. The select is distributed
along the band, so that each column adds its bank at its own mouth and the
band carries two 256-bit buses a side rather than fourteen.

Floorplan
---------

The outline follows from the first synthesis (``LANES`` = 2), with every
flop counted as the scan flop that replaces it at the floorplan. Its
standard cells then take 15,065 um2 by their LEF sizes (13,772 um2 before
the swap) and the fourteen macros 39,102 um2 (33.25 by 84 um each). Seven
columns of a macro and its 14 um pin channel fix the core's width at
7 x (33.25 + 14) = 330.75 um. At 56% utilization the core needs 96,730 um2,
so its height is 291.60 um on the 2.16 um grid that rows and the macros' M4
pin tracks share. The aspect ratio is 1.13 and the band between the macro
rows is 291.60 - 2 x 84 = 123.60 um high.

Set A stands in a row along the north edge and set B along the south edge,
bank ``k`` of both sets in column ``k``. Every macro turns its pin edge west
to its 14 um channel, and set B is mirrored (MX) so that both rows bring
``rd_out`` toward the band. Set A is flush with its edge. Mirrored and flush
with the south edge, set B's pins would lie half a track (24 nm) off the M4
grid, which the router could not reach beside the channel straps (run 010),
so set B is raised by four cell rows (1.08 um) onto the tracks, and the
four rows below it keep only their parts in the channels (a hard blockage
there left the rows' taps off any row, and detailed placement stopped on
DPL-0004). The grid's via stacks
keep 3.5 um clear of every macro's pin edge. The channels are wide enough for tapped rows,
repeaters and the hold buffers on macro inputs, and carry soft placement
blockages except for those cells. The band holds the logic in data-flow
order: the ingress writer at the west end, the write bus running east with a
register stage at mid-band, the bank select at the mouth of each column, the
lanes in the centre, and the scheduler, packer and egress FIFO toward the
east edge. The FFT pins are on the west edge and the 655 fronthaul pins on
the east edge of the band, on M4. The clock pins and the clock mux sit in
the centre channel of the south macro row, and the register file in the band
above it, with its AXI4-Lite pins on the south edge.

Clock tree and insertion budget
-------------------------------

The core clock's insertion from ``clk_fr2`` or ``clk_fr1`` is at most 350 ps
at the slow corner with the 5% derate, and ``cfg_clk``'s at most 420 ps.
Skew is at most 80 ps in each domain. The budget is 100 ps for the mux (a
gate and the OR, SLVT) and 230 ps for the tree, with 20 ps in hand.

The flow builds the core tree itself ahead of the tree builder
(``clock_prepare.tcl``). The mux cells and the divider are SLVT. A
``BUFx24`` beside the mux in the south centre channel drives the trunk to
a second ``BUFx24`` at the centre of the core registers, and three levels
of buffers (4 and 8 ``BUFx24``, then 16 ``BUFx16f`` each) split the
registers into halves at their centres, down to 512 leaves of about 33
registers. Each halving is taken across x or y, whichever leaves the two
halves the smaller span, so that a register far out in a macro channel
cannot turn a split across the band (run 020). A leaf group whose
registers span more than 45 um (half the perimeter of their box) is halved
again, since the long groups in the macro channels broke the clock slew
limit in run 011.

Every clock net between two buffers is routed on M6 and M7, which have
about 12 ohm/um against 19 on M5 and over 30 on M2 to M4. The trunk, the
first two tree levels and the macro trunk are routed at the minimum width
and twice the spacing. The deck forbids a width on M6 and M7 that is an
even multiple of the minimum (M6.W.3, M7.W.3), which the double width of
run 013's first build broke; three times the width passed the deck in run
013's second build but raised the fr2 core insertion from 349.9 to 354.0
ps, so its third build routes them at the minimum width. Leaf nets stay on
the lower layers. Before routing, clock nets between buffers are estimated
on M6 and M7 at the single-width values, the width they are routed at,
and leaf nets are estimated like signal nets.

The builder then makes only the ``cfg_clk`` and ``fh_clk`` trees, with
clusters of at most 24 registers in 45 um, and none on the PLL port nets.
``cfg_clk`` is divided straight at the mux output, ahead of the core tree,
and ``cfg_clk`` and ``fh_clk`` each have their own trunk of two
``BUFx16f`` ahead of a small tree, so the insertion of ``cfg_clk`` is the
mux, the divider and that tree. The builder groups registers under a leaf
by their place in its tree, not only by distance, so after the tree a
builder leaf whose registers span more than 67.5 um (one and a half core
leaves) is halved, and the far half gets a second buffer on the same input.
Two ``cfg_clk`` leaves of 88 and 91 um, one at 69.5 ps of clock slew at
TT, were halved so in run 021.

The macro clock pins sit at the macros' outer corners, 84 um beyond the
band. After the tree (``clock.tcl``) they get a trunk of their own from the
mux output: a ``BUFx24`` beside the first core trunk buffer, a ``BUFx24`` at
the middle of each macro row (the south row, nearer the mux, with two more
at its quarter points), and for each macro a buffer at its channel's mouth
and one at the channel's outer end. Each macro's two buffers are then
chosen from ten Vt and size pairs, the slowest that still clocks the macro
no later than the earliest core register, so that a macro is clocked before
its lane registers, never after, and adds little to the core skew.

In the builder's tree of run 007 the core insertion was 516.5 ps. The own
tree gave 365.7 ps in fr2 in run 009 and 387.7 ps routed in run 012, where
the trunk was two buffers on the router's own layers. With the trunk on M6
and M7, run 012's placement gives 320.1 ps in fr2 and 310.3 ps in fr1 at
global route.

Power grid
----------

Rails run on M1 and M2. Straps on M5 and M6 join the macros' M4 supply pins,
and the main grid runs on M8 and M9, with the block's supply pins on M9.
Signal and clock routing stays on M1 to M7. Static IR drop is judged at the
slow corner with every macro at 3 mW. The analysis starts at the bumps over
the block, so the drop it measures is the whole on-die drop from bump to
cell, and the specification's 3% per rail applies to it whole. We still aim
the block's grid at 2%, which leaves 1% of margin, and the figure is reported
against both.

The SoC feeds the block from its bumps, which stand on a 50 um checkerboard
over the die. Each rail has a bump every 100 um in x and y. VDD bumps sit at
(25 + 100i, 25 + 100j) um from the die's lower-left corner and VSS bumps at
(75 + 100i, 75 + 100j) um, for every point inside the die. The block is fed
at those points on its M9 straps, and nowhere else.

Nothing routes above M7, so M8 and M9 carry straps of the layers' maximum
width (2 um) at the 1 um spacing that width needs. With bumps 100 um apart
on each rail, almost all of the drop is in this mesh, and VSS has fewer
bumps than VDD (9 against 12) and none in the 75 um strip along the south
edge. In every 9 um of each layer VSS therefore has two straps and VDD one.
In run 011, with one 1.6 um strap of each net every 10.8 um, the sign-off
read 4.08% on VDD and 7.64% on VSS.

Scan
----

Every functional register becomes a scan flop (``SDFH``), swapped after the
floorplan and stitched by location after global placement into eight
chains. The clock-mux synchronisers, the first stage of each reset and
crossing synchroniser, and the registers that clear asynchronously stay off
the chains. A chain never changes clock domain without a lock-up latch.

Verification
------------

A Python reference model turns FFT symbols and descriptors into the expected
sections and counters, and the self-checking testbench is written from the
*Interface specification*, not from the RTL. Its runs are listed in
``design.json``, and the workload run prints ``FIGURE symbol_cycles``. The
symbol hand-over is model-checked in Murphi (``make model``). A four-state
Icarus run checks that no control output is unknown after reset. Two mutants
that the sign-off's mutant run leaves alive change no output, which
``tests/mutants/run.py`` proves by k-induction against the original modules.

RTL freeze
----------

The RTL is frozen at commit d2de37c. By then the bench passed all its runs
with coverage and mutants in CI, and the placed design met fr2 setup at the
slow corner, so the first placement and clock-tree runs called for no RTL
change. Every later RTL change needs a reason from a report, a review
finding or a failing test, written in its commit. There have been four
such changes. e74f122 registers the C-plane crossing word ahead of the scheduler's
intake, because every fr2 setup miss after the trial clock tree ended there.
c5279c6 keeps the four keep bits that are always set out of the egress FIFO
and keeps the ingress phase in its written encoding, because synthesis
treated the first as power-up don't-cares and recoded the second, and the
sign-off's RTL comparison failed on both.
9cb2264 reads the head of the scheduler's waiting queue through a copy of
its read pointer for each entry bit, because the pointer's
lowest bit drove 3,200 mux inputs and its buffer tree was the worst fr2
setup path of run 012 (-49.9 ps at the slow corner).
51b3bfd and 4c1480e mend four defects that whole-block simulation showed:
a clock mux return that turned both legs on, ``cp_tready`` high at the first
``fh_clk`` edge of a fronthaul reset, a crossing FIFO side released before
the other side had cleared, and descriptors sized by ``CARRIER`` rather than
by their symbol. Waiting entries keep the descriptor's raw fields, and four
sizing stages size each one with its symbol's PRB count as it is matched,
one a cycle, so the die stays at 99,878 um2.
