# windermere-ulsg

The uplink section generator of an O-RAN radio unit SoC. It takes post-FFT IQ
for four eAxC streams from the FFT block, holds one OFDM symbol at a time in
fourteen 256x256 SRAM macros, and answers C-plane section descriptors with
U-plane sections in 9-bit block floating point on a 512-bit AXI4-Stream. The
same die serves an FR2 carrier (400 MHz, 120 kHz, 264 PRBs) and an FR1
carrier (100 MHz, 30 kHz, 273 PRBs). It is one flat block in ASAP7 at
1.0 GHz at the slow corner, written in SystemVerilog with a Tcl and Python
flow on OpenROAD and Yosys.

![routed layout, run 013 third build](runs/pictures/run013-third-build-routed.png)

The RTL was frozen at commit d2de37c. Later changes, each with its reason,
are listed in the block plan's RTL freeze section. Against release 1.0,
main's RTL has the clock mux that re-checks the other leg before it enables
its own, `cp_tready` gated by the parser's reset, the crossing FIFO's resets
released in order through `core_fifo_clear`, and descriptors sized and
range-checked with the PRB count of the symbol they are served from, waiting
ones in four sizing stages as they are matched, where one out of range for
the held symbol is counted bad without waiting for room in the held queue.
The interface specification describes that behaviour.

**Main is not signed off.** Its layout and sign-off stand in the Releases
table and under Known weaknesses.

**Release 1.0** (commit 350bf4f) is signed off. `make signoff` on run 013's
third build gave SIGNOFF PASS with every own check and the views check
passed, and `signoff run signoff/ulsg.toml --release` on the same database
gave SIGNOFF PASS as a release. That database was built from a clean clone
of 1083fdf and signed off at 4b88c59, whose changes against 1083fdf ran no
stage of the flow again. Release 1.0 stays buildable from its commit, and
nothing stands in `signoff/pending`.

## Releases

A release is named by its commit. Its figures come from one `make signoff`
of a clean clone of that commit, with `SIGNOFF_ARGS=--record`, and from
`signoff run signoff/ulsg.toml --release` on the same database.

| Release | Commit | `make signoff` behind it | Verdict | Core insertion, fr2 and fr1 | Clock slew at TT | Worst setup, hold | Rebuild, clean clone to the views check |
|---|---|---|---|---|---|---|---|
| 1.0 | 350bf4f | run 013's third build (clean clone of 1083fdf; sign-off at 4b88c59, 8 threads) | SIGNOFF PASS; release run at 350bf4f SIGNOFF PASS | 349.7 and 344.6 ps | 58.3 ps | +1.8 ps (fr2, SS), +8.4 ps (shift, FF) | about 7 h 54 min |
| 1.1 | not yet made | none; run 023 (clean clone of 8d48f98) reached global route with no overflow; its repair at global route began at 14:51 and had not ended, nor its route or sign-off, when this table was written | open | run 023 after the tree: 313.8 ps in fr2 (placement estimate) | not read | run 023 after the tree's repairs: 0.00 ps (fr2, SS), +10.00 ps (FF) | not measured |

## Targets

Each figure names the run or check behind it and the commit it ran on.
Runs are recorded in `runs/`, open items stand in `signoff/pending`, and RTL
figures come from the bench through `signoff run --only` on the commit
named. Timing near the SRAMs rests on the macro's typical-only Liberty with
a 10% derate, so those figures are estimates. A row without a figure for main
gives release 1.0's alone. Main has no routed database, so every layout,
routed timing, netlist and sign-off row is open for main.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| FR2 symbol, first to last U-plane beat | 1,200 core cycles | 1,185 | bench `workload`, CI on 51ff8cc | met |
| FR2 symbol in 16 sections | 1,200 core cycles | 1,193 | bench `sections`, CI on 51ff8cc | met |
| FR1 symbol, 1,092 PRBs | about 1,092 core cycles | 1,090 | bench `fr1`, CI on 51ff8cc | met |
| FR1 sections of four PRBs or more, masked to the carrier's end | the FR1 symbol's rate, 1,100 core cycles for 1,092 PRBs | 128 PRBs in 125.8 core cycles, 896 in 893.4, 1,204 in 1,202.9, as with the same PRBs listed by numPrb | bench `section_rate`, 309ad19; passed again in CI on 51ff8cc | met |
| First PRB into the egress FIFO | 18 core cycles | 17 | `make latency`, run 013 third build, `make signoff` at 4b88c59 | met |
| Clock switch, core clock phases and REs | 0.5 ns, none lost or repeated | 324 of 324 PRBs, 0.500 ns each way, on the routed netlist from random starts (seeds 1, 2 and 3); 3,850 PRBs on the RTL at 9cb2264 | `make clock-switch-seeds`, run 013 third build, `make signoff` at 4b88c59 | met |
| Coverage, lines and branches | 90% | release 1.0: 99.91% of lines, 99.58% of branches; main: 99.92% and 99.59% | `signoff --only coverage`, 9cb2264; `make mutants` on a clean clone of 94ee2ed (434b178's tree) | met |
| Mutants caught | 26 of 30, 14 of 20 | release 1.0: 29 of 30, 19 of 20; main: 28 of 30, 19 of 20 (93.3% and 95%) | `signoff --only mutants`, 9cb2264; `make mutants` on a clean clone of 94ee2ed, and in CI on 51ff8cc | met |
| Cells, synthesized | 100,000 ceiling, allowed to 1.5 times; planned 111,428 at `LANES = 2` | release 1.0: 112,679 with 18,610 flip-flops; main: 112,946 with 18,704 | run 013 synthesis, f1152ac; run 022 synthesis, 434b178 | within the allowance |
| Clock slew at TT | 60 ps | release 1.0: 58.3 ps, none of 18,610 clock pins over (run 013 before the ECO: 53.4 ps; run 012: 61.6 ps); main: 57.2 ps at global route, not routed | sign-off, run 013 third build, `make signoff` at 4b88c59; `make clock-slew-fr2` at global route, run 021, 4c89e5c | met, 1.7 ps inside; main open |
| Utilization at the floorplan | 56% | release 1.0: 56.5% with the scan flops; main: 56.63% | CI floorplan check, 66879bc; CI on a clean clone of 7450ba0 | met |
| Outline | 100,000 um2 at most, aspect 0.77 to 1.3 | 335.07 x 298.08 um, 99,878 um2, aspect 1.124; main the same from `scripts/outline.py` (56.25% of the core, 15,551.1 um2 of cells) | sign-off, run 013 third build, `make signoff` at 4b88c59; run 022 floorplan, 434b178 | met for release 1.0; main's not yet signed off |
| Core insertion, fr2 and fr1 | 350 ps | release 1.0: 349.7 and 344.6 ps on the finished database (350.1 ps in fr2 before the ECO); earlier trunk rules: double width 349.9 ps (forbidden by the deck), three times the width 354.0 ps; main: 346.1 ps in fr2 at global route, not routed | `make clock-tree`, run 013 third build, `make signoff` at 4b88c59; `make clock-tree` at global route, run 021, 4c89e5c | met, 0.3 ps inside; main open |
| cfg_clk insertion | 420 ps | 343.8 and 338.7 ps (run 012: 365.0 and 355.6 ps) | `make clock-tree`, run 013 third build, `make signoff` at 4b88c59 | met |
| Skew per domain | 80 ps | release 1.0: core 56.5, cfg_clk 9.7, fh_clk 22.1 ps (run 012: core 112.2 ps); main: core 47.7, cfg_clk 18.4, fh_clk 18.4 ps at global route, not routed | `make clock-tree`, run 013 third build, `make signoff` at 4b88c59; `make clock-tree` at global route, run 021, 4c89e5c | met; main open |
| Macros clocked no later than their lane registers | 0 ps | every macro at 293.4 to 302.2 ps, lane registers from 310.8 ps | `make clock-tree`, run 013 third build, 1083fdf | met |
| fr2 setup and hold after the tree | 0 ps | +0.4 ps at SS, +10.0 ps at FF, 564 hold buffers (run 012: 2,362) | run 013, 8f85529 | met |
| fr2 setup and hold at global route | 0 ps | -54.7 ps at SS (TNS -3,350) before its repair; after it +0.03 ps at SS, and +10.0 ps at FF in fr2, fr1 and shift | run 013 third build, 1083fdf | met |
| Global route overflow | none | release 1.0: none; main: none after 11 extra iterations (1,911,736 um of global wire; run 022's placement, with the timing-driven passes, 30 edges after 30) | run 013, 45ff0a0; run 023, 8d48f98 | met |
| Timing after the ECO, flow extraction | 0 ps | routed: setup +1.76 ps at SS (fr2); hold +8.90 ps at FF in fr2 and fr1, +8.39 ps in shift; no slew, capacitance or fanout miss | run 013 third build, ECO reports of the routed database, 1083fdf | met |
| SLVT share | 35% of cells | 4.19% of 116,544 cells | `make slvt`, run 013 third build, `make signoff` at 4b88c59 | met |
| Setup and hold in every mode at SS, TT and FF, routed | 0 ps | release 1.0: setup +1.8 ps (fr2 at SS), hold +8.4 ps (shift at FF) and +8.9 ps (fr2 and fr1 at FF); 66 of 66 items; main: not routed; +0.48 ps setup (fr2, SS) and +10.01 ps hold (FF) at global route | sign-off, run 013 third build, `make signoff` at 4b88c59; run 021, 4c89e5c | met; main open |
| Static IR drop per rail, bump to cell | 3% (the grid is aimed at 2%) | VDD 2.77%, VSS 2.38% (run 012: 2.86% and 2.30%); within the limit, over the 2% aim; an estimate, with each SRAM at 3 mW | sign-off, run 013 third build, `make signoff` at 4b88c59 | met |
| DRC, LVS, antennas, routing | clean | DRC, LVS and routing pass (DRC on 204 of 1,020 windows, stock-block rules aside; routing 0 violations, 0 opens in 120,424 nets); the kit has no antenna rules | sign-off, run 013 third build, `make signoff` at 4b88c59 | met |
| Slew, capacitance and fanout, routed | Liberty and SDC limits | no pin over a limit in any mode or corner (worst slew 254.5 of 320 ps, load 15.31 of 23.04 fF) | sign-off, run 013 third build, `make signoff` at 4b88c59 | met |
| Netlist against the RTL | every output and register equal | equal, with scan_en and test_mode at 0 (39 of 61,537 compare points rest on 20,000 random cycles) | sign-off, run 013 third build, `make signoff` at 4b88c59 | met |
| Clock-domain crossings | every crossing listed | 16 of 16 | sign-off, run 013 third build, `make signoff` at 4b88c59 | met |
| Scan shift through all chains | every bit through | 8 chains, 2,982 shift cycles | `make scan-shift`, run 013 third build, `make signoff` at 4b88c59 | met |
| Views read as an integrator would | every pin timed, no negative slack | 946 pins in LEF, models and netlist; interface setup and hold met in fr2 and fr1 at SS and FF (least: U-plane hold +20.9 ps at FF); plain SDC in a plain timer gives the sign-off's slack | `make views-check`, run 013 third build, `make signoff` at 4b88c59 | met |
| Sign-off | SIGNOFF PASS | release 1.0: SIGNOFF PASS, 28 groups passed; as a release, 29 with the record; main: not run (run 022 stopped at global route; run 023 had not reached its route when this table was written) | `make signoff` at 4b88c59 on run 013's third build; `signoff run --release` at 350bf4f; runs 022 (434b178) and 023 (8d48f98) | met; main open |

## Known weaknesses

- The clock mux's request also reads the other leg's first stage, and its
  enable checks the request again as it rises, so the enable can sample a
  changing signal. It has the low half of its clock to settle before the
  clock gate's latch closes. The sign-off's crossing check takes these
  chains as scheme `other`, on their written reason alone. The clock-switch
  run's `clk_sel` return sweep checks every core clock and `cfg_clk_out`
  phase: 632 returns on the RTL, and 52 returns a seed (seeds 1 to 3) on
  the synthesized netlists of 51b3bfd and abca2dd, whose clock mux is
  main's, where every phase was 0.500 ns or more. No routed netlist of main
  has run it.
- Bench run `bad_behind_full`, chained behind `exclusions`, does not read
  the held queue's fill when it checks `CNT_BAD`; the queue is full by the
  input's construction (ten whole-carrier sections on a stalled port). Its
  compare-stage part tells the RTL of 7b60f20 apart only by when the
  descriptor is counted, since that RTL counts it bad once the port is
  released.
- Bench run `section_rate`, chained behind `fr1`, holds masked sections to
  the FR1 symbol's rate in proportion (PRBs times 1,100/1,092 core cycles)
  with no allowance for start-up, so the first shape's bound of 129 cycles
  leaves 3.2. The bench builds `LANES = 2` only, so the half-PRB rate of
  one lane is not timed.
- Not tested: the fronthaul-side form of the FIFO reset order (a short
  `fh_rst_n` pulse while the core clock is stopped for a switch), which
  rests on the logic alone; `cp_tready` at power-up in the main bench,
  where Verilator starts every register at zero (the four-state run
  `cplane` covers it).
- The bound of five `fh_clk` cycles for `cp_tready` to rise once both
  resets have ended is timed by bench run `ready_bound`, chained behind
  `latency`: `fh_rst_n` alone, `core_rst_n` alone and both with either
  released last, eight phases each, in FR2 and in FR1, with `cp_tvalid`
  low. The worst rise on c63eb92's RTL is 3.00 cycles in FR2 and 4.00 in
  FR1 (fronthaul reset ending last), one cycle inside the bound. The run
  times it only with the core clock running, not across a clock switch.
  A core reset alone leaves `cp_tready` high up to the next `fh_clk` edge,
  which the specification's two cycles allow, so the port can take a beat
  in that time.
- The sign-off's mutant run on 9b3aad8 (CI) left three mutants alive. Two are
  proved equivalent by `tests/mutants/run.py` (see below). The third, the
  clock mux's `!fr2_pending` term of `fr1_request`, guards only a window of
  gate delays that a zero-delay simulation cannot open, and no check of
  the specification tells it apart.
- The mutant proofs (`make mutant-proofs`) passed on e548833's scheduler,
  and in CI on 9b3aad8 in 262 s; the plant failed on 4c1480e's. Their invariant allows no group bit
  at or beyond the listed count in the intake's second and third stages,
  the last two sizing stages, the held queue and the expansion slots.
- Main has no routed database. Run 022 (clean clone of 434b178, `make
  signoff NUM_CORES=12 SIGNOFF_ARGS=--record`) stopped at global route:
  its placement came out with 16.6% more wire than run 021's (1,580,571
  against 1,355,814 um after detailed placement), because the global
  placer's last spreading after its second timing-driven pass grew the
  wire from 1.337 to 1.554 m, and global routing then left overflow in the
  band between the macro rows at the platform's layer capacities (30 edges
  after 30 extra iterations) and did not converge with M2 and M3 thinned.
  Global placement without its timing-driven passes gave 1,365,057 um on
  run 022's pin placement (a trial), and 8d48f98 turns them off. Run 023,
  a clean clone of 8d48f98, then routed globally with no overflow
  (1,911,736 um of global wire), after its tree's repairs had taken setup
  at SS from -240.40 to 0.00 ps; its repair at global route began at
  14:51, and neither it nor the detailed route, ECO or sign-off had ended
  when this was written.
  Run 021 (clean clone of 4c89e5c, the RTL before the range mend) is the
  last build of main's flow that reached detailed routing: its first pass
  took 58 min 37 s at 14 threads (46,148 violations, 70% on M2), about
  three times run 016's, and peaked at 46.2 GB of the machine's 47 GB.
  Thinning M2 and M3 at global route cut that pass's violations by 28% at
  30% of the pass on run 021's placement. The repair at global route with
  the wider margins (4ae6fde) first ran in run 023 and had not ended when
  this was written; the miss-only ECO edits have not run.
- CI (`.ci/run`) passed all nine steps on a clean clone of 7450ba0 with
  an empty HOME in 2,166 s, with `CI_CORES=6` beside run 023's placement
  and tree on the same 15 cores, over the 20-minute aim (51ff8cc: 1,812 s
  beside run 022's global route). The floorplan check read 56.63%.
- The core tree is the project's own (block plan, section Clock tree and insertion budget),
  built by `flow/ulsg/clock_prepare.tcl`, and each SRAM's buffer pair is
  aimed 7 ps ahead of the earliest core register by `flow/ulsg/clock.tcl`.
  Run 017's clean clone of 7faf660 (release 1.0's RTL) is the last build
  that ran `make signoff` to its end: SIGNOFF FAIL on setup alone (-3.5 ps
  in fr2 at SS after the ECO's route), which the Vt-swap stage of 3408632
  mends by hand on that database (+6.41 ps).
- Every incremental global route saves the guides of the nets it routes
  again beside the ones they had, so nets that repairs route again and
  again double their guides: on run 016 the ECO's router read 79.3 million
  guides (2.4 million before the ECO) and held 21 GB before its first
  pass. `flow/ulsg/guides.tcl` keeps one guide of each after every
  incremental route, in each pass of the repair at global route (92f6f24;
  on run 016's build every figure at global route stayed equal and the
  database shrank from 178 to 136 MB, run 017) and in each ECO edit.
  Guides still double inside one `repair_timing` call, before the drop.
- The ECO's route takes the wires off every net but the supplies and
  routes the whole block again from its guides (7faf660), as the first
  route does, at its thread count. Routing only the changed nets among the
  old wires fits the memory once the duplicated guides are gone (42.2 GB
  at 7-cell windows and 14 threads, run 017), but it stopped with
  DRT-1231 on scan pins of flops that no edit touched: three times in run
  016 and in the first pass in run 017, a different pin each time. In
  single passes at 5-cell windows its first pass had not ended after 77
  minutes (run 016). The whole-block route costs the first route's time
  and memory (about 1 h and 44 GB at 14 threads) and moves every net's
  parasitics after the edits chose their changes. On run 017's release
  build it ran clean without DRT-1231 in 1 h 11 min at 41.6 GB, but took
  setup in fr2 at SS from the setup edit's +10.51 ps (estimate, with its
  10 ps margin, `ECO_SETUP_MARGIN`) to -3.47 ps, and hold at FF from
  +10.04 to +6.85 ps. The `eco-swap` stage (3408632) then repairs setup
  with Vt swaps alone, which keep every wire because the three Vt
  libraries' cells differ only in their implant layers: by hand on that
  database, 4 swaps gave +6.41 ps with hold unchanged. A setup miss that
  Vt swaps cannot mend would need another edit and another route.
- The flow's reports now hold clock pins to the 60 ps limit at TT on the
  tree stage's and global route's databases (`make clock-slew-fr2`); the
  sign-off's figure is still the only bar.
- The sign-off's `routing` group holds nets with a non-default rule to
  the LEF's spacing, not to the rule's, so the clock trunk's double
  spacing on M6 and M7 rests on the router alone. The sign-off's DRC ran the kit's
  deck on 204 of the die's 1,020 windows, and sets aside 136,496 markers
  in 17 rules that stock blocks break too. The SRAMs are black boxes in
  DRC and LVS, and the kit has no LVS deck, so LVS traces metal and vias
  to the cells' pins and extracts no device.
- A sign-off of a database finished by hand must set `SIGNOFF_DATABASE=`
  on make's command line: `make -o` does not reach the sub-makes of
  `make signoff`, and in run 013's second build the views step's sub-make
  started the ECO stage beside the sign-off run and the machine ran out of
  memory.
- Of the 752 hold buffers at global route, 308 chains still end on scan
  inputs, at the leaf changes of the chains. The leaves are ordered by
  wire length, not by clock arrival.
- Two pieces of the Vt-swap code in `flow/ulsg/eco.tcl` are heavier than
  they need be (read in the diff, not changed, so that main's flow inputs
  stay those of the kept clean clone of 374fe32): the `swap_check` phase
  repeats the first lines of `ulsg::load_timing` (Liberty, database, flow
  setup), which a shared procedure should hold, and `ulsg::check_vt_only`
  walks every instance a second time through `ulsg::placement_state` only
  to see whether cells were removed, which a count in its own loop gives.
- The ECO's edits after the first read the earlier edits' nets from a
  SPEF estimate of their global routes, merged into the extracted SPEF,
  because `read_spef` drops every estimate once corners are defined. The
  estimate's writer leaves the pin-node capacitance out of its lines, and
  the merge puts it back from each net's total, in equal parts on the
  net's pins. Three nets' guides miss a pin (EST-0026), and
  `repair_design` cannot buffer from them (RSZ-0074), so the design-rule
  edits estimate on Steiner trees.
- Shift has ECO edits of its own, because shift's port budgets added to
  the flow SDC read -37.4 ps where the shift mode reads -5.1 ps.
- A whole `make signoff` from a clean clone took about 7 h 54 min for
  release 1.0 at 8 threads, against an aim of about six hours. Run 017's
  clean clone of 7faf660 took 4 h 44 min from the clone to the views
  check, with no swap file and 45.1 GB of used memory at its peak: 4 h 3
  min to the finished database (the detailed route 1 h 17 min at 44.5 GB,
  the ECO's edits 23 min, its route of the whole block 1 h 11 min at 41.6
  GB, the routed reports 6 min) and 41 minutes of sign-off steps, against
  about 2 h 30 min estimated from release 1.0's run. The Vt swaps of
  3408632 add about 4 minutes. The six-hour aim is met on that run but
  not yet by a release; the two detailed routes are most of the time.
- CI (`.ci/run`) passed on a clean clone of 6338005 (9 of 9 steps in 717
  seconds, beside run 016's synthesis and placement) and on a clean clone
  of b468920 (9 of 9 in 672 seconds, with nothing beside it), which has
  the tree scripts of cf0037a and the ECO stage of 4d059b3, on a clean
  clone of b0867eb (9 of 9 in 802 seconds, beside run 017's ECO edits),
  which has the whole-block ECO route, and on a clean clone of 374fe32
  (9 of 9 in 843 seconds, beside run 017's sign-off), which has the Vt
  swaps; CI's flow steps (through global placement) run none of those
  scripts.
- The gate-level clock-switch run starts from random register states
  (seeds 1 to 3 tried) and has run on the synthesized netlist; an X start
  cannot be its check, because Icarus keeps 18 ingress counter bits unknown
  through reset where their D inputs are provably constant.
- Two mutants survive the sign-off's mutant run: the group size 1 match in
  the scheduler's next-group logic and the write of a PRB into the read
  planner's look-ahead slot while the current slot takes it. The sign-off
  still counts them as survivors. `tests/mutants/run.py` proves both
  equivalent to the original RTL by k-induction from the all-zero state,
  the start the sign-off's own proofs take, and fails on a planted real
  change at each place (`--plant`). Only `LANES = 2` was proved.
- CI runs its steps in three lanes side by side. On a clean clone of
  130fcaf with an empty HOME and 15 cores, `.ci/run` passed all nine steps
  in 13 min 36 s, against a 20-minute aim. On a clean clone of 0d9a0f2,
  which has the new synthesis and grid, it passed all nine in 19 min 10 s
  with `CI_CORES=6`, beside a sign-off run on the same machine, and on
  0fbe9b2 in 14 min 44 s on 15 cores. On 45ff0a0, which has the port
  buffer hook in the placement that CI runs, it passed all nine in 13 min
  47 s with `CI_CORES=6`, beside run 013's global route, on 0b2c909
  in 10 min 12 s on 15 cores, on 1725d95 in 10 min 23 s on 15 cores,
  beside the views of run 013, on 9eebb3d in 13 min 37 s on 15 cores
  with nothing beside it, on d906fdf in 11 min 12 s on 15 cores,
  beside the sign-off run behind release 1.0, and on 2a3efa6 (the release
  record and documents) in 13 min 28 s and on 85e288f in 15 min 8 s, on
  15 cores with nothing beside it.

## Using it

The machine's `signoff` command is the project's sign-off and must be
installed, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog and, for `make model`,
rumur. Only `SIGNOFF PASS` from `make signoff` signs the block off.

The test command, which CI runs, is:

    make ci

It runs the bench with coverage and mutants, the four-state reset run, the
latency check, the clock-switch run on the RTL, the flow through global
placement with its constraint, macro and supply checks, the floorplan check,
the first-stage fan-out proof and `signoff run --early` on the placed
database, and prints a count of passed and failed steps.

| Command | What it does |
|---|---|
| `make bench` | The testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make mutants` | Bench, coverage and mutants |
| `make mutant-proofs` | Equivalence proofs of the two surviving mutants (`tests/mutants`) |
| `make model` | The two Murphi models of the symbol hand-over (outside CI) |
| `make reset-x`, `make latency`, `make clock-switch`, `make clock-switch-seeds` | The project's own checks (the clock-switch run on a netlist uses Icarus, on the RTL Verilator; the seeds target runs the routed netlist from seeds 1 to 3) |
| `make first-stages` | The fan-out proof behind the shift mode's hold exception, on the routed database |
| `make place`, `make cts`, `make global-route`, `make grt-repair`, `make route`, `make eco`, `make final` | The flow, stage by stage; a stage reruns only when its inputs' content changes. `grt-repair` repairs slew and capacitance at SS and FF, setup at SS to `GRT_SETUP_MARGIN` (15 ps) and hold at FF in each mode to `GRT_HOLD_MARGIN` (25 ps) on global-route parasitics (`flow/ulsg/repair.tcl`, as after the tree); the detailed routes take `ROUTE_CORES` threads (14), the other stages `NUM_CORES`; `eco` edits the routed database for slew and capacitance, for hold at FF in fr2, fr1 and shift, each with its own constraints, then for setup at SS, each edit under its own stamp and repairing misses only (`ECO_HOLD_MARGIN` and `ECO_SETUP_MARGIN`, 0 ps); `eco-edits` reports every mode at both corners on the unrouted changes (not part of `make signoff`), and `eco` then routes the whole block again from its guides if any edit changed a net (`ECO_ROUTE_CORES`, the detailed route's 14 threads), repairs setup in fr2 at SS with Vt swaps alone (`ECO_SWAP_MARGIN`, 5 ps), and reports every mode at both corners again; `bash tests/eco_swap/run.sh` checks the swaps' own check on the routed database |
| `make timing-report` | One mode at one corner on one stage (`TIMING_MODE`, `TIMING_CORNER`, `TIMING_STAGE`) |
| `make clock-tree`, `make clock-slew-fr2` | Insertion, skew and macro arrivals per domain at SS (an own check of `make signoff`, on the finished database), and clock pin slew at TT (a report only, since the sign-off measures it). `CLOCK_TREE_ODB` names the database, `CLOCK_TREE_PARASITICS` takes `extracted`, `placement` or `global_route`, and `CLOCK_TREE_REPORT_ONLY=1` prints a missed limit without failing. The tree stage and the repair at global route end with both reports in fr2 |
| `make views`, `make views-check` | GDS, LEF, netlist, SPEF, plain SDC and timing models from the routed database, one corner a session, and their read as an integrator would (run on run 013's third build, where the check passed) |
| `make signoff` | The whole block from a clean checkout to GDS, then the sign-off (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), the own checks, the views and their check. `SIGNOFF_DATABASE=` signs off the database as it stands without remaking it. Run 013's third build on 8 cores: 5 h 20 min to the finished database, the sign-off run 2 h 28 min with the own checks beside it, the views check 6 min |

Documents are in `doc/`: the block plan, the interface specification, the
constraints, the integration notes and the design review. Runs that decided
something are recorded in `runs/`, and open items stand in `signoff/pending`.
