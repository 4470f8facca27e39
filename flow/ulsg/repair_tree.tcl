# Timing repair after the tree, in a session of its own

# The tree stage's session holds the SDC of placement with the flow SDC read
# again on top, and there the crossings between fh_clk and the scan leg of
# the core clock were timed as ordinary paths. A new session reads the flow
# SDC once, with the tree built.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(RESULTS_DIR)/4_cts.odb
puts "tree repair done"
