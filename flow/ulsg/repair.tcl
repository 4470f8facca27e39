# Slew and timing repair, one check at one corner a session

# With both corners loaded, cfg_clk takes the slow corner's latency up to its
# divider at the fast corner too, and hold repair then chases misses of 100 ps
# or more that no single corner has. Setup is therefore repaired at the slow
# corner and hold at the fast one, each in a session that reads its
# constraints once, with the tree built. After the tree the parasitics are
# estimated from placement, and at global route from the routes. Hold passes
# at global route read the constraints of one sign-off mode each, so that
# shift's port budgets, which the flow SDC leaves out, are repaired too.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ULSG_FLOW)/report.tcl
source $::env(ULSG_FLOW)/guides.tcl
load_design $::env(REPAIR_INPUT) $::env(REPAIR_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set parasitics $::env(REPAIR_PARASITICS)
if { $parasitics ni {placement global_routing} } {
  utl::error FLW 930 "REPAIR_PARASITICS is placement or global_routing, not $parasitics."
}
set pass "$::env(REPAIR_CHECK) pass ($parasitics), corner $::env(CORNERS), $::env(REPAIR_SDC)"
estimate_parasitics -$parasitics
ulsg::report_slack "Before the $pass"

switch $::env(REPAIR_CHECK) {
  design {
    repair_design_helper
  }
  setup {
    repair_timing_helper -setup
  }
  hold {
    repair_timing_helper -hold
  }
  default {
    utl::error FLW 931 "REPAIR_CHECK is design, setup or hold, not $::env(REPAIR_CHECK)."
  }
}

# Legalisation
# At global route repair_timing routes its own edits, and the cells that
# legalisation moves are routed again here, as the stock global route stage
# does after repair. Overflow marks the new guides congested, and
# grt::have_routes then fails.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if { $parasitics == "global_routing" } {
  global_route -start_incremental
  detailed_placement
  set congestion $::env(REPORTS_DIR)/congestion_[file rootname $::env(REPAIR_OUTPUT)].rpt
  global_route -end_incremental -congestion_report_file $congestion
  check_placement -verbose
  if { ![grt::have_routes] } {
    utl::error FLW 932 "Global routing overflows after the $::env(REPAIR_CHECK) pass (see $congestion)."
  }
  # The routes of this pass doubled the guides of the nets they took up
  # (see guides.tcl); the next pass and the detailed route read one of each.
  ulsg::drop_duplicate_guides
} else {
  detailed_placement
  check_placement -verbose
}

estimate_parasitics -$parasitics
ulsg::report_slack "After the $pass"
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
puts "repair done"
