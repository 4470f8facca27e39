# Constraints of every mode, in ps and fF. The mode's file sets sdc_mode.

# Clock cell pins
# The clock cells are found by their RTL instance path. A flattened netlist
# keeps that path in the instance name, a hierarchical one splits it.
proc clock_pin {path} {
    foreach name [list $path [string map {. /} $path]] {
        set pins [get_pins -quiet $name]
        if {[llength $pins]} {
            return $pins
        }
    }
    error "clock_pin: $path is not in the netlist"
}

set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Periods
set fr2_period 1000.0
set fr1_period 2034.5
set fh_period 2560.0
set scan_period 10000.0

# Core clock of the mode
switch $sdc_mode {
    fr2 {
        set core_source clk_fr2
        set core_period $fr2_period
    }
    fr1 {
        set core_source clk_fr1
        set core_period $fr1_period
    }
    shift {
        set core_source scan_clk
        set core_period $scan_period
    }
    flow {
        set core_source clk_fr2
        set core_period $fr2_period
    }
    default {
        error "sdc_mode is fr2, fr1, shift or flow, not $sdc_mode"
    }
}

# Clocks on pins
create_clock -name clk_fr2 -period $fr2_period [get_ports clk_fr2]
create_clock -name clk_fr1 -period $fr1_period [get_ports clk_fr1]
create_clock -name fh_clk -period $fh_period [get_ports fh_clk]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# Clock mux legs
switch $sdc_mode {
    fr2 {
        set legs_off {clock_mux.fr1_gate clock_mux.scan_gate clock_div2.test_mux.scan_gate fh_clock_mux.scan_gate}
    }
    fr1 {
        set legs_off {clock_mux.fr2_gate clock_mux.scan_gate clock_div2.test_mux.scan_gate fh_clock_mux.scan_gate}
    }
    shift {
        set legs_off {clock_mux.fr2_gate clock_mux.fr1_gate clock_div2.test_mux.functional_gate fh_clock_mux.functional_gate}
    }
    flow {
        set legs_off {clock_mux.fr1_gate}
    }
}

# Each mode holds the unused legs of the three clock muxes off at their gate
# enables. test_mode stays free, because holding it would put a constant 1 on
# the enable of an open gate, and OpenSTA then passes no rising edge through
# that gate. OpenSTA's clock network ignores the constant, so the clock arc of
# a gate held off is disabled too, or its clock would be counted on every
# register behind the mux.
foreach leg $legs_off {
    set_case_analysis 0 [clock_pin $leg.gate/ENA]
    set_disable_timing -from CLK -to GCLK [get_cells -of_objects [clock_pin $leg.gate/ENA]]
}

# scan_en is low in mission mode and high in shift. The flow leaves it free,
# so that hold is repaired on the shift paths too.
if {$sdc_mode in {fr2 fr1}} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Core clock
set core_clock $core_source
set fh_clock fh_clk
if {$sdc_mode eq "shift"} {
    set fh_clock scan_clk
}

# The core clock is declared at the mux output, so that the divided clock's
# latency is traced through the mux alone and not through the leg's enable
# synchroniser. The flow declares it only once the tree is built, because two
# clocks on one pin stop the tree builder. In shift, scan_clk runs straight
# through to every register.
if {$sdc_mode in {fr2 fr1} || $sdc_mode eq "flow" && $clock_tree_built} {
    create_generated_clock -name core_clk -combinational -source [get_ports $core_source] -master_clock $core_source [clock_pin clock_mux.combine/Y]
    set core_clock core_clk
}

# In the flow the scan leg takes a core clock of its own beside it.
set scan_clocks [get_clocks scan_clk]
if {$sdc_mode eq "flow" && $clock_tree_built} {
    create_generated_clock -name core_scan_clk -combinational -add -source [get_ports scan_clk] -master_clock scan_clk [clock_pin clock_mux.combine/Y]
    lappend scan_clocks [get_clocks core_scan_clk]
}

# Register clock
# cfg_clk is declared on the buffer after the divider register, so that its
# tree is rooted on a gate and not on the register output.
if {$sdc_mode ne "shift"} {
    create_generated_clock -name cfg_clk -divide_by 2 -source [clock_pin clock_mux.combine/Y] -master_clock $core_clock [clock_pin clock_div2.buffer/Y]
}

# The register clock leaves the block as the forwarded clock cfg_clk_out.
if {$sdc_mode eq "shift"} {
    create_generated_clock -name cfg_clk_out -combinational -source [get_ports scan_clk] -master_clock scan_clk [get_ports cfg_clk_out]
} else {
    # cfg_clk_out in a mission mode
    create_generated_clock -name cfg_clk_out -combinational -source [clock_pin clock_div2.buffer/Y] -master_clock cfg_clk [get_ports cfg_clk_out]
}

# Uncertainty
# Setup takes 3% of each clock's period and hold 10 ps. A generated clock's
# period is not known until timing is updated, so the periods are listed.
set periods [dict create clk_fr2 $fr2_period clk_fr1 $fr1_period fh_clk $fh_period scan_clk $scan_period]
if {$sdc_mode eq "shift"} {
    dict set periods cfg_clk_out $scan_period
} else {
    dict set periods cfg_clk [expr {2 * $core_period}]
    dict set periods cfg_clk_out [expr {2 * $core_period}]
}
if {$core_clock eq "core_clk"} {
    dict set periods core_clk $core_period
}
if {[llength $scan_clocks] > 1} {
    dict set periods core_scan_clk $scan_period
}
dict for {clock period} $periods {
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# Scan and mission clocks
# In the flow the FR2 and the scan legs are both open, but they never run
# together, so paths between them are not timed.
if {$sdc_mode eq "flow"} {
    set_clock_groups -logically_exclusive -group $scan_clocks -group [get_clocks [list clk_fr2 $core_clock cfg_clk cfg_clk_out]]
    set_clock_groups -logically_exclusive -group $scan_clocks -group [get_clocks fh_clk]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The symbol buffer macro has a typical view only, so it takes 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Mean clock arrival
source /opt/signoff/sdc.tcl

# Asynchronous inputs
# Resets, clk_sel and test_mode are asynchronous to every clock. Each starts
# its paths at a zero input delay and is bounded by one period of the domain
# it enters.
set async_ports {core_rst_n cfg_rst_n fh_rst_n clk_sel test_mode}
set async_clock [dict create core_rst_n $core_source cfg_rst_n $core_source fh_rst_n $fh_clock clk_sel clk_fr2 test_mode $core_source]
set async_bound [dict create core_rst_n $core_period cfg_rst_n [expr {2 * $core_period}] fh_rst_n $fh_period clk_sel $fr2_period test_mode $core_period]
if {$sdc_mode eq "shift"} {
    dict set async_bound cfg_rst_n $scan_period
    dict set async_bound fh_rst_n $scan_period
}
foreach port $async_ports {
    set_input_delay 0 -clock [dict get $async_clock $port] [get_ports $port]
}

# Hold is not checked on these, because reset release and clk_sel are taken
# through synchronisers, and test_mode is static while the clocks run.
foreach port $async_ports {
    set_max_delay [dict get $async_bound $port] -ignore_clock_latency -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}

# Crossings between the core and fh_clk
# fh_clk to core: the C-plane FIFO's write pointer and its words, the egress
# FIFO's read pointer, the fronthaul reset and the fronthaul side FIFO reset
# into the core side FIFO resets, and the abort toggle. Core to fh_clk: the
# egress FIFO's write pointer and its words, the C-plane FIFO's read pointer
# and the core side FIFO clear into the fronthaul side FIFO reset. Each pointer is Gray coded and taken by a
# two-stage synchroniser. Bounding every path at the faster period keeps the
# pointer bits within one capture cycle of each other, and a FIFO word
# settles before the pointer that releases it has passed its synchroniser.
# In shift both sides run on scan_clk and are timed as one clock.
if {$sdc_mode ne "shift"} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks fh_clk] -to [get_clocks $core_clock]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks fh_clk]
    set_false_path -hold -from [get_clocks fh_clk] -to [get_clocks $core_clock]
    set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks fh_clk]
}

# Crossing synchroniser first stages in shift
# With scan_en high, the only loads of each crossing synchroniser's first
# stage are scan flops' data inputs, which the scan mux does not select, so
# no state in shift depends on what a first stage captures. Hold into the
# first stages is therefore not checked under scan_clk, where the core and
# fronthaul trees differ by their depth. tests/first_stages holds each
# netlist to that fan-out. Setup stays checked.
set first_stages [get_cells -quiet {*_pointer_sync.first_stage* *abort_sync.first_stage*}]
if {[llength $first_stages] && $sdc_mode eq "shift"} {
    set_false_path -hold -to $first_stages
}
if {[llength $first_stages] && $sdc_mode eq "flow"} {
    set_false_path -hold -from $scan_clocks -to $first_stages
}

# Clock mux enables
# Each functional leg takes its request on its own falling edge, and the
# request holds the other leg's enable and first stage, so both cross between
# clk_fr2 and clk_fr1 in every mode. They are bounded at the FR2 period.
set_max_delay $fr2_period -ignore_clock_latency -from [get_clocks clk_fr2] -to [get_clocks clk_fr1]
set_max_delay $fr2_period -ignore_clock_latency -from [get_clocks clk_fr1] -to [get_clocks clk_fr2]
set_false_path -hold -from [get_clocks clk_fr2] -to [get_clocks clk_fr1]
set_false_path -hold -from [get_clocks clk_fr1] -to [get_clocks clk_fr2]

# Port budgets
# Each budget is a share of its clock's period, counted from the clock's mean
# arrival at the registers.
set scan_outside [at_mean_arrival scan_clk]
set scan_budget [expr {0.5 * $scan_period}]

if {$sdc_mode eq "shift"} {
    # Every port in shift
    # The tester drives and strobes every port on scan_clk, with half its
    # period on each side.
    set shift_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni [concat $async_ports scan_en]} {
            lappend shift_inputs $port
        }
    }
    set shift_outputs {}
    foreach port [all_outputs] {
        if {[get_name $port] ne "cfg_clk_out"} {
            lappend shift_outputs $port
        }
    }
    set_input_delay {*}$scan_outside -max $scan_budget $shift_inputs
    set_input_delay {*}$scan_outside -min 0 $shift_inputs
    set_output_delay {*}$scan_outside -max $scan_budget $shift_outputs
    set_output_delay {*}$scan_outside -min 0 $shift_outputs
} else {
    set core_outside [at_mean_arrival $core_clock]
    set fh_outside [at_mean_arrival fh_clk]
    set cfg_outside [at_mean_arrival cfg_clk]

    # FFT ingress, 40% of the core period
    set fft_budget [expr {0.40 * $core_period}]
    set fft_inputs [get_ports -filter "direction == input" fft_*]
    set_input_delay {*}$core_outside -max $fft_budget $fft_inputs
    set_input_delay {*}$core_outside -min 0 $fft_inputs
    set_output_delay {*}$core_outside -max $fft_budget [get_ports fft_tready]
    set_output_delay {*}$core_outside -min 0 [get_ports fft_tready]

    # C-plane, 45% of fh_clk
    set cplane_budget [expr {0.45 * $fh_period}]
    set cplane_inputs [get_ports -filter "direction == input" cp_*]
    set_input_delay {*}$fh_outside -max $cplane_budget $cplane_inputs
    set_input_delay {*}$fh_outside -min 0 $cplane_inputs
    set_output_delay {*}$fh_outside -max $cplane_budget [get_ports cp_tready]
    set_output_delay {*}$fh_outside -min 0 [get_ports cp_tready]

    # U-plane, 50% of fh_clk
    set uplane_budget [expr {0.50 * $fh_period}]
    set uplane_outputs [get_ports -filter "direction == output" up_*]
    set_input_delay {*}$fh_outside -max $uplane_budget [get_ports up_tready]
    set_input_delay {*}$fh_outside -min 0 [get_ports up_tready]
    set_output_delay {*}$fh_outside -max $uplane_budget $uplane_outputs
    set_output_delay {*}$fh_outside -min 0 $uplane_outputs

    # AXI4-Lite and irq, 55% of cfg_clk
    set register_budget [expr {0.55 * 2 * $core_period}]
    set register_inputs [get_ports -filter "direction == input" s_axil_*]
    set register_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
    set_input_delay {*}$cfg_outside -max $register_budget $register_inputs
    set_input_delay {*}$cfg_outside -min 0 $register_inputs
    set_output_delay {*}$cfg_outside -max $register_budget $register_outputs
    set_output_delay {*}$cfg_outside -min 0 $register_outputs
}

# Scan inputs in mission mode
# In fr2 and fr1 scan_en is low, so no scan flop selects its scan input, but
# the library times SI against the clock whatever SE holds. scan_in, which
# leads only to the chains' first scan inputs, gets no budget there. Its
# paths start at a zero input delay on scan_clk and are bounded like a
# crossing into the mission clocks.
if {$sdc_mode in {fr2 fr1}} {
    set_input_delay 0 -clock scan_clk [get_ports scan_in*]
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
}

# Scan ports in the flow
# The flow times the shift paths with the mission ones.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$scan_outside -max $scan_budget [get_ports {scan_en scan_in*}]
    set_input_delay {*}$scan_outside -min 0 [get_ports {scan_en scan_in*}]
    set_output_delay {*}$scan_outside -max $scan_budget [get_ports scan_out*]
    set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
}

# Scan outputs in mission mode
# With scan_en low, scan_out shows the state of the chains' last registers,
# which nobody samples. It gets no budget: its paths start at a zero output
# delay and are bounded like a crossing. Until the chains are stitched,
# scan_out is tied low and has no paths.
set scan_outputs {}
foreach port [get_ports scan_out*] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
        lappend scan_outputs $port
    }
}
if {$sdc_mode in {fr2 fr1} && [llength $scan_outputs]} {
    set_output_delay 0 -clock scan_clk $scan_outputs
    set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
    set_false_path -hold -to $scan_outputs
}
