# Start and verdict shared by the clock tree and clock slew checks

source $::env(SCRIPTS_DIR)/util.tcl

set failures {}
set report_only [expr { [info exists ::env(CLOCK_TREE_REPORT_ONLY)] && $::env(CLOCK_TREE_REPORT_ONLY) == 1 }]

proc give_up { message } {
  puts "FAIL $message"
  puts "clock tree check failed"
  exit 1
}

# Each mode runs in a session of its own, because a second SDC would add to
# the first one's case analysis.
set mode $::env(CLOCK_TREE_MODE)
if { $mode ni {fr2 fr1} } {
  give_up "$mode is not a functional mode"
}
set database $::env(CLOCK_TREE_ODB)
if { ![file readable $database] } {
  give_up "cannot read $database"
}

# Liberty
# The flow has no typical corner, so its list is made here. The SRAM's
# Liberty is typical only, and the slow corner reads it too.
if { $corner == "typical" } {
  set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
}
set ::env(CORNERS) $corner
# The flow's Liberty reader unsets corner
set check_corner $corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $database
source $::env(LAYER_PARASITICS_FILE)
puts "database $database"
set block [ord::get_db_block]

# Mode constraints
# with_output_to_variable runs its body in a scope of its own, so the path
# is global. A warning here means a constraint that matched nothing, and the
# figures would then be measured against the wrong clocks.
set ::clock_tree_built 1
set ::sdc [file join $::env(ULSG_ROOT) constraints $mode.sdc]
if { [catch { with_output_to_variable sdc_log { read_sdc $::sdc } } message] } {
  give_up "cannot read $::sdc: $message"
}
foreach line [split $sdc_log "\n"] {
  if { [regexp {^\[(WARNING|ERROR) STA-|^Error} $line] } {
    puts "FAIL SDC: $line"
    set sdc_failed 1
  }
}
if { [info exists sdc_failed] } {
  give_up "$::sdc does not read cleanly"
}
if { [llength [all_clocks]] == 0 } {
  give_up "no clock defined after reading $::sdc"
}
set_propagated_clock [all_clocks]

# Parasitics
# Unless CLOCK_TREE_PARASITICS names them, a database whose clock nets have
# wires is extracted and any other is estimated from placement.
set parasitics ""
if { [info exists ::env(CLOCK_TREE_PARASITICS)] } {
  set parasitics $::env(CLOCK_TREE_PARASITICS)
}
if { $parasitics == "" } {
  set parasitics placement
  foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" } {
      set parasitics extracted
      break
    }
  }
}
switch $parasitics {
  extracted {
    # The extraction reaches the timer only through a SPEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) clock_tree_${mode}_$check_corner.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    # The annotation report is empty when every driver has parasitics
    set annotation [with_output_to_variable report_parasitic_annotation]
    foreach line [split $annotation "\n"] {
      if { [string trim $line] == "" || [regexp {^Found 0 (partially )?unannotated drivers} $line] } {
        continue
      }
      give_up "drivers without extracted parasitics: $line"
    }
  }
  global_route {
    # Without guides the estimate stops with EST-0005 and no verdict, so the
    # routes are asked for first. This also loads the guides.
    if { ![grt::have_routes] } {
      give_up "$database has no global routes"
    }
    estimate_parasitics -global_routing
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    give_up "CLOCK_TREE_PARASITICS is extracted, placement or global_route, not $parasitics"
  }
}

# A figure against its limit and aim: print_margin "core insertion" 349.7 {limit 350 aim 340}
proc print_margin { figure value bounds } {
  set parts {}
  foreach {name bound} $bounds {
    set gap [expr { $bound - $value }]
    lappend parts [format "%s %g (%.1f %s)" $name $bound [expr { abs($gap) }] [expr { $gap < 0 ? "over" : "inside" }]]
  }
  puts [format "%s %.1f ps: %s" $figure $value [join $parts ", "]]
}

# Verdict
# In report mode the flow goes on past a missed limit, so the run ends with
# exit 0 once every figure is printed. A check that cannot run still fails.
proc finish { } {
  global failures mode report_only
  foreach failure $failures {
    puts "FAIL $mode: $failure"
  }
  if { [llength $failures] > 0 } {
    puts "[llength $failures] clock tree checks failed"
    puts "clock tree check failed"
  } else {
    puts "clock tree check passed"
  }
  if { $report_only } {
    puts "clock tree report written"
    exit 0
  }
  exit [expr { [llength $failures] > 0 }]
}
