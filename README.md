# windermere-ulsg

The uplink section generator of an O-RAN radio unit SoC. It takes post-FFT IQ
for four eAxC streams from the FFT block, holds one OFDM symbol at a time in
fourteen 256x256 SRAM macros, and answers C-plane section descriptors with
U-plane sections in 9-bit block floating point on a 512-bit AXI4-Stream. The
same die serves an FR2 carrier (400 MHz, 120 kHz, 264 PRBs) and an FR1
carrier (100 MHz, 30 kHz, 273 PRBs). It is one flat block in ASAP7 at
1.0 GHz at the slow corner, written in SystemVerilog with a Tcl and Python
flow on OpenROAD and Yosys.

![routed layout, run 013](runs/pictures/run013-routed.png)

The RTL is frozen at commit d2de37c (see the block plan), and has changed
since in e74f122, which registers the C-plane crossing word for timing, in
c5279c6, which removes two synthesis don't-cares that the sign-off's RTL
comparison failed on, and in 9cb2264, which reads the scheduler's waiting
queue head through per-bit copies of its read pointer for timing.

The block is **not signed off**. The last whole sign-off run is run 012's,
which ended SIGNOFF FAIL with 22 groups passed; its open items stand in
`signoff/pending`. Run 013, the closure pass, rebuilt the block from a
clean clone with every fix for them: the pointer copies, port buffers at
their pins, the core trunk on M6 and M7 at double width, scan chains
ordered by clock leaf, smaller builder clusters, and timing repair at global
route in every mode (synthesis at f1152ac, placement at 8b80782, tree at
8f85529, global and detailed route at 45ff0a0). Its detailed route
finished clean, and before the ECO the routed fr2 setup at SS is -3.3 ps
(run 012: -49.9 ps at sign-off). Its ECO stage, finishing and the whole
sign-off run have not run yet, so the rows below give run 013's figures
where it has them and run 012's sign-off figures elsewhere.

## Targets

Each figure names the run or check behind it and the commit it ran on.
Runs are recorded in `runs/`, open items stand in `signoff/pending`, and RTL
figures come from the bench through `signoff run --only` on the commit
named. Timing near the SRAMs rests on the macro's typical-only Liberty with
a 10% derate, so those figures are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| FR2 symbol, first to last U-plane beat | 1,200 core cycles | 1,185 | bench `workload`, 9cb2264 | met |
| FR2 symbol in 16 sections | 1,200 core cycles | 1,193 | bench `sections`, 9cb2264 | met |
| FR1 symbol, 1,092 PRBs | about 1,092 core cycles | 1,091 | bench `fr1`, 9cb2264 | met |
| First PRB into the egress FIFO | 18 core cycles | 17 | `make latency`, 9cb2264 | met |
| Clock switch, core clock phases and REs | 0.5 ns, none lost or repeated | 324 of 324 PRBs, 0.500 ns each way, on the routed netlist from a random start (seed 1); 3,850 PRBs on the RTL at 9cb2264 | `make clock-switch`, run 012 | met |
| Coverage, lines and branches | 90% | 99.91% of lines, 99.58% of branches | `signoff --only coverage`, 9cb2264 | met |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff --only mutants`, 9cb2264 | met |
| Cells, synthesized | 100,000 ceiling, allowed to 1.5 times; planned 111,428 at `LANES = 2` | 112,679 with 18,610 flip-flops (run 012: 111,537) | run 013 synthesis, f1152ac | within the allowance |
| Clock slew at TT | 60 ps | 61.6 ps at 11 of 18,120 clock pins, on the builder-made fh_clk tree, whose clusters are now 24 registers in 45 um (worst fh_clk slew at SS 79.0 to 40.2 ps at global route on run 012's placement) | run 012 sign-off; 8f85529 | open until run 013's sign-off |
| Utilization at the floorplan | 56% | 56.5% with the scan flops | CI floorplan check, 66879bc | met |
| Outline | 100,000 um2 at most, aspect 0.77 to 1.3 | 335.07 x 298.08 um, 99,878 um2, aspect 1.124 | `scripts/outline.py`, run 012 sign-off, 47f5f58 | met |
| Core insertion, fr2 and fr1 | 350 ps | 349.9 and 345.3 ps routed, before the ECO (run 012: 387.7 and 378.2 ps) | run 013, `make clock-tree` on the routed database, 45ff0a0 | met, by 0.1 ps in fr2; to be checked on the finished database |
| cfg_clk insertion | 420 ps | 343.8 and 339.2 ps routed, before the ECO (run 012: 365.0 and 355.6 ps) | run 013, 45ff0a0 | met |
| Skew per domain | 80 ps | core 56.5, cfg_clk 10.2, fh_clk 20.8 ps routed, before the ECO (run 012: core 112.2 ps) | run 013, 45ff0a0 | met |
| Macros clocked no later than their lane registers | 0 ps | every macro 10 to 19 ps ahead, routed, before the ECO | run 013, 45ff0a0 | met |
| fr2 setup and hold after the tree | 0 ps | +0.4 ps at SS, +10.0 ps at FF, 564 hold buffers (run 012: 2,362) | run 013, 8f85529 | met |
| fr2 setup and hold at global route | 0 ps | -53.1 ps at SS (TNS -2,981) before its repair; after it +0.1 ps at SS, and +10.0 ps at FF in fr2, fr1 and shift | run 013, 45ff0a0 | met |
| Global route overflow | none | none | run 013, 45ff0a0 | met |
| Routed timing before the ECO, extracted | 0 ps | fr2 setup -3.3 ps at SS (3 endpoints); hold at FF -10.0 ps (flow constraints), -2.1 ps in fr1, -9.8 ps in shift (run 012: fr2 hold -24.0 ps at FF) | run 013, 45ff0a0 | open, for the ECO stage |
| SLVT share | 35% of cells | 4.74% of 117,327 cells, routed | run 012, 886802a with the ECO script of 154a0f3 | met |
| Setup and hold in every mode at SS, TT and FF, routed | 0 ps | fr2 setup -49.9 ps at SS (194 endpoints, TNS -3.11 ns), no setup ECO; hold met in fr2 and fr1, -5.1 ps at FF in shift (24 input-port endpoints) | run 012 sign-off, 886802a with the ECO script of 154a0f3 | open |
| Static IR drop per rail, bump to cell | 3% (the grid is aimed at 2%) | VDD 2.86%, VSS 2.30% (run 011's grid: 4.08% and 7.64%); within the limit, over the 2% aim | run 012 sign-off, 886802a with the ECO script of 154a0f3 | met |
| DRC, LVS, antennas, routing | clean | clean (the kit has no antenna rules; DRC on 204 of 1,020 windows, stock-block rules aside) | run 012 sign-off, 886802a with the ECO script of 154a0f3 | met |
| Slew, capacitance and fanout, routed | Liberty and SDC limits | one pin over: `input283/A` (`s_axil_awaddr[2]`), 0.326 ns against 0.32 ns at SS; port buffers now stand at their pins (worst port-pin slew 36.6 ps on run 012's placement), with a 20% slew margin in repair | run 012 sign-off; 8b80782 | open until run 013's sign-off |
| Netlist against the RTL | every output and register equal | 4 outputs and 1,625 registers differ on run 012's netlist; passes on a synthesized database with c5279c6; run 013 is built from that synthesis | run 012 sign-off; c5279c6 on a synthesized database | open until run 013's sign-off |

## Known weaknesses

- Core insertion meets 350 ps on run 013's routed database by only
  0.1 ps in fr2 (349.9 ps, extracted, before the ECO); routing added 18.5 ps
  to the placed figure, most of it on the second tree level's nets.
- The trunk's rule of double width gave the detailed router Rect Only
  faults on M6 at 23 clock nets, and clearing them took it 22 iterations
  (run 012: nine). A rule of double spacing alone on M6 has not been tried.
- Of the 752 hold buffers at global route, 308 chains still end on scan
  inputs, at the leaf changes of the chains. The leaves are ordered by
  wire length, not by clock arrival.
- The ECO stage sweeps the whole die in the router at every pass (about 55
  minutes for the first two iterations, three passes). Run 013's first hold
  pass stopped in its router with DRT-1231 on a pin that the ECO had not
  touched; each pass now edits, routes and reports in sessions of their own
  and clears such a pin's net and routes again, which has run on the flow's
  gcd but not yet on the block. Its setup pass could not buffer before
  45ff0a0 (RSZ-0075); the fix has run only as a repair without routing on
  run 012's routed database. Shift has passes of its own, because shift's
  port budgets added to the flow SDC read -37.4 ps where the shift mode
  reads -5.1 ps.
- Detailed routing of the full block takes about 2 hours and 42 GB at 8
  threads, so a whole pass from a clean checkout with the ECO stage and
  the sign-off run takes about 8 hours and does not fit one session. Run
  013's build folder is kept in the cache, and its stages restart from
  their content stamps.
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
  47 s with `CI_CORES=6`, beside run 013's global route, and on 0b2c909
  in 10 min 12 s on 15 cores.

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
| `make place`, `make cts`, `make global-route`, `make grt-repair`, `make route`, `make eco`, `make final` | The flow, stage by stage; a stage reruns only when its inputs' content changes. `grt-repair` repairs setup at SS and hold at FF in each mode on global-route parasitics; `eco` edits the routed database for hold at FF in fr2, fr1 and shift, each with its own constraints, then for setup at SS, each edit under its own stamp; `eco-edits` ends with every mode reported at both corners on the unrouted changes, and `eco` routes them once and reports every mode at both corners again |
| `make timing-report` | One mode at one corner on one stage (`TIMING_MODE`, `TIMING_CORNER`, `TIMING_STAGE`) |
| `make views`, `make views-check` | GDS, LEF, netlist, SPEF, plain SDC and timing models from the routed database, one corner a session, and their read as an integrator would (run on run 012's routed database, where the check passed) |
| `make signoff` | The whole block from a clean checkout to GDS, then the sign-off and the own checks (run 013 took 3 h 23 min on 8 cores from synthesis to a clean detailed route, with about an hour for each ECO pass and an hour for the sign-off run to come) |

Documents are in `doc/`: the block plan, the interface specification, the
constraints, the integration notes and the design review. Runs that decided
something are recorded in `runs/`, and open items stand in `signoff/pending`.
