# ulsg on ASAP7, one flat block

export ULSG_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export ULSG_FLOW = $(ULSG_ROOT)/flow/ulsg
export LANES ?= 2

export PLATFORM = asap7
export DESIGN_NAME = ulsg
export DESIGN_NICKNAME = ulsg
export FLOW_VARIANT = lanes$(LANES)

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(ULSG_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(ULSG_ROOT)/constraints/flow.sdc
export ULSG_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(ULSG_FLOW)/setup.tcl

# SRAM views stay in the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Synthesis
# The first Vt gives the flip-flops and the platform's default buffers.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The queues and the egress FIFO (8 x 573 bits) are flip-flop arrays
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_CANONICALIZE_TCL = $(ULSG_FLOW)/map_arrays.tcl

# The fakeram Liberty is typical only, so both corners share it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
ULSG_OUTLINE ?= $(WORK_HOME)/outline-$(FLOW_VARIANT).mk
-include $(ULSG_OUTLINE)
export MACRO_PLACEMENT_TCL = $(ULSG_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(ULSG_FLOW)/pins.tcl
export TAPCELL_TCL = $(ULSG_FLOW)/taps.tcl
export PDN_TCL = $(ULSG_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ULSG_FLOW)/pdn_pins.tcl
ifneq ($(ULSG_SCAN),0)
export POST_FLOORPLAN_TCL = $(ULSG_FLOW)/scan_swap.tcl
endif
# Rows run up to the macros, so those in the 14 um channels keep their full
# width and get their taps.
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
# Timing-driven placement is off. Its worst slack read -1.152 ns in every
# run from 019 to 022, a path that placement cannot move, and in run 022 its
# second pass raised the target density to 0.582 and the spreading after it
# grew the wire by 16%, which global routing could not route. The tree's
# and global route's repairs take up setup.
export GPL_TIMING_DRIVEN = 0
# In ps. Hold inside the block reads a few ps worse in the SoC's flat timing.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
ifneq ($(ULSG_SCAN),0)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ULSG_FLOW)/scan_stitch.tcl
endif
export POST_GLOBAL_PLACE_TCL = $(ULSG_FLOW)/port_buffers.tcl
# Routing raised the worst slew about a fifth above its placement estimate
# in run 012, so repair keeps that much margin.
export SLEW_MARGIN = 20

# Clock tree
# The core trunk and tree are built by PRE_CTS_TCL, which adds the roots of
# the cfg_clk and fh_clk trees to these arguments as -clk_nets. Clusters of
# 60 registers in 60 um broke the 60 ps clock slew limit on the fh_clk tree.
# The core leaves meet it with a BUFx16f on about 33 registers in at most
# 45 um (half perimeter), so the builder's BUFx12, with three quarters of that
# drive, takes 24 registers in the same span. The builder's long wire repair
# (-repair_clock_nets) is left out, because it put a BUFx6f halfway along the
# core trunk, and with the trunk nets dont_touch it stops with RSZ-3006.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 24 \
  -sink_clustering_max_diameter 45 -buf_list BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ULSG_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(ULSG_FLOW)/clock.tcl
# After the tree the port budgets take a reference pin behind the clock mux,
# and the stock metrics' report_checks -from a clock select then never ends.
export SKIP_REPORT_METRICS = 1

# Routing
# Signal and clock nets stay on M7 and below (MAX_ROUTING_LAYER), and the
# grid alone uses M8 and M9. The kit's LEF has no antenna rules, so antenna
# repair would only run the checker for nothing.
export SKIP_ANTENNA_REPAIR = 1

# The stock repair at global route stays off. Timing is repaired after the
# tree and again at global route by sessions of our own, one corner each,
# and the misses left after routing by an ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# Finishing
# The kit has no metal density rules, so fill is the filler cells of the
# routing stage, and the macros stream as black boxes (GDS_ALLOW_EMPTY).
