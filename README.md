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

**Release 1.0** (commit 350bf4f) is the last finished and signed-off
layout: `make signoff` on run 013's third build gave SIGNOFF PASS with
every own check and the views check, and `signoff run signoff/ulsg.toml
--release` gave SIGNOFF PASS on the same database. It has none of the six
mends below.

**Main is not signed off.** A clean checkout of e3cd45d, built by `make
signoff` at the Makefile's defaults, failed outside `signoff/pending` on
setup in fr2 at SS (-2.6 ps, `packer.head_valid[1]` to
`packer.ring[31][12]`, 2 of 41,087 endpoints) and on the record: cell area
18,503 um2, power 125.11 mW and 2,939 excepted endpoints, against release
1.0's 16,097.9 um2, 122.23 mW and 2,883 in `runs/signoff.csv`. 1e7511e
makes the ECO's setup edit repair to 20 ps whenever the block is routed
again, since that route took setup 10 to 14 ps below the edit's estimate
(runs 017 and 024). Run 025 (a clean clone of e3cd45d at the defaults up
to the detailed route, main's ECO after it) went through the detailed
route and the ECO's edits: setup -36.19 ps routed before the ECO, and
+20.05 ps on the setup edit's estimate (+14.78 ps with fr2's own
constraints, hold at FF +12.10 ps or more in every mode) once the edit
went on without buffering where `repair_timing` stopped with RSZ-0074
(7c92491); the ECO's route, the finish and the sign-off were not run. The
record is renewed by the first `make signoff SIGNOFF_ARGS=--record` of
main; until then the setup item and the three record items stand in
`signoff/pending` with the figures above.

Main's last layout to reach sign-off, run 024 (1fb8ea6 at
`NUM_CORES=12`), failed on `lvs`, `routing` and `parasitics` (135 nets
left without wires by the ECO's Vt swaps), `crossings` (entries that named
RTL registers) and `clocks` (80.3 ps of clock slew at TT at one `cfg_clk`
pin), and its views check failed on `s_axil_bresp[0]` and
`s_axil_rresp[0]`, which have no setup or hold path in the fr2 model at SS
(not traced further). The gate-level clock-switch run on its routed
netlist passed, with `clk_sel` switched both ways between bursts of
traffic and returned quickly both ways. Main's flow has since changed in
four places that address those misses and the setup miss above, none of
them yet through a sign-off of its own: the tree stage cuts spread leaves
at their widest gap (3f064be; run 025 read 49.6 ps of clock slew at global
route), the Vt swaps are made in a session that keeps every wire
(e6d3945), the sign-off configuration names the clock mux's crossings as
the netlist does (e1328f7), and the setup edit's margin (1e7511e).
Run 024's `lvs`, `routing`, `parasitics` and `clocks` rows are out of
`signoff/pending`, since nothing is known to fail under them on main's
flow: a net left without wires by the Vt swaps now stops the flow (FLW
937), and run 025's routed clock slew read 53.8 ps at TT (own report,
before the ECO).

| Release | Commit | `make signoff` behind it | Verdict |
|---|---|---|---|
| 1.0 | 350bf4f | run 013's third build (clean clone of 1083fdf, sign-off at 4b88c59) | SIGNOFF PASS, and as a release |
| main | 7c92491 | none; a clean checkout of e3cd45d: SIGNOFF FAIL (setup and record); run 024 (1fb8ea6 at `NUM_CORES=12`): SIGNOFF FAIL; run 025: to the ECO's edits, no sign-off | open |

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

RTL figures are main's, from the bench through `signoff run --only` on the
commit named. Layout figures are release 1.0's unless the row names run
024 (main's RTL; a clean clone of 1fb8ea6 at `NUM_CORES=12` whose route
took e087cd4's thread count, before 3f064be's tree stage), run 025 (a
clean clone of e3cd45d at the defaults, to the detailed route) or the
clean checkout of e3cd45d, whose figures are its sign-off's lines quoted
in run 025's record; see `runs/`. Timing near the
SRAMs rests on the macro's typical-only Liberty with a 10% derate, so
those figures are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| FR2 symbol, first to last U-plane beat | 1,200 core cycles | 1,185 | bench `workload`, CI on 51ff8cc | met |
| FR2 symbol in 16 sections | 1,200 core cycles | 1,193 | bench `sections`, CI on 51ff8cc | met |
| FR1 symbol, 1,092 PRBs | about 1,092 core cycles | 1,090 | bench `fr1`, CI on 51ff8cc | met |
| FR1 sections of four PRBs or more, masked to the carrier's end | 1,100 core cycles for 1,092 PRBs | 128 PRBs in 125.8 core cycles, 896 in 893.4, 1,204 in 1,202.9 | bench `section_rate`, CI on 51ff8cc | met |
| Coverage, lines and branches | 90% | 99.92% and 99.59% | `make mutants` on a clean clone of 94ee2ed (434b178's tree) | met |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make mutants` on 94ee2ed, and CI on 51ff8cc | met |
| Cells, synthesized | 100,000 ceiling, allowed to 1.5 times; planned 111,428 at `LANES = 2` | 112,946 with 18,704 flip-flops | run 024 synthesis | within the allowance |
| Outline and utilization | 100,000 um2 at most, aspect 0.77 to 1.3; 56% at the floorplan | 335.07 x 298.08 um (99,878 um2, aspect 1.124), 56.25% of the core | run 024 floorplan | met at the floorplan |
| First PRB into the egress FIFO | 18 core cycles | release 1.0: 17; run 024: 17 (best 16) | `make latency` | met |
| Clock switch on the routed netlist | phases of 0.5 ns at least, no RE lost or repeated | release 1.0: 324 of 324 PRBs, 0.500 ns each way, without quick returns; run 024: 324 of 324 PRBs from each of seeds 1 to 3, 21 switches and 52 quick `clk_sel` returns each, every core clock phase 0.500 ns or more, no phase of neither PLL | `make clock-switch-seeds` | met |
| Core insertion, fr2 and fr1 | 350 ps | release 1.0: 349.7 and 344.6 ps; run 024: 336.6 and 330.8 ps | `make clock-tree` on the finished database | met |
| cfg_clk insertion | 420 ps | release 1.0: 343.8 and 338.7 ps; run 024: 383.5 and 377.7 ps | as above | met |
| Skew per domain | 80 ps | release 1.0: core 56.5, cfg_clk 9.7, fh_clk 22.1 ps; run 024: 56.3, 30.2 and 16.6 ps | as above | met |
| Macros clocked no later than their lane registers | 0 ps | release 1.0: macros at 293.4 to 302.2 ps, lane registers from 310.8 ps; run 024: 280.3 to 288.6 ps, from 320.0 ps | as above | met |
| Clock slew at TT | 60 ps | release 1.0: 58.3 ps; run 024: 80.3 ps at `regs.s_axil_rdata[14]`, 1 of 18,704 clock pins over; run 025 (3f064be's tree): 53.8 ps, no pin over, by `make clock-slew-fr2` on the routed database before the ECO | sign-off; run 025's figure an own report | missed by run 024; main not signed off |
| Global route overflow, detailed route | none, clean | run 024: none after 11 extra iterations (1,911,736 um), detailed route 0 violations after 8 iterations; run 025: none after 10 (1,919,372 um), 0 violations after 8 | runs 024 and 025 | met |
| Setup and hold in every mode at SS, TT and FF, routed | 0 ps | release 1.0: setup +1.8 ps (fr2, SS), hold +8.4 ps (shift, FF); run 024: setup +5.7 ps, hold +11.6 ps, 66 of 66 items, with 135 nets unannotated; a clean checkout of e3cd45d: setup -2.6 ps (fr2, SS), 2 of 41,087 endpoints; run 025: setup -36.19 ps routed before the ECO (flow extraction) | sign-off | met for release 1.0; missed by e3cd45d (pending); not judged for runs 024 and 025 |
| SLVT share | 35% of cells | release 1.0: 4.19% of 116,544 cells; run 024: 8.45% of 139,126 | `make slvt` | met |
| Static IR drop per rail, bump to cell | 3% (the grid aims at 2%) | release 1.0: VDD 2.77%, VSS 2.38%; run 024 passed (2 of 2); estimates, with each SRAM at 3 mW | sign-off | met |
| DRC, LVS, antennas, routing | clean | release 1.0: pass; run 024: DRC pass (204 of 1,020 windows), LVS and routing 135 of 143,009 nets open | sign-off | met for release 1.0; LVS and routing missed by run 024, whose open nets e6d3945 makes a flow error (FLW 937) |
| Slew, capacitance and fanout, routed | Liberty and SDC limits | no pin over (release 1.0; run 024, 19 of 19 items) | sign-off | met |
| Netlist against the RTL | every output and register equal | equal, with scan_en and test_mode at 0 (release 1.0; run 024, 46 of 61,846 compare points on 20,000 random cycles) | sign-off | met |
| Clock-domain crossings | every crossing listed | release 1.0: 16 of 16; run 024: 10 of 16, and 17 of 17 with e1328f7's configuration on the same database (`signoff run --only crossings`) | sign-off | met with main's configuration |
| Scan shift through all chains | every bit through | release 1.0: 8 chains, 2,982 shift cycles; run 024: 8 chains, 2,997 | `make scan-shift` | met |
| Views read as an integrator would | every pin timed, no negative slack | release 1.0: 946 pins, interface setup and hold met in fr2 and fr1 at SS and FF; run 024: fails, `s_axil_bresp[0]` and `s_axil_rresp[0]` have no path in the fr2 model at SS | `make views-check` | met for release 1.0; missed by run 024 |
| Sign-off | SIGNOFF PASS | release 1.0: SIGNOFF PASS, and as a release; run 024: SIGNOFF FAIL, 23 groups passed, 5 failed; a clean checkout of e3cd45d: SIGNOFF FAIL on setup and the record; run 025: no sign-off in the session | `make signoff` | met for release 1.0; main open |
| `make signoff`, clean clone to the views check | about six hours | release 1.0: about 7 h 54 min at 8 threads; run 025: 4 h 26 min to the end of the first detailed route at the defaults (route 2 h 20 min), and an estimated 4 h more for the ECO, its route, the finish and the sign-off | runs 013 and 025 | not met |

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

- Main's tree stage (3f064be) has been read on run 025's detailed route
  only by the own report (53.8 ps of clock slew at TT, 1.2 ps inside the
  tree's 55 ps aim), not by a sign-off.
- The Vt swaps' own session (e6d3945), the crossing entries of e1328f7
  and the setup edit's margin (1e7511e) have not been through a layout
  that went through `make signoff`; the first two ran on run 024's
  databases only (the same 35 swaps with no net left without wires;
  crossings 17 of 17).
- The repair at global route, with its 25 ps hold margin at FF, puts in
  18,035 hold buffers in run 024 and 18,012 in run 025, where most
  flop-to-flop paths in fr2 hold by less than 25 ps.
- Setup at SS fell by 40 ps from global route to the routed, extracted
  database in run 024 (+13.86 to -26.32 ps) and by 40.8 ps in run 025
  (+4.62 to -36.19 ps), so the ECO's setup edit changes nets, and every
  such change costs a route of the whole block. The cause is not traced.
- The detailed route needs about 47 GB at ten threads (1 h 45 min for
  run 024's first route, 2 h 20 min and 47.9 GB for run 025's), and the
  ECO's route of the whole block as much again, on a machine of 47 GB,
  so nothing else of size can run beside either route.

Flow and sign-off:

- The sign-off's `routing` group holds nets with a non-default rule to
  the LEF's spacing, so the clock trunk's double spacing on M6 and M7 rests
  on the router. The sign-off's DRC runs the kit's deck on a sample of the
  die's windows and sets aside rules that stock blocks break too. The SRAMs
  are black boxes in DRC and LVS, and the kit has no LVS deck, so LVS
  traces metal and vias to the cells' pins and extracts no device.
- Timing near the SRAMs rests on the macro's typical-only Liberty with a
  10% derate; those figures are estimates.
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
- The setup edit's buffering builds trees from global routes and stopped
  with RSZ-0074 on a routed net whose route reaches one of its two pins
  (run 025, `_000097_`); the edit then repairs with Vt swaps, sizing and
  pin swaps alone, so a path that needs a new buffer after such a stop
  is left to them and to the Vt swaps after the route.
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
of 7c92491 with an empty HOME and `CI_CORES=12` it passed all nine steps in
739 s, beside run 025's ECO reports.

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
