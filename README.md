# windermere-ulsg

The uplink section generator of an O-RAN radio unit SoC. It takes post-FFT IQ
for four eAxC streams from the FFT block, holds one OFDM symbol at a time in
fourteen 256x256 SRAM macros, and answers C-plane section descriptors with
U-plane sections in 9-bit block floating point on a 512-bit AXI4-Stream. The
same die serves an FR2 carrier (400 MHz, 120 kHz, 264 PRBs) and an FR1
carrier (100 MHz, 30 kHz, 273 PRBs). It is one flat block in ASAP7 at
1.0 GHz at the slow corner, written in SystemVerilog with a Tcl and Python
flow on OpenROAD and Yosys.

## State

**Main is signed off.** `make signoff SIGNOFF_ARGS=--record` at 38c42ce
gave SIGNOFF PASS (28 groups passed, 6 not applicable), with every own check
and the views check passing, on run 026's finished database. Run 026 went
on from run 025, a clean clone of e3cd45d built at the Makefile's defaults
(`NUM_CORES` 8, `ROUTE_CORES` 10) to the detailed route: the stages up to
that route have the same inputs by content stamp in e3cd45d and 38c42ce,
so make began again at the ECO. `runs/signoff.csv` holds that run's
figures, and `signoff/pending` is empty; a second sign-off run of the same
database against that record gave SIGNOFF PASS with the record's 20 items. No single run has built main from
synthesis to sign-off.

| Release | Commit | `make signoff` behind it | Verdict |
|---|---|---|---|
| 1.0 | 350bf4f | run 013's third build (clean clone of 1083fdf, sign-off at 4b88c59) | SIGNOFF PASS, and as a release |
| main | 38c42ce | run 026 (run 025's clone of e3cd45d to the detailed route, 38c42ce from the ECO on) | SIGNOFF PASS |

Main's RTL mends four defects of release 1.0 (1 to 4) and two that its
own sizing stages brought in on the way (5 and 6):

1. The core clock mux turns a leg on only if its request still holds and
   the other leg's first synchroniser stage is clear, so a quick `clk_sel`
   return never turns both legs on.
2. Descriptors are listed and range-checked with the PRB count of the
   symbol they are served from, not with `CARRIER` as it stands; waiting
   ones are sized in four pipelined stages as they are matched.
3. `cp_tready` is gated by the parser's asynchronously asserted reset, so
   it is low from the moment `fh_rst_n` falls and in the power-on reset.
4. The crossing FIFOs' core side is released through `core_fifo_clear`,
   after the fronthaul side has cleared, however short the core reset.
5. Masked sections that run to the carrier's end keep the FR1 rate.
6. A waiting descriptor out of range for the held symbol is counted bad
   at the head of the waiting queue, whether or not the held queue is full.

The interface specification describes that behaviour.

## Targets

Layout figures are run 026's sign-off and own checks on its finished
database (main at 38c42ce) unless the row names run 025 (the same layout
before the ECO, built from e3cd45d);
see `runs/`. Timing near the SRAMs, power and IR drop rest on the macro's
typical-only Liberty (with a 10% derate, and 3 mW a macro), so those
figures are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| FR2 symbol, first to last U-plane beat | 1,200 core cycles | 1,185 | bench `workload`, run 026 | met |
| FR2 symbol in 16 sections | 1,200 core cycles | 1,193 | bench `sections`, run 026 | met |
| FR1 symbol, 1,092 PRBs | about 1,092 core cycles | 1,090 | bench `fr1`, run 026 | met |
| FR1 sections of four PRBs or more, masked to the carrier's end | 1,100 core cycles for 1,092 PRBs | 128 PRBs in 125.8 core cycles, 896 in 893.4, 1,204 in 1,202.9 | bench `section_rate`, CI on 51ff8cc | met |
| Coverage, lines and branches | 90% | 99.92% and 99.59% | run 026 | met |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 026 | met |
| Cells, synthesized | 100,000 ceiling, allowed to 1.5 times; planned 111,428 at `LANES = 2` | 112,932 with 18,704 registers (103,019 without buffers and ties) | run 026 | within the allowance |
| Outline and utilization | 100,000 um2 at most, aspect 0.77 to 1.3; 56% at the floorplan | 335.07 x 298.08 um (99,877.7 um2, aspect 1.124), 56.63% of the core at the floorplan, 59.67% finished | run 026 | met |
| First PRB into the egress FIFO | 18 core cycles | 17 (best 16) | `make latency`, run 026 | met |
| Clock switch on the routed netlist | phases of 0.5 ns at least, no RE lost or repeated | 324 of 324 PRBs from each of seeds 1 to 3, 21 switches and 52 quick `clk_sel` returns each, every core clock phase 0.500 ns or more, no phase of neither PLL | `make clock-switch-seeds`, run 026 | met |
| Core insertion, fr2 and fr1 | 350 ps | 336.2 and 328.1 ps | `make clock-tree`, run 026 | met |
| cfg_clk insertion | 420 ps | 370.0 and 361.9 ps | as above | met |
| Skew per domain | 80 ps | core 57.8, cfg_clk 18.2, fh_clk 17.0 ps | as above | met |
| Macros clocked no later than their lane registers | 0 ps | macros at 278.3 to 289.0 ps, lane registers from 317.6 ps (fr2) | as above | met |
| Clock slew at TT | 60 ps | 52.6 ps at `packer.write_position[3]`, no pin over | sign-off | met |
| Global route overflow, detailed route | none, clean | none after 10 extra iterations (run 025); 0 violations after 8 iterations in the first route (run 025) and in the ECO's route | runs 025 and 026 | met |
| Setup and hold in every mode at SS, TT and FF, routed | 0 ps | setup +6.1 ps (fr2, SS), hold +9.2 ps (shift, SS), 66 of 66 items | sign-off | met |
| SLVT share | 35% of cells | 8.54% of 139,075 cells | `make slvt` | met |
| Static IR drop per rail, bump to cell | 3% (the grid aims at 2%) | VDD 2.86%, VSS 2.27% | sign-off | met |
| DRC, LVS, antennas, routing | clean | DRC clean on 204 of 1,020 windows, LVS and routing clean (0 of 142,958 nets open) | sign-off | met |
| Slew, capacitance and fanout, routed | Liberty and SDC limits | no pin over, 19 of 19 items | sign-off | met |
| Netlist against the RTL | every output and register equal | 624 of 624 outputs proved equal; 19,178 of 19,224 registers proved and the other 46 compare points equal on 64 random runs of 20,000 cycles; with `scan_en` and `test_mode` at 0 | sign-off | met |
| Clock-domain crossings | every crossing listed | 17 of 17 items | sign-off | met |
| Scan shift through all chains | every bit through | 8 chains, 2,997 shift cycles | `make scan-shift` | met |
| Views read as an integrator would | every pin timed, no negative slack | 946 pins; interface setup and hold met in fr2 and fr1 at SS and FF | `make views-check` | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `make signoff` | met |
| `make signoff`, clean clone to the views check | about six hours | 7 h 27 min of run time: 4 h 26 min to the end of the first detailed route (run 025), 3 h 1 min from the ECO to the views check (run 026) | runs 025 and 026 | not met |

## Known weaknesses

RTL and bench:

- The clock mux's request reads the other leg's first stage, and its
  enable checks the request again as it rises, so the enable can sample a
  changing signal; it has the low half of its clock to settle before the
  clock gate's latch closes. The sign-off's crossing check takes these
  chains as scheme `other`, on their written reason alone.
- The mux's `!fr2_pending` term of `fr1_request` survives the sign-off's
  mutant run: it guards a window of gate delays that zero-delay simulation
  cannot open, and no check of the specification tells it apart. The other
  two survivors (the group size 1 match in the scheduler's next-group
  logic, and the read planner's look-ahead write) are proved equivalent to
  the original RTL by `make mutant-proofs`, by k-induction from the
  all-zero state and for `LANES = 2` only; the sign-off still counts them
  as survivors.
- Bench run `bad_behind_full` does not read the held queue's fill when it
  checks `CNT_BAD`: the queue is full by the input's construction. Its
  compare-stage part tells the RTL before the range mend apart only by
  when the descriptor is counted.
- Bench run `section_rate` bounds masked sections by the FR1 symbol's rate
  in proportion, with no allowance for start-up. The bench builds
  `LANES = 2` only, so one lane's half-PRB rate is not timed.
- Not tested: a short `fh_rst_n` pulse while the core clock is stopped for
  a switch (the fronthaul-side form of the FIFO reset order), and
  `cp_tready` at power-up in the main bench, where Verilator starts every
  register at zero (the four-state run covers it). Bench run `ready_bound`
  times the five-cycle bound for `cp_tready` only with the core clock
  running. A core reset alone leaves `cp_tready` high up to the next
  `fh_clk` edge, which the specification's two cycles allow.
- The gate-level clock-switch run starts every register from a random
  state (seeds 1 to 3); an X start cannot be its check, because Icarus
  keeps 18 ingress counter bits unknown through reset where their D inputs
  are provably constant.

Layout:

- The repair at global route, with its 25 ps hold margin at FF, puts in
  18,012 hold buffers (run 025), where most flop-to-flop paths in fr2
  hold by less than 25 ps.
- Setup at SS fell by 40.8 ps from global route to the first routed,
  extracted database (run 025), so the ECO's setup edit changes nets and
  the block is routed again. That route took setup in fr2's own
  constraints from the setup edit's estimate of +14.78 ps to -1.70 ps
  (run 026), and the Vt swaps took it to +6.1 ps with 3 cells. Neither
  loss is traced; a larger one would need another edit and route.
- Each detailed route needs 44 to 48 GB at ten threads on a machine of
  47 GB, so nothing else of size can run beside it.

Flow and sign-off:

- The sign-off's `routing` group holds nets with a non-default rule to
  the LEF's spacing, so the clock trunk's double spacing on M6 and M7 rests
  on the router. The sign-off's DRC runs the kit's deck on a sample of the
  die's windows and sets aside rules that stock blocks break too. The SRAMs
  are black boxes in DRC and LVS, and the kit has no LVS deck, so LVS
  traces metal and vias to the cells' pins and extracts no device.
- Incremental global routes double the guides of the nets they route
  again inside one `repair_timing` call; `flow/ulsg/guides.tcl` keeps one
  of each after every call.
- The ECO's route, when an edit changes a net, takes the wires off every
  net but the supplies and routes the whole block again from its guides,
  at the first route's time and memory. Routing only the changed nets
  stopped with DRT-1231 on scan pins of flops no edit touched. A setup
  miss after that route is mended by Vt swaps alone (`eco-swap`), which
  keep every wire; a miss that swaps cannot mend needs another edit and
  route.
- The setup edit's buffering builds trees from global routes and stops
  with RSZ-0074 on `_000097_`, a routed net whose route reaches one of
  its two pins; the edit then repairs with Vt swaps, sizing and pin swaps
  alone, so a path that needs a new buffer after such a stop is left to
  them and to the Vt swaps after the route. The branch that re-raises any
  other error has not been seen on a real error.
- The ECO's edits after the first read the earlier edits' nets from a
  SPEF estimate of their global routes merged into the extracted SPEF,
  with each net's pin capacitance spread over its pins. Nets whose guides
  miss a pin (EST-0026) cannot be buffered by `repair_design` (RSZ-0074),
  so the design-rule edits estimate on Steiner trees.
- Shift has ECO edits of its own: shift's port budgets added to the flow
  SDC read worse than the shift mode itself.
- In `flow/ulsg/eco.tcl` the `swap_check` phase repeats the first lines
  of `ulsg::load_timing`, `ulsg::check_vt_only` walks every instance a
  second time to see whether cells were removed, and the swap phase walks
  them a third time to list the swaps, which `ulsg::check_vt_only` could
  return. In `flow/ulsg/clock.tcl`, `ulsg::gap_groups` builds its list of
  register centres as `ulsg::split` does, where one shared procedure
  would serve both.
- Hold buffer chains at the leaf changes of the scan chains end on scan
  inputs: leaves are ordered by wire length, not by clock arrival.
- A sign-off of a database finished by hand must set `SIGNOFF_DATABASE=`
  on make's command line: `make -o` does not reach the sub-makes of
  `make signoff`, and a views sub-make would start the ECO stage beside the
  sign-off run.
- The flow's own clock slew report (`make clock-slew-fr2`) runs on the
  tree's and global route's databases; the sign-off's figure is the only
  bar.
- The views check takes an output as constant when a tie cell drives it
  through buffers or inverters; it follows no other cell.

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
database, and prints a count of passed and failed steps. On a clean clone
of 3b24b5c with an empty HOME and `CI_CORES=6` it passed all nine steps in
822 s, beside a sign-off run of run 026's database.

| Command | What it does |
|---|---|
| `make bench` | The testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make mutants` | Bench, coverage and mutants |
| `make mutant-proofs` | Equivalence proofs of the two surviving mutants (`tests/mutants`) |
| `make model` | The two Murphi models of the symbol hand-over (outside CI) |
| `make reset-x`, `make latency`, `make clock-switch`, `make clock-switch-seeds` | The project's own checks (the clock-switch run on a netlist uses Icarus, on the RTL Verilator; the seeds target runs the routed netlist from seeds 1 to 3, with `clk_sel` switched both ways between bursts of traffic and returned quickly both ways) |
| `make first-stages` | The fan-out proof behind the shift mode's hold exception, on the routed database |
| `make place`, `make cts`, `make global-route`, `make grt-repair`, `make route`, `make eco`, `make final` | The flow, stage by stage; a stage reruns only when its inputs' content changes. `grt-repair` repairs slew and capacitance at SS and FF, setup at SS to `GRT_SETUP_MARGIN` (15 ps) and hold at FF in each mode to `GRT_HOLD_MARGIN` (25 ps) on global-route parasitics (`flow/ulsg/repair.tcl`); the detailed routes take `ROUTE_CORES` threads (10), the other stages `NUM_CORES`; `eco` edits the routed database for slew and capacitance, for hold at FF in fr2, fr1 and shift, then for setup at SS; the design and hold edits repair misses only (`ECO_HOLD_MARGIN`, 0 ps), and the setup edit repairs to `ECO_SETUP_MARGIN` (20 ps) when an earlier edit changed a net or setup misses, and makes no change otherwise, going on with Vt swaps, sizing and pin swaps alone if buffering stops with RSZ-0074; it routes the whole block again from its guides if an edit changed a net (`ECO_ROUTE_CORES`), repairs setup in fr2 at SS with Vt swaps alone (`ECO_SWAP_MARGIN`, 5 ps), and reports every mode at both corners; `make eco-edits` reports the unrouted edits; `bash tests/eco_swap/run.sh` (8c01058) checks the swaps' own check on a routed database, by hand, outside `make signoff` and CI |
| `make timing-report` | One mode at one corner on one stage (`TIMING_MODE`, `TIMING_CORNER`, `TIMING_STAGE`) |
| `make clock-tree`, `make clock-slew-fr2` | Insertion, skew and macro arrivals per domain at SS (an own check of `make signoff`, on the finished database), and clock pin slew at TT (a report only). `CLOCK_TREE_ODB` names the database, `CLOCK_TREE_PARASITICS` takes `extracted`, `placement` or `global_route`, and `CLOCK_TREE_REPORT_ONLY=1` prints a missed limit without failing. The tree stage and the repair at global route end with both reports in fr2 |
| `make views`, `make views-check` | GDS, LEF, netlist, SPEF, plain SDC and timing models from the routed database, one corner a session, and their read as an integrator would |
| `make signoff` | The whole block from a clean checkout to GDS, then the sign-off (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), the own checks, the views and their check. `SIGNOFF_DATABASE=` signs off the database as it stands without remaking it |

Documents are in `doc/`: the block plan, the interface specification, the
constraints, the integration notes and the design review. Runs that decided
something are recorded in `runs/` with their table in `runs/runs.rst`, and
open items stand in `signoff/pending`.
