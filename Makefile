# windermere-ulsg build

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
LANES ?= 2
NUM_CORES ?= 8
PYTHON ?= python3
export TMPDIR := /tmp

BUILD := $(CURDIR)/build/flow
VARIANT ?= lanes$(LANES)
RESULTS := $(BUILD)/results/asap7/ulsg/$(VARIANT)
REPORTS := $(BUILD)/reports/asap7/ulsg/$(VARIANT)
LOGS := $(BUILD)/logs/asap7/ulsg/$(VARIANT)
STAMPS := $(BUILD)/stamps/$(VARIANT)
LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x256.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) LANES=$(LANES) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=$(VARIANT) $(ORFS_EXTRA)

.PHONY: all synth floorplan place cts global-route grt-repair route eco eco-edits final ci-flow floorplan-check timing-report layout-image clean-flow FORCE
.PHONY: views views-check ci bench mutants mutant-proofs model reset-x latency clock-switch clock-switch-seeds clock-switch-rtl scan-shift early clock-tree slvt first-stages signoff signoff-run
all: place

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
global-route: $(STAMPS)/global-route.done
grt-repair: $(STAMPS)/grt-repair.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
eco-edits: $(STAMPS)/eco-edits.done
final: $(STAMPS)/final.done

# Content stamps
# A stage runs again only when the content of its own inputs or an earlier
# stage has changed, whatever the files' dates. Each stage also depends on its
# own part of the design config.
SYNTH_INPUTS = $(wildcard rtl/*.sv) flow/ulsg/map_arrays.tcl --config flow/config.mk - Floorplan --value "$(DONT_USE)"
FLOORPLAN_INPUTS = $(wildcard constraints/*.sdc constraints/*.tcl) scripts/outline.py \
  $(addprefix flow/ulsg/,setup.tcl floorplan.tcl pins.tcl taps.tcl pdn.tcl pdn_pins.tcl scan_swap.tcl) \
  --config flow/config.mk Floorplan Placement
PLACE_INPUTS = flow/ulsg/scan_stitch.tcl flow/ulsg/port_buffers.tcl --config flow/config.mk Placement "Clock tree"
CTS_INPUTS = flow/ulsg/clock_rc.tcl flow/ulsg/clock_prepare.tcl flow/ulsg/clock.tcl flow/ulsg/scan_order.tcl \
  flow/ulsg/repair.tcl flow/ulsg/report.tcl flow/ulsg/guides.tcl --config flow/config.mk "Clock tree" Routing
ROUTE_INPUTS = --config flow/config.mk Routing Finishing
GRT_REPAIR_INPUTS = flow/ulsg/repair.tcl flow/ulsg/report.tcl flow/ulsg/guides.tcl \
  --value "setup margin $(GRT_SETUP_MARGIN)" --value "hold margin $(GRT_HOLD_MARGIN)"
ECO_INPUTS = flow/ulsg/eco.tcl flow/ulsg/report.tcl flow/ulsg/guides.tcl scripts/merge_spef.py \
  --value "setup margin $(ECO_SETUP_MARGIN)" --value "hold margin $(ECO_HOLD_MARGIN)" \
  --value "swap margin $(ECO_SWAP_MARGIN)"
FINAL_INPUTS = --config flow/config.mk Finishing -

$(STAMPS)/synth.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SYNTH_INPUTS)

$(STAMPS)/floorplan.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOORPLAN_INPUTS)

$(STAMPS)/place.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(PLACE_INPUTS)

$(STAMPS)/cts.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(CTS_INPUTS)

$(STAMPS)/route.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ROUTE_INPUTS)

$(STAMPS)/grt-repair.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(GRT_REPAIR_INPUTS)

$(STAMPS)/eco.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_INPUTS)

$(STAMPS)/final.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FINAL_INPUTS)

# Stages
$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

# The SDC is read again here, so a change of constraints needs no new synthesis
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.sha
	$(PYTHON) scripts/outline.py $(REPORTS)/synth_stat.txt $(LEFS) > $(BUILD)/outline-$(VARIANT).mk
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

$(STAMPS)/global-place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/global-place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# The flow's write_sdc puts cfg_clk ahead of its master core_clk, which
# stops the next stage, so every stage after the tree reads the committed
# flow SDC again, with the tree built.
TREE_SDC = printf 'set ::clock_tree_built 1\nsource %s\n' $(CURDIR)/constraints/flow.sdc >

# Timing repair, one check at one corner a session: name, corner, check,
# parasitics, constraints, input, output, and other settings
REPAIR = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ulsg/repair.tcl RUN_LOG_NAME_STEM=$(1) \
  CORNERS=$(2) REPAIR_CHECK=$(3) REPAIR_PARASITICS=$(4) REPAIR_SDC=$(5) REPAIR_INPUT=$(6) REPAIR_OUTPUT=$(7) $(8) && \
  grep -q '^repair done$$' $(LOGS)/$(1).log && test -s $(RESULTS)/$(7)

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sha
	$(ORFS) do-4_1_cts
	$(TREE_SDC) $(RESULTS)/4_cts.sdc
	rm -f $(RESULTS)/4_cts.odb
	$(call REPAIR,4_2_setup,slow,setup,placement,4_cts.sdc,4_1_cts.odb,4_2_setup.odb)
	$(call REPAIR,4_3_hold,fast,hold,placement,4_cts.sdc,4_2_setup.odb,4_3_hold.odb)
	$(call REPAIR,4_4_setup,slow,setup,placement,4_cts.sdc,4_3_hold.odb,4_cts.odb)
	$(call CLOCK_REPORT,4_cts,placement)
	touch $@

# Core insertion at SS and clock pin slew at TT on a stage's database, in fr2,
# whose clock arrives latest: database, parasitics. A missed limit is
# reported and the flow goes on, but a report that cannot run stops it.
CLOCK_REPORT_ONE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/clock_tree/check_$(1).tcl \
  RUN_LOG_NAME_STEM=$(1)_fr2_$(2) CLOCK_TREE_MODE=fr2 CLOCK_TREE_ODB=$(RESULTS)/$(2).odb \
  CLOCK_TREE_PARASITICS=$(3) CLOCK_TREE_REPORT_ONLY=1 && \
  grep -q '^clock tree report written$$' $(LOGS)/$(1)_fr2_$(2).log
CLOCK_REPORT = { ( $(call CLOCK_REPORT_ONE,clock_tree,$(1),$(2)) ) & a=$$!; \
  ( $(call CLOCK_REPORT_ONE,clock_slew,$(1),$(2)) ) & b=$$!; \
  wait $$a; x=$$?; wait $$b; y=$$?; test $$x$$y = 00; }

# A sign-off mode's constraints with the tree built
MODE_SDC = printf 'set ::clock_tree_built 1\nsource %s\n' $(CURDIR)/constraints/$(1).sdc > $(RESULTS)/5_1_$(1).sdc

# Global routing is a stage of its own, so its overflow and timing can be
# judged before the long detailed route. The router's own database is kept
# as 5_1_0_grt.odb, so that the repair below can run again from it.
$(STAMPS)/global-route.done: $(STAMPS)/cts.done $(STAMPS)/route.sha
	$(ORFS) do-5_1_grt
	$(TREE_SDC) $(RESULTS)/5_1_grt.sdc
	mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_0_grt.odb
	touch $@

# Repair on global-route parasitics writes the database that detailed
# routing reads. Slew and capacitance are repaired at both corners, hold in
# each sign-off mode in turn, and setup before and after hold.
#
# The margins here are wider than after the tree, so that the routed
# database needs no edit that moves a cell. Any such edit costs a route of
# the whole block (see flow/ulsg/eco.tcl), about three hours on a machine of
# 15 cores at 2.0 GHz. On release 1.0's build (run 017) routing took setup
# at SS about 10 ps below its global-route figure and hold at FF up to
# 15 ps below, and run 021 ended its repair here with a slew of 419.4 ps
# against a limit of 320 on one pin.
GRT_SETUP_MARGIN ?= 15
GRT_HOLD_MARGIN ?= 25
GRT_SETUP = SETUP_SLACK_MARGIN=$(GRT_SETUP_MARGIN)
GRT_HOLD = HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN)

$(STAMPS)/grt-repair.done: $(STAMPS)/global-route.done $(STAMPS)/grt-repair.sha
	$(call MODE_SDC,fr2)
	$(call MODE_SDC,fr1)
	$(call MODE_SDC,shift)
	$(call REPAIR,5_1_0_design,slow,design,global_routing,5_1_grt.sdc,5_1_0_grt.odb,5_1_0_design.odb,)
	$(call REPAIR,5_1_0_design_fast,fast,design,global_routing,5_1_grt.sdc,5_1_0_design.odb,5_1_0_design_fast.odb,)
	$(call REPAIR,5_1_1_setup,slow,setup,global_routing,5_1_grt.sdc,5_1_0_design_fast.odb,5_1_1_setup.odb,$(GRT_SETUP))
	$(call REPAIR,5_1_2_hold_fr2,fast,hold,global_routing,5_1_fr2.sdc,5_1_1_setup.odb,5_1_2_hold_fr2.odb,$(GRT_HOLD))
	$(call REPAIR,5_1_3_hold_fr1,fast,hold,global_routing,5_1_fr1.sdc,5_1_2_hold_fr2.odb,5_1_3_hold_fr1.odb,$(GRT_HOLD))
	$(call REPAIR,5_1_4_hold_shift,fast,hold,global_routing,5_1_shift.sdc,5_1_3_hold_fr1.odb,5_1_4_hold_shift.odb,$(GRT_HOLD))
	$(call REPAIR,5_1_5_setup,slow,setup,global_routing,5_1_grt.sdc,5_1_4_hold_shift.odb,5_1_grt.odb,$(GRT_SETUP))
	$(call CLOCK_REPORT,5_1_grt,global_route)
	touch $@

# The detailed routes, the flow's longest steps, take their own thread count.
# Their memory grows about 3 GB a thread: at 14 threads the first route
# reached 49 GB in its first optimization pass, over a 47 GB machine.
ROUTE_CORES ?= 10

$(STAMPS)/route.done: $(STAMPS)/grt-repair.done
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ECO phases: a log name, the phase and the phase's settings
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ulsg/eco.tcl RUN_LOG_NAME_STEM=$(1) ECO_PHASE=$(2) $(3) && \
  grep -q '^eco $(4) done$$' $(LOGS)/$(1).log
# An edit: name, corner, check, input, and the constraints of a sign-off
# mode, or none for the flow SDC. It writes NAME.odb and NAME_changes.txt.
ECO_EDIT = $(call ECO_RUN,$(1)_edit,edit,CORNERS=$(2) ECO_CHECK=$(3) ECO_INPUT=$(4) ECO_OUTPUT=$(1).odb ECO_SDC=$(5) $(6),edits) && \
  test -s $(RESULTS)/$(1).odb
# Every mode at both corners on one database (name, database): the first
# session extracts it, and the other five run up to three at a time. Each
# session's SPEF merge takes about 7.7 GB beside its own 7.5 GB, and five at
# once ran the machine out of memory in run 015.
ECO_REPORT_ONE = $(call ECO_RUN,$(1)_$(3)_$(4),report,CORNERS=$(4) ECO_INPUT=$(2) ECO_SPEF=$(1).spef ECO_SDC=5_1_$(3).sdc ECO_EXTRACT=$(5),report)
ECO_REPORT = $(call ECO_REPORT_ONE,$(1),$(2),fr2,slow,1) && \
  { ( $(call ECO_REPORT_ONE,$(1),$(2),fr1,slow,0) ) & a=$$!; \
    ( $(call ECO_REPORT_ONE,$(1),$(2),shift,slow,0) ) & b=$$!; \
    ( $(call ECO_REPORT_ONE,$(1),$(2),fr2,fast,0) ) & c=$$!; \
    wait $$a; x=$$?; wait $$b; y=$$?; wait $$c; z=$$?; test $$x$$y$$z = 000; } && \
  { ( $(call ECO_REPORT_ONE,$(1),$(2),fr1,fast,0) ) & a=$$!; \
    ( $(call ECO_REPORT_ONE,$(1),$(2),shift,fast,0) ) & b=$$!; \
    wait $$a; x=$$?; wait $$b; y=$$?; test $$x$$y = 00; }

# The timing ECO reads the routed and filled database and writes the one
# that finishing reads, so it can be run again from the same input. Slew,
# capacitance and fanout are repaired at SS and then at FF with fr2's
# constraints, hold at FF in fr2, fr1 and shift, each with the constraints
# written at global route, and setup at SS with the flow SDC. The edits run
# one after another on the unrouted changes, each under its own stamp; every
# mode is reported at both corners, and the changes are routed once.
ECO_EDITS = 5_4_eco_design 5_4_eco_design_fast 5_4_eco_hold_fr2 5_4_eco_hold_fr1 5_4_eco_hold_shift 5_4_eco_setup
$(STAMPS)/eco-design.done: $(STAMPS)/route.done $(STAMPS)/eco.sha
	rm -f $(RESULTS)/5_route.odb
	$(call ECO_EDIT,5_4_eco_design,slow,design,5_3_fillcell.odb,5_1_fr2.sdc)
	touch $@

$(STAMPS)/eco-design-fast.done: $(STAMPS)/eco-design.done
	$(call ECO_EDIT,5_4_eco_design_fast,fast,design,5_4_eco_design.odb,5_1_fr2.sdc)
	touch $@

# Hold edits repair to ECO_HOLD_MARGIN ps (see the setup edit below).
ECO_HOLD_MARGIN ?= 0

$(STAMPS)/eco-hold-fr2.done: $(STAMPS)/eco-design-fast.done
	$(call ECO_EDIT,5_4_eco_hold_fr2,fast,hold,5_4_eco_design_fast.odb,5_1_fr2.sdc,HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN))
	touch $@

$(STAMPS)/eco-hold-fr1.done: $(STAMPS)/eco-hold-fr2.done
	$(call ECO_EDIT,5_4_eco_hold_fr1,fast,hold,5_4_eco_hold_fr2.odb,5_1_fr1.sdc,HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN))
	touch $@

$(STAMPS)/eco-hold-shift.done: $(STAMPS)/eco-hold-fr1.done
	$(call ECO_EDIT,5_4_eco_hold_shift,fast,hold,5_4_eco_hold_fr1.odb,5_1_shift.sdc,HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN))
	touch $@

# The design and hold edits on the routed database repair only what misses,
# because any edit brings a route of the whole block, and the repair at
# global route keeps the margins. The setup edit repairs to
# ECO_SETUP_MARGIN ps when that route follows (an earlier edit changed a
# net, or setup misses), and makes no change otherwise. The route of the
# whole block took setup in fr2 at SS 14.0 ps (run 017) and 9.9 ps (run
# 024) below the setup edit's estimate; 20 ps covers the larger of the two
# and the Vt swaps' 5 ps margin below. What the route still leaves under
# that margin is taken up by the Vt swaps.
ECO_SETUP_MARGIN ?= 20
ECO_EARLIER_EDITS = $(filter-out 5_4_eco_setup,$(ECO_EDITS))

$(STAMPS)/eco-setup.done: $(STAMPS)/eco-hold-shift.done
	$(call ECO_EDIT,5_4_eco_setup,slow,setup,5_4_eco_hold_shift.odb,,ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_EARLIER_CHANGES='$(addsuffix _changes.txt,$(ECO_EARLIER_EDITS))')
	touch $@

# The reports on the edited database, before its route, estimate the
# routed timing (about 25 minutes). The route does not wait for them, and
# make signoff does not run them; make eco-edits does.
$(STAMPS)/eco-edits.done: $(STAMPS)/eco-setup.done
	$(call ECO_REPORT,5_4_eco_edited,5_4_eco_setup.odb)
	touch $@

# The ECO's route takes the wires off every net and routes the whole block
# again from its guides, at the first route's thread count (see
# flow/ulsg/eco.tcl for why the changed nets are not routed alone).
ECO_ROUTE_CORES ?= $(ROUTE_CORES)

$(STAMPS)/eco-route.done: $(STAMPS)/eco-setup.done
	$(call ECO_RUN,5_5_eco_route,route,NUM_CORES=$(ECO_ROUTE_CORES) \
	  ECO_INPUT=5_4_eco_setup.odb ECO_OUTPUT=5_5_eco_route.odb \
	  ECO_CHANGES='$(addsuffix _changes.txt,$(ECO_EDITS))',route)
	test -s $(RESULTS)/5_5_eco_route.odb
	touch $@

# After the route, setup in fr2 at SS is repaired with Vt swaps alone, which
# keep every wire, to ECO_SWAP_MARGIN ps (see flow/ulsg/eco.tcl).
ECO_SWAP_MARGIN ?= 5

$(STAMPS)/eco-swap.done: $(STAMPS)/eco-route.done
	$(call ECO_RUN,5_5_eco_swap,swap,CORNERS=slow ECO_INPUT=5_5_eco_route.odb ECO_OUTPUT=5_route.odb \
	  ECO_SDC=5_1_fr2.sdc ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN),swap)
	test -s $(RESULTS)/5_route.odb
	touch $@

# The Vt-swap check on a bad input, one case a session (vt, size or move):
# tests/eco_swap/run.sh
ECO_SWAP_INPUT ?= 5_route.odb

eco-swap-check-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ulsg/eco.tcl RUN_LOG_NAME_STEM=eco_swap_check_$* \
	  ECO_PHASE=swap_check ECO_INPUT=$(ECO_SWAP_INPUT) ECO_SWAP_CHECK=$*

$(STAMPS)/eco.done: $(STAMPS)/eco-swap.done
	$(call ECO_REPORT,5_6_eco_routed,5_route.odb)
	touch $@

$(STAMPS)/final.done: $(STAMPS)/eco.done $(STAMPS)/final.sha
	$(ORFS) do-final do-gds
	touch $@

# CI: the flow through global placement, held to its constraints and grid
ci-flow: $(STAMPS)/global-place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_checks.tcl RUN_LOG_NAME_STEM=placed_checks
	grep -q '^placed checks passed$$' $(LOGS)/placed_checks.log

FLOORPLAN_ODB ?= $(RESULTS)/3_3_place_gp.odb

floorplan-check: $(STAMPS)/global-place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/floorplan/check_floorplan.py \
	  RUN_LOG_NAME_STEM=floorplan_check FLOORPLAN_ODB=$(FLOORPLAN_ODB)
	grep -q '^floorplan check passed$$' $(LOGS)/floorplan_check.log

TIMING_MODE ?= fr2
TIMING_STAGE ?= 3_place
TIMING_CORNER ?= slow

timing-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_$(TIMING_MODE)_$(TIMING_CORNER)_$(TIMING_STAGE) \
	  TIMING_MODE=$(TIMING_MODE) TIMING_STAGE=$(TIMING_STAGE) TIMING_CORNER=$(TIMING_CORNER)

# Insertion and skew per domain at SS, one session for each functional mode.
# Clock pin slew at TT is the sign-off's own item, so clock-slew-% is only a
# report on the stages before it. CLOCK_TREE_PARASITICS is extracted,
# placement or global_route, and CLOCK_TREE_REPORT_ONLY=1 passes a run that
# missed a limit.
CLOCK_TREE_ODB ?= $(RESULTS)/6_final.odb
CLOCK_TREE_PARASITICS ?=
CLOCK_TREE_REPORT_ONLY ?= 0
CLOCK_TREE_END = $(if $(filter 1,$(CLOCK_TREE_REPORT_ONLY)),clock tree report written,clock tree check passed)
CLOCK_TREE_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/clock_tree/check_$(1).tcl \
  RUN_LOG_NAME_STEM=$(1)_$(2) CLOCK_TREE_MODE=$(2) CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) \
  CLOCK_TREE_PARASITICS=$(CLOCK_TREE_PARASITICS) CLOCK_TREE_REPORT_ONLY=$(CLOCK_TREE_REPORT_ONLY) && \
  grep -q '^$(CLOCK_TREE_END)$$' $(LOGS)/$(1)_$(2).log

clock-tree: clock-tree-fr2 clock-tree-fr1

clock-tree-%:
	$(call CLOCK_TREE_RUN,clock_tree,$*)

clock-slew-%:
	$(call CLOCK_TREE_RUN,clock_slew,$*)

SLVT_ODB ?= $(RESULTS)/6_final.odb

slvt:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/slvt/check_slvt.py RUN_LOG_NAME_STEM=slvt SLVT_ODB=$(SLVT_ODB)
	grep -q '^SLVT check passed$$' $(LOGS)/slvt.log

IMAGE_STAGE ?= 3_place

layout-image:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image \
	  IMAGE_STAGE=$(IMAGE_STAGE) IMAGE_FILE=$(BUILD)/ulsg-$(VARIANT)-$(IMAGE_STAGE).png
	test -s $(BUILD)/ulsg-$(VARIANT)-$(IMAGE_STAGE).png

clean-flow:
	rm -rf $(BUILD)/results/asap7/ulsg/$(VARIANT) $(BUILD)/logs/asap7/ulsg/$(VARIANT) \
	  $(BUILD)/reports/asap7/ulsg/$(VARIANT) $(BUILD)/objects/asap7/ulsg/$(VARIANT) $(STAMPS)

FORCE:

# Checks of the function
SIGNOFF_CORES ?= 8

bench:
	signoff run signoff/ulsg.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants:
	signoff run signoff/ulsg.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Equivalence proofs of the two mutants that the bench cannot kill
mutant-proofs:
	$(PYTHON) tests/mutants/run.py

model:
	bash model/run_models.sh

reset-x:
	$(MAKE) -C tests/reset_x BUILD=$(CURDIR)/build/reset_x

latency:
	$(MAKE) -C tests/latency

# The gate-level run uses short symbols, which keeps the simulation of the
# full netlist to a few minutes. It takes the routed netlist, or the
# synthesized one with SWITCH_NETLIST=synth, and starts every register and
# latch from a random state drawn from SWITCH_SEED.
SWITCH_PRBS ?= 24
SWITCH_NETLIST ?= final
SWITCH_SEED ?= 1

clock-switch:
	$(PYTHON) tests/clock_switch/run.py --netlist $(SWITCH_NETLIST) --results $(RESULTS) \
	  --start random --seed $(SWITCH_SEED) --fr2-prbs $(SWITCH_PRBS) --fr1-prbs $(SWITCH_PRBS)

# The routed netlist from three random starts
SWITCH_SEEDS ?= 1 2 3

clock-switch-seeds:
	for seed in $(SWITCH_SEEDS); do $(MAKE) --no-print-directory clock-switch SWITCH_SEED=$$seed || exit 1; done

clock-switch-rtl:
	$(PYTHON) tests/clock_switch/run.py --rtl rtl

# Fan-out of the crossing synchronisers' first stages, on which the shift
# mode's hold exception rests
FIRST_STAGES_ODB ?= $(RESULTS)/6_final.odb

first-stages:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/first_stages/check_first_stages.py \
	  RUN_LOG_NAME_STEM=first_stages FIRST_STAGES_ODB=$(FIRST_STAGES_ODB)
	grep -q '^first stage check passed$$' $(LOGS)/first_stages.log

SCAN_STAGE ?= 6_final

scan-shift:
	VARIANT=$(VARIANT) STAGE=$(SCAN_STAGE) bash tests/scan_shift/run.sh

# Sign-off
# The block is rebuilt to GDS first. Every check then runs, whatever the
# verdict of the others, up to SIGNOFF_JOBS side by side (each has its own
# build folder), and the views' check after the views; the target fails if
# any of them failed.
# SIGNOFF_DATABASE is what sign-off and the views wait for. A sign-off of a
# database finished by hand sets it empty on the command line, which every
# sub-make inherits; 'make -o' does not reach a sub-make.
SIGNOFF_DATABASE ?= $(STAMPS)/final.done
SIGNOFF_STEPS = signoff-run floorplan-check clock-tree slvt first-stages reset-x latency clock-switch-seeds scan-shift views views-check
SIGNOFF_JOBS ?= 4

signoff: $(SIGNOFF_DATABASE)
	status=0; $(MAKE) -k -j$(SIGNOFF_JOBS) $(filter-out views-check,$(SIGNOFF_STEPS)) || status=1; \
	  $(MAKE) views-check || status=1; exit $$status

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff-run:
	signoff run signoff/ulsg.toml --out build/signoff/full -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# Constraints and taps on the globally placed database
early: $(STAMPS)/global-place.done
	signoff run signoff/ulsg.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# CI judges constraints, macros, pins and supplies, which the quality of
# placement does not change, so its placement is neither timing- nor
# routability-driven and fits CI's time.
CI_VARIANT = lanes$(LANES)-ci
CI_PLACEMENT = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

# The function and the flow take half the cores each, and the short checks
# run beside them.
CI_CORES ?= $(shell nproc)
CI_HALF = $(shell echo $$(( $(CI_CORES) / 2 > 1 ? $(CI_CORES) / 2 : 1 )))
CI_FLOW = VARIANT=$(CI_VARIANT) ORFS_EXTRA='$(CI_PLACEMENT)' NUM_CORES=$(CI_HALF)

ci:
	bash scripts/ci_steps.sh \
	  "function/function" "$(MAKE) mutants SIGNOFF_CORES=$(CI_HALF)" \
	  "short/reset-x" "$(MAKE) reset-x" \
	  "short/latency" "$(MAKE) latency" \
	  "short/clock-switch-rtl" "$(MAKE) clock-switch-rtl" \
	  "short/mutant-proofs" "$(MAKE) mutant-proofs" \
	  "flow/placed" "$(MAKE) ci-flow $(CI_FLOW)" \
	  "flow/floorplan" "$(MAKE) floorplan-check $(CI_FLOW)" \
	  "flow/first-stages" "$(MAKE) first-stages $(CI_FLOW) \
	    FIRST_STAGES_ODB=$(BUILD)/results/asap7/ulsg/$(CI_VARIANT)/3_3_place_gp.odb" \
	  "flow/early" "$(MAKE) early $(CI_FLOW) SIGNOFF_CORES=$(CI_HALF)"

# Hand-off views from the routed database
# Each step is a session of its own with one corner loaded: the plain SDC of
# every mode and the LEF abstract at the slow corner, then the timing model
# of each functional mode at each corner. The first session of a corner
# writes its SPEF, and the later ones read it.
VIEWS := $(CURDIR)/build/views
VIEWS_ODB ?= $(RESULTS)/6_final.odb

VIEW = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)_$(2)_$(3) \
  VIEW_STEP=$(1) VIEW_MODE=$(2) CORNERS=$(3) VIEW_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) && \
  grep -q '^views: $(1) of $(2) at $(3) written$$' $(LOGS)/views_$(1)_$(2)_$(3).log

views: $(SIGNOFF_DATABASE)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/constraints
	$(call VIEW,sdc,fr2,slow)
	$(call VIEW,sdc,fr1,slow)
	$(call VIEW,sdc,shift,slow)
	$(call VIEW,model,fr2,slow)
	$(call VIEW,model,fr1,slow)
	$(call VIEW,model,fr2,fast)
	$(call VIEW,model,fr1,fast)
	cp $(RESULTS)/6_final.gds $(VIEWS)/ulsg.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/ulsg.v
	cp constraints/fr2.sdc constraints/fr1.sdc constraints/shift.sdc constraints/common.tcl $(VIEWS)/constraints/

# The integrator's read of the views: LEF, model and netlist pins, pin sides,
# boundary setup and hold, and the plain SDC in a plain timer
views-check:
	bash tests/views/run.sh

