Design review
=============

The plan was reviewed against the block owner's requirements before design
work began. Each finding below was shown with a concrete failing case and
fixed in the plan. A second reading of the plan added the cases S1 to S5.
The last column names the bench run (``+test=NAME``), model or script that
covers the case. The state of each is in the README.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - C-plane for symbol n+1 arrives while n+1 fills and n is held. Calling
       every other symbol late drops every on-time descriptor, and a late
       descriptor behind an early one expires.
     - serious
     - Ordered tags with wrap-around. Only tags older than the held symbol
       are late, newer ones wait, and matched ones pass waiting ones.
     - ``early_late``, Murphi hand-over model
   * - R2
     - A 264-PRB section stalled by ``up_tready`` has no read outstanding,
       so symbol n+2 overwrites its set and PRBs 18 to 263 carry the wrong
       symbol.
     - serious
     - The writer's first write into a set waits until no matched
       descriptor for the set has PRBs left to read.
     - ``handover``, ``backpressure``, Murphi models
   * - R3
     - The kit's macro model ORs each write into the old word, so a set's
       second symbol reads back the OR of two symbols.
     - serious
     - An overwriting model of the macro for every simulation, named in the
       sign-off configuration.
     - ``backpressure`` (complementary data in one set)
   * - R4
     - FR1's 819 beats a stream leave a half word, and a flush after
       ``fft_tlast`` lands after the set is held, where a one-PRB section
       can read it first.
     - serious
     - Flush the half word at the stream's end and hold the set only after
       the last write lands. A short symbol is invalid.
     - ``fr1`` (PRB 272 of every stream straight after ``fft_tlast``)
   * - R5
     - A section per message rounds up to a beat, so 16 sections of 66 PRBs
       take 480 beats, 1,226 ns against the 1,200-cycle target.
     - serious
     - Sections of one stream and symbol queued together share a message.
     - ``sections`` (``FIGURE sections_cycles``)
   * - R6
     - A one-cycle core event counted on ``cfg_clk`` is missed half the time,
       and a register strobe acts twice in the core.
     - serious
     - Counters and sticky bits count in the core, read over the timed path.
       Commands cross as a toggle and act once.
     - ``registers``
   * - R7
     - A mux synchroniser that powers up at 1 on a stopped PLL blocks the
       other leg for ever, and X never clears.
     - serious
     - Asynchronous reset of the mux flops and divider from the power-on
       condition, both legs off at start.
     - four-state reset run, ``clocks`` (power-up with ``clk_fr2`` stopped)
   * - R8
     - A core reset in mid-packet drops ``up_tvalid`` without ``up_tlast``,
       and the parser fills a flushed FIFO during a core reset.
     - serious
     - Close a cut packet with ``up_tlast`` and abort, drop the section, and
       hold ``cp_tready`` low while the core is in reset.
     - ``resets_core``, ``resets_fh``, ``core_reset_pulse``,
       ``cplane_fh_reset``, ``ready_bound``
   * - R9
     - The FFT block resumes at beat k after a core reset while the writer
       restarts at word 0.
     - serious
     - Discard beats up to the next ``fft_tlast``, and count that symbol as
       short.
     - ``resets_core``
   * - R10
     - The mux with a separate test mux and a stock tree give 390 to 460 ps
       of core insertion against 350 ps.
     - serious
     - Scan leg inside the mux, SLVT mux and tree, 100 ps mux and 230 ps
       tree budget, clock pins and mux in the south centre channel.
     - ``tests/clock_tree`` on runs 003, 007, 008, 009, 011, 012, 013 and
       014 (516.5 ps with the builder's tree in run 007, 365.7 ps with the
       own tree of run 009 at placement, 388.1 ps routed in run 011, 384.8 ps
       at placement with run 012's smaller leaves; met in run 013's third
       build, 349.7 ps in fr2 and 344.6 ps in fr1 on the finished database
       in ``make signoff`` at 4b88c59, 0.3 ps inside; run 014's 4, 16 and 8
       split was slower; the check prints the stage-by-stage breakdown)
   * - R11
     - A divider hung on the balanced core tree gives about 513 ps of
       ``cfg_clk`` insertion against 420 ps.
     - serious
     - Divider straight at the mux output with its own tree. Core-to-cfg
       paths timed with the resulting skew.
     - ``tests/clock_tree`` on runs 007 and 008 (588.1 ps and 373.9 ps), and
       the core-to-cfg hold paths of run 007's repair, one corner a session
   * - R12
     - 310 by 270 um is 57.5% utilization with 11 um channels, too narrow
       for tapped rows and hold buffers.
     - serious
     - Core of about 331 by 260 um with 14 um channels and a 92 um band,
       resized from the first synthesis.
     - floorplan check in CI
   * - R13
     - With a bank skew of 2, the last PRB of stream s uses the banks of
       stream s+1's first PRB.
     - minor
     - A skew of 4 banks a stream.
     - ``fr1`` (lane rate across stream boundaries)
   * - R14
     - The FFT block's mux and this one switch a few edges apart, so a beat
       can be lost or repeated.
     - minor
     - A quiet window on the FFT port around a ``clk_sel`` change.
     - ``clocks``, clock-switch run on the RTL (``make clock-switch-rtl``)
       and on a netlist from a random register state (``make clock-switch``)
   * - R15
     - A scan flop as the second reset-synchroniser stage cannot assert
       asynchronously.
     - minor
     - Both stages ``DFFASRHQNx1``, off the chains.
     - four-state reset run, ``scan_swap.tcl`` keeping them off, sign-off
       crossings check on the routed database
   * - R16
     - The latency table left out the planner and undercounted the C-plane
       crossing.
     - minor
     - Recounted to 15 cycles with 3 of margin.
     - latency check (``make latency``)
   * - R17
     - Macro clock pins 84 um beyond the band arrive 33 to 52 ps late
       against their leaf.
     - minor
     - A buffer at each channel's outer end, balanced so that a macro is
       never clocked later than its lane register.
     - ``tests/clock_tree``, which counts the macro clock pins (every macro
       11 to 53 ps ahead of its lane registers with the macro trunk of run
       009, and every macro ahead on run 011's routed tree; eleven macros
       were 5 to 47 ps late with the builder's tree in run 007)

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Early descriptors fill the queue and ``cp_tready`` falls. A late
       descriptor for the held symbol waits at the port until the next
       symbol ends, and is then dropped.
     - serious
     - A held queue and a waiting queue of 32. An early descriptor is
       dropped and counted when the waiting queue is full, so the port never
       stalls on early descriptors.
     - ``early_late``
   * - S2
     - Core and cfg resets together stop the core clock while ``fft_tready``
       is 1, so the FFT block sees every beat accepted.
     - serious
     - ``fft_tready`` and the AXI4-Lite ready and valid outputs are cleared
       asynchronously by their reset pin.
     - ``resets_core`` (core and cfg resets together), four-state reset run
   * - S3
     - A fronthaul reset after the core has written a packet's last beats
       loses the beat with ``up_tlast``, and nothing closes the packet.
     - serious
     - A packet-open flag that only the power-on condition clears. The port
       sends the abort beat after the reset.
     - ``resets_fh``
   * - S4
     - In test mode the functional legs stay on and ``scan_en`` forces the
       gates open, so the chains run at 1 GHz.
     - serious
     - Functional legs are held off by ``test_mode`` and the mux gates have
       their test enable tied low.
     - ``clocks`` (``test_mode`` with both PLLs running), scan shift run
       (``tests/scan_shift``)
   * - S5
     - After a short symbol, writer and scheduler disagree on who owns the
       held set, and a late descriptor reads a mixture of two symbols.
     - serious
     - The end of any symbol ends service of the previous one. After a
       short symbol nothing is held and the writer moves to the other set.
     - ``early_late``, Murphi hand-over model

Findings of the protocol models
-------------------------------

The Murphi models of the hand-over (``make model``) found these faults in
the specification as first written. Each was fixed there and in the RTL
where it applied.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - More waiting descriptors for a symbol than the held queue has room
       for, with U-plane backpressure until the next symbol ends: the rest
       cannot be matched.
     - minor
     - Stated: they stay waiting and are late if the next symbol ends first.
       Ten matched descriptors fit on a stalled port.
     - ``handover`` (12 early descriptors, 10 served and 2 late)
   * - M2
     - A descriptor that enters the waiting queue in the cycle its symbol
       becomes held waits a whole symbol and is dropped, if the queue is
       examined only when the held symbol changes.
     - serious
     - The waiting head is compared with the held symbol in every cycle.
     - ``early_late`` (48 arrival offsets around the symbol's end)
   * - M3
     - PRBs waiting in the read planner for a packer credit are not counted
       as left to read, so the next symbol's first write overwrites them.
     - serious
     - The planner reports each set it holds PRBs of, and the scheduler
       frees a set only when that is clear.
     - ``handover`` (fails four sections on a copy without the report)
   * - M4
     - A descriptor for the held symbol that arrives later can be matched
       ahead of an earlier one still waiting.
     - minor
     - Waiting descriptors for a newly held symbol are matched first.
     - pipeline model, ``early_late``
