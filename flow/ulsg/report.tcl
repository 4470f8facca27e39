# Timing summaries shared by the repair and ECO sessions

namespace eval ulsg {}

proc ulsg::report_slack { heading } {
  puts $heading
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
