# Timing repair after the tree, one corner a session

# The tree stage's session holds the SDC of placement with the flow SDC read
# again on top, so each pass starts a new session that reads the flow SDC
# once, with the tree built. With both corners loaded, cfg_clk takes the
# slow corner's latency up to its divider at the fast corner too, and hold
# repair then chases misses of 100 ps or more that no single corner has.
# Setup is therefore repaired at the slow corner and hold at the fast one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_INPUT) 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before the $::env(REPAIR_CHECK) pass, corner $::env(CORNERS)"
report_worst_slack -max
report_worst_slack -min
report_tns

switch $::env(REPAIR_CHECK) {
  setup {
    repair_timing_helper -setup
  }
  hold {
    repair_timing_helper -hold
  }
  default {
    utl::error FLW 930 "REPAIR_CHECK is setup or hold, not $::env(REPAIR_CHECK)."
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After the $::env(REPAIR_CHECK) pass, corner $::env(CORNERS)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
puts "tree repair done"
