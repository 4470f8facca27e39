007: clock tree and global route of the first full pass
========================================================

``make final`` in a clean checkout (LANES = 2, scan on, RTL of e74f122, 8
threads). Synthesis ran on b46afeb, and floorplan and placement on
1a06673, whose synthesis inputs are the same. The build was stopped once
placement had finished and resumed at the clock tree stage on 2eb8c1c,
which changes the tree stage's repair and adds the ECO stage, and leaves
the inputs of the earlier stages as they were.

Two probes first
----------------

Both read ``4_1_tree.odb`` of run 006, the tree before that run's repair
and before its scan leg buffers.

A session with both corners loaded and one with the fast corner alone
timed the same hold path, from ``regs.clear_status[4]`` (``cfg_clk``) to
``regs.irq_status[4]`` (``core_clk``), in fr2::

   both corners:  clk_fr2 to clock_mux.combine/Y  126.2 ps   slack -165.9
   fast alone:    clk_fr2 to clock_mux.combine/Y   67.2 ps   slack  -10.4

With both corners loaded the capture clock takes slow-corner delays up to
the point where ``core_clk`` is generated, at the fast corner too. Hold
repair in such a session chases about 100 ps that no single corner has.

The tree stage's session itself had also read the placement SDC and then
the flow SDC on top. A new session that read the flow SDC once, with both
corners, repaired setup from -55.5 ps to +1.0 ps in 54 iterations, and
then stayed at -109.6 ps of hold on ``regs.irq_status[4]`` for 860
iterations. That endpoint's shift path comes from the ``cfg_clk`` tree's
scan leg, about 150 ps earlier than the core tree in that database, which
had no scan leg buffers yet. The probe was stopped.

Changes
-------

- The tree stage's own repair is gone. Three sessions follow it, each
  reading the flow SDC once with the tree built: setup at the slow corner,
  hold at the fast corner, setup at the slow corner again
  (``flow/ulsg/repair_tree.tcl``).
- Hold into the crossing synchronisers' first stages is not checked under
  ``scan_clk`` (the timing constraints document, Exceptions), with the
  fan-out proof ``tests/first_stages``.

Clock tree stage
----------------

``clock.tcl`` removed 105 delay buffers of the builder and padded the scan
legs: ``cfg_clk``'s tree was 177.3 ps shallower than the core tree (5
buffers) and ``fh_clk``'s 78.8 ps (2 buffers).

.. list-table::
   :header-rows: 1

   * - Pass
     - Corner
     - Before
     - After
     - Cells
     - Time
   * - Setup
     - slow
     - WNS -62.5, TNS -934.8
     - +1.5
     - 6 buffers removed, 26 resized
     - 52 s
   * - Hold
     - fast
     - -40.8
     - +9.9
     - 2,197 hold buffers (+0.3% area)
     - 127 s
   * - Setup
     - slow
     - -3.1
     - +1.5
     - 1 buffer removed
     - 54 s

Insertion and skew (``tests/clock_tree`` on ``4_cts.odb``, fr2, slow
corner with derates, placement parasitics)::

   domain    sinks  insertion   earliest     skew
   core      16671      516.5      461.3     55.2
   cfg_clk      97      588.1      571.6     16.6
   fh_clk     1375      366.6      328.0     38.5

Core skew is now within 80 ps. Insertion is still 166 ps over for the core
and 168 ps over for ``cfg_clk``, and eleven macros are clocked 5 to 47 ps
after their earliest lane register (``g_bank[0]`` 47.1 ps).

Global route
------------

No overflow, and one pass::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1559238        544612           34.93%             0 /  0 /  0
   M3             2081924        830479           39.89%             0 /  0 /  0
   M4             1609476        551813           34.29%             0 /  0 /  0
   M5             1961631        508978           25.95%             0 /  0 /  0
   M6             1620609        395172           24.38%             0 /  0 /  0
   M7             1736613         95733            5.51%             0 /  0 /  0
   Total         10569491       2926787           27.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1903210 um

fr2 with global-route parasitics, one corner a session
(``scripts/timing_report.tcl``, constraints with the mission-mode
``scan_in`` exception)::

   slow:  wns -59.73   tns -8565.07   worst hold +0.52
   fast:  wns   0.00   tns     0.00   worst hold -15.26

The worst setup paths end in the packer's ring and the scheduler's held
sections. The worst has 12 levels of logic behind a ``BUFx2`` that drives
19 loads (157 ps), and is launched 54 ps after it is captured::

   Startpoint: packer.head_valid[0]$_SDFFE_PP0P_
   Endpoint: packer.ring[28][8]$_DFFE_PP_
                      496.2  496.2   clock network delay (propagated)
    19   18.1  120.6  157.4  787.3 ^ place33604/Y (BUFx2_ASAP7_75t_L)
                      441.9 1441.9   clock network delay (propagated)
                             -59.7   slack (VIOLATED)

Global route was judged good enough to go on to detailed routing, with its
setup misses left to the ECO stage on extracted parasitics.

The global route database, cells without the supply grid
(``scripts/layout_image.tcl`` on ``5_1_grt.odb`` before run 010's via
clearing). The south macros (``g_bank[7]`` to ``[13]``) sit flush with the
south edge, where run 010 found their pins off the M4 tracks.

.. image:: pictures/run007-global-route.png
