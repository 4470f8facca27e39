# Timing ECO on the routed database

# With both corners loaded, cfg_clk takes the slow corner's latency up to its
# divider at the fast corner too, so setup is repaired at the slow corner and
# hold at the fast one, as after the tree. The first two edits repair slew,
# capacitance and fanout (repair_design) at the slow and at the fast corner.
# Each edit reads the constraints of one sign-off mode (ECO_SDC), or the flow
# SDC where ECO_SDC is empty. The stage runs its edits one after another
# without routing, routes once, and reports every mode at both corners before
# and after the route. Each phase (ECO_PHASE: edit, route or report) runs in
# a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ULSG_FLOW)/report.tcl
source $::env(ULSG_FLOW)/guides.tcl

# Signal nets of two or more pins without wires
proc ulsg::unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr count
    }
  }
  return $count
}

# Changed nets of the edits whose change files are named in NAMES
proc ulsg::changed_count { names } {
  set count 0
  foreach name $names {
    set changes [open $::env(RESULTS_DIR)/$name]
    set edit_count [string trim [read $changes]]
    close $changes
    if { ![string is integer -strict $edit_count] } {
      utl::error FLW 926 "$name holds no count of changed nets."
    }
    puts "ECO: $name: $edit_count changed nets"
    incr count $edit_count
  }
  return $count
}

# Vt swaps onto the routed database
# A timing session's resizer takes the wires off every net of a cell that it
# swaps (run 024: 135 nets of 35 cells, found open by the sign-off's LVS). The
# swaps that the swap phase chose are therefore made again here, in a session
# that reads only the routed database, where a swap keeps every wire.
if { [env_var_equals ECO_SWAP_APPLY 1] } {
  read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
  set block [ord::get_db_block]
  set list [open $::env(RESULTS_DIR)/$::env(ECO_SWAP_LIST)]
  set swaps [read $list]
  close $list
  foreach {name master} $swaps {
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if { $inst == "NULL" || $cell == "NULL" } {
      utl::error FLW 936 "Vt swap of $name to $master: no such cell or master."
    }
    $inst swapMaster $cell
  }
  set open [ulsg::unrouted_nets]
  if { $open > 0 } {
    utl::error FLW 937 "$open nets have no wires after the Vt swaps."
  }
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  puts "eco swaps applied: [expr { [llength $swaps] / 2 }] cells, no net without wires"
  exit
}

# Extraction
# Extraction reorders the wires that it reads and leaves broken nets, which
# stop the detailed route (DRT-0206). A database is therefore extracted in a
# session of its own, which reads only the database. Nets that an edit left
# unrouted have no wires and are not in the SPEF.
if { [env_var_equals ECO_EXTRACT_ONLY 1] } {
  read_db $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_SPEF)
  exit
}

# Fill and write the routed database
proc ulsg::write_output {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if { ![design_is_routed] } {
    utl::error FLW 920 "The ECO left nets unrouted."
  }
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
}

# Routing session
# The detailed route runs in a session of its own, so that the router has
# the memory to itself.
set stem [file rootname [expr { [info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : {} }]]

# The whole block is routed again from its guides
# Every net except the supplies loses its wires, and the router routes the
# block as it did the first time, from the guides of the repair at global
# route and, for the nets that the edits changed, of the edits' own
# incremental routes. Two ways of routing only the changed nets among the
# old wires failed in run 016 and run 017:
# - On the router's own schedule (7-cell windows, 14 threads) the route
#   stopped with DRT-1231 ("Pin ... does not have access point") on the
#   scan-enable or scan input of a flop that no edit had touched, a
#   different pin in each attempt. The router raises it when none of a
#   pin's access points lies inside the window being routed; on a net that
#   still has wires it takes the pins from where the old wires end, and
#   the pin access of this session need not put an access point there. Run
#   016 stopped three times, run 017 in its first pass.
# - In single passes at 5-cell windows, to keep a batch's memory down, the
#   first pass had not ended after 77 minutes (run 016).
# A route from guides alone takes every net's pins from its guides, as the
# block's first route does, which has not stopped with DRT-1231 on any
# build. It costs the first route's time and memory (1 h 3 min and 44.3 GB
# at 14 threads in run 016), and it moves every net's parasitics after the
# edits chose their changes on the old ones, so the Vt swaps after it take
# up what the route moves.
if { [env_var_equals ECO_ROUTE_ONLY 1] } {
  read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO: $cleared nets lose their wires"
  set arguments [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments
  ulsg::write_output
  exit
}

set ulsg::eco_script [file normalize [info script]]

proc ulsg::session { log args } {
  return [catch { exec env {*}$args {*}$::env(OPENROAD_CMD) -no_splash $::ulsg::eco_script >& $log }]
}

proc ulsg::show { log } {
  set file [open $log]
  set text [read $file]
  close $file
  puts $text
  return $text
}

proc ulsg::extract { database spef } {
  set log $::env(LOG_DIR)/[file rootname $spef]_extract.log
  if { [ulsg::session $log ECO_EXTRACT_ONLY=1 ECO_EXTRACT_DB=$database ECO_EXTRACT_SPEF=$spef] } {
    ulsg::show $log
    utl::error FLW 925 "Extraction of $database failed (see $log)."
  }
}

# Timing
# The SPEF is read ahead of the constraints, as at sign-off, because the
# port budgets count from the register nearest the mean clock arrival, which
# the constraints find when they are read. A SPEF read replaces every
# estimate, so on an edited database the estimates of the nets that the
# edits left unrouted (from their global routes) are written as a SPEF and
# added to the extracted one, which is then read.
proc ulsg::load_timing { database spef } {
  set sdc 5_route.sdc
  if { [env_var_exists_and_non_empty ECO_SDC] } {
    set sdc $::env(ECO_SDC)
  }

  # The flow's scripts and the SDC run at the top level, as in a stage
  uplevel #0 {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  read_db $::env(RESULTS_DIR)/$database
  uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
  # The global routes' estimate is also what repair uses for the nets that it
  # changes. repair_design builds its buffer trees from them too, and stops
  # (RSZ-0074) on a net whose guides miss a pin, as three nets' do on run
  # 013, so the design edit takes the placement's Steiner trees instead.
  if { ![grt::have_routes] } {
    utl::error FLW 928 "$database has no global routing guides."
  }
  set source -global_routing
  if { [env_var_equals ECO_CHECK design] } {
    set source -placement
  }
  set unrouted [ulsg::unrouted_nets]
  if { $unrouted == 0 } {
    estimate_parasitics $source
  } else {
    puts "ECO: $unrouted unrouted nets of $database estimated ($source)"
    # Sessions that report one database side by side each write their own
    set estimate $::env(RESULTS_DIR)/[file rootname $spef]_estimate_[pid].spef
    estimate_parasitics $source -spef_file $estimate
    set merged $::env(RESULTS_DIR)/[file rootname $spef]_merged_[pid].spef
    puts [exec python3 $::env(ULSG_ROOT)/scripts/merge_spef.py \
      $::env(RESULTS_DIR)/$spef $estimate $merged]
    read_spef $merged
    file delete $estimate $merged
  }
  if { $unrouted == 0 } {
    read_spef $::env(RESULTS_DIR)/$spef
  }
  uplevel #0 [list read_sdc $::env(RESULTS_DIR)/$sdc]
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

proc ulsg::report_timing { when } {
  ulsg::report_slack "$when, corner $::env(CORNERS), constraints [expr { [env_var_exists_and_non_empty ECO_SDC] ? $::env(ECO_SDC) : {5_route.sdc} }]"
  puts "slew, capacitance and fanout violations"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set phase $::env(ECO_PHASE)

proc ulsg::placement_state {} {
  set state [dict create]
  foreach inst [[ulsg::block] getInsts] {
    if { [[$inst getMaster] isCore] } {
      dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $state
}

# Edits
# An edit writes its database with fillers removed and the changed nets
# without wires, and the count of changed nets beside it.
if { $phase == "edit" } {
  if { $::env(ECO_CHECK) == "setup"
       && ![string is double -strict [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : {} }]] } {
    utl::error FLW 939 "ECO_SETUP_MARGIN is not a number of ps."
  }
  ulsg::extract $::env(ECO_INPUT) ${stem}_before.spef
  ulsg::load_timing $::env(ECO_INPUT) ${stem}_before.spef
  ulsg::report_timing "Before the $::env(ECO_CHECK) edit"

  # Repair
  # Fillers come out so that new and resized cells find room. Unchanged cells
  # are locked through legalisation, so only those cells move.
  remove_fillers
  set before [ulsg::placement_state]

  # On a routed database repair_timing builds each buffer tree from the
  # router's routes, and the router loads them from the guides only when it is
  # asked whether it has any. Started incrementally without them, it gives
  # repair_timing an empty route for every net, and setup repair can then only
  # resize (RSZ-0075) or stops on a net with many loads (RSZ-0074).
  if { ![grt::have_routes] } {
    utl::error FLW 922 "The routed database has no global routing guides."
  }
  global_route -start_incremental
  switch $::env(ECO_CHECK) {
    design {
      repair_design_helper
    }
    setup {
      # Setup is repaired to ECO_SETUP_MARGIN ps when the block is routed
      # again after the edits, which happens when an earlier edit changed a
      # net (ECO_EARLIER_CHANGES) or setup misses; a routed database that
      # meets setup and has no changed net keeps its route.
      set earlier [ulsg::changed_count $::env(ECO_EARLIER_CHANGES)]
      set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if { $earlier > 0 || $worst < 0 } {
        set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
      } else {
        set ::env(SETUP_SLACK_MARGIN) 0
      }
      puts "ECO: $earlier nets changed by the earlier edits, worst setup [format %.2f $worst] ps; setup margin $::env(SETUP_SLACK_MARGIN) ps"
      # Buffering builds each net's tree from its global route, and stops
      # with RSZ-0074 on a net whose route reaches only some of its pins
      # (run 025, at this margin, on a net with no EST-0026 warning). The
      # repair then goes on from where it stopped with Vt swaps, sizing and
      # pin swaps alone, which build no tree.
      if { [catch { repair_timing_helper -setup } message] } {
        if { ![string match *RSZ-0074* $message] } {
          error $message
        }
        puts "ECO: the setup repair stopped with RSZ-0074; it goes on with Vt swaps, sizing and pin swaps"
        repair_timing_helper -setup -sequence vt_swap,sizeup,swap
      }
    }
    hold {
      repair_timing_helper -hold
    }
    default {
      utl::error FLW 921 "ECO_CHECK is design, setup or hold, not $::env(ECO_CHECK)."
    }
  }

  set locked {}
  foreach inst [[ulsg::block] getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      lassign [dict get $before [$inst getName]] master location
      if { $master == [[$inst getMaster] getName] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets of changed cells
  # Every net on a cell that is new, resized or moved loses its wires, and
  # incremental global routing gives it new guides.
  set changed_nets [dict create]
  set changed_cells 0
  foreach inst [[ulsg::block] getInsts] {
    if { ![[$inst getMaster] isCore] } {
      continue
    }
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if { [dict exists $before $name] && [dict get $before $name] == $state } {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  puts "ECO: $changed_cells new, resized or moved cells on [dict size $changed_nets] nets"
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  # From the second edit on, the guides that the earlier edits wrote count as
  # the earlier nets' usage, and the incremental route then ends with
  # GRT-0116 on a few new nets (seen with 14 nets after 362). The detailed
  # route decides where they go, so congestion is allowed here and its
  # figures are printed.
  global_route -end_incremental -allow_congestion -verbose
  ulsg::report_timing "After the $::env(ECO_CHECK) edit, before routing"

  set changes [open $::env(RESULTS_DIR)/${stem}_changes.txt w]
  puts $changes [dict size $changed_nets]
  close $changes
  ulsg::drop_duplicate_guides
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  puts "eco edits done"
  exit
}

# Threshold-voltage swaps on the routed database
# The route of the whole block moves every net's parasitics after the edits
# chose their changes; on run 017's release build it took setup in fr2 at SS
# from +10.51 ps (the setup edit's estimate) to -3.47 ps. The three Vt
# libraries' cells have the same size, pins and obstructions and differ only
# in their implant layers (compared in their LEFs), so a Vt swap leaves every
# wire valid and the extraction unchanged, and the database needs no route
# after it. This phase repairs setup at SS with Vt swaps alone, to
# ECO_SWAP_MARGIN ps, with the constraints of ECO_SDC, and fails if any cell
# changed more than its Vt.
proc ulsg::vt_base { master } {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}

# The cells that changed since BEFORE (a placement state) changed only their
# Vt, in place; returns their count, or fails with FLW 933.
proc ulsg::check_vt_only { before } {
  set swapped 0
  foreach inst [[ulsg::block] getInsts] {
    if { ![[$inst getMaster] isCore] } {
      continue
    }
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      utl::error FLW 933 "The Vt swaps added $name."
    }
    lassign [dict get $before $name] master location
    set now [[$inst getMaster] getName]
    if { $now == $master && [$inst getLocation] == $location } {
      continue
    }
    if { [ulsg::vt_base $now] != [ulsg::vt_base $master] || [$inst getLocation] != $location } {
      utl::error FLW 933 "The Vt swaps changed $name from $master at $location to $now at [$inst getLocation]."
    }
    incr swapped
  }
  if { [dict size [ulsg::placement_state]] != [dict size $before] } {
    utl::error FLW 933 "The Vt swaps removed cells."
  }
  return $swapped
}

if { $phase == "swap" } {
  if { ![string is double -strict [expr { [info exists ::env(ECO_SWAP_MARGIN)] ? $::env(ECO_SWAP_MARGIN) : {} }]] } {
    utl::error FLW 934 "ECO_SWAP_MARGIN is not a number of ps."
  }
  ulsg::extract $::env(ECO_INPUT) ${stem}_swap.spef
  ulsg::load_timing $::env(ECO_INPUT) ${stem}_swap.spef
  ulsg::report_timing "Before the Vt swaps"
  set before [ulsg::placement_state]
  repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SWAP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_size_down \
    -skip_buffering -verbose
  set swapped [ulsg::check_vt_only $before]
  puts "ECO: $swapped cells swapped to another Vt"
  ulsg::report_timing "After the Vt swaps"
  set swaps {}
  foreach inst [[ulsg::block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
      lappend swaps $name [[$inst getMaster] getName]
    }
  }
  set list [open $::env(RESULTS_DIR)/${stem}_swaps.txt w]
  puts $list $swaps
  close $list
  set log $::env(LOG_DIR)/${stem}_apply.log
  set failed [ulsg::session $log ECO_SWAP_APPLY=1 ECO_SWAP_LIST=${stem}_swaps.txt]
  ulsg::show $log
  if { $failed } {
    utl::error FLW 938 "The Vt swaps could not be made on the routed database (see $log)."
  }
  puts "eco swap done"
  exit
}

# The Vt-swap check on a bad input
# ECO_SWAP_CHECK names the change made to one buffer of ECO_INPUT before
# ulsg::check_vt_only runs: vt (another Vt, which must pass), size (another
# drive strength) or move (one site to the right), which must fail.
# tests/eco_swap/run.sh runs all three.
if { $phase == "swap_check" } {
  uplevel #0 {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
  uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
  set before [ulsg::placement_state]
  set db [ord::get_db]
  set cell {}
  foreach inst [[ulsg::block] getInsts] {
    if { [regexp {^BUFx4_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] } {
      set cell $inst
      break
    }
  }
  if { $cell == {} } {
    utl::error FLW 935 "$::env(ECO_INPUT) has no BUFx4 to change."
  }
  set other [expr { $vt == "SL" ? "L" : "SL" }]
  switch $::env(ECO_SWAP_CHECK) {
    vt {
      $cell swapMaster [$db findMaster BUFx4_ASAP7_75t_$other]
    }
    size {
      $cell swapMaster [$db findMaster BUFx2_ASAP7_75t_$vt]
    }
    move {
      lassign [$cell getLocation] x y
      $cell setLocation [expr { $x + 54 }] $y
    }
    default {
      utl::error FLW 935 "ECO_SWAP_CHECK is vt, size or move, not $::env(ECO_SWAP_CHECK)."
    }
  }
  if { [catch { ulsg::check_vt_only $before } result] } {
    puts "swap check $::env(ECO_SWAP_CHECK): failed: $result"
  } else {
    puts "swap check $::env(ECO_SWAP_CHECK): passed, $result cell changed"
  }
  exit
}

# Routing
# One detailed route of the whole block for all the edits (see the routing
# session above), or none if the edits changed nothing.
if { $phase == "route" } {
  if { [ulsg::changed_count $::env(ECO_CHANGES)] == 0 } {
    read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
    ulsg::write_output
  } else {
    set log $::env(LOG_DIR)/${stem}_route.log
    set failed [ulsg::session $log ECO_ROUTE_ONLY=1]
    ulsg::show $log
    if { $failed } {
      utl::error FLW 923 "The ECO's detailed route failed (see $log)."
    }
  }
  puts "eco route done"
  exit
}

# Timing of one mode at one corner, with its worst paths. ECO_SPEF names the
# extraction of ECO_INPUT, made by the first report of the database.
if { $phase == "report" } {
  if { [env_var_equals ECO_EXTRACT 1] } {
    ulsg::extract $::env(ECO_INPUT) $::env(ECO_SPEF)
  }
  ulsg::load_timing $::env(ECO_INPUT) $::env(ECO_SPEF)
  ulsg::report_timing "$::env(ECO_INPUT)"
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts "eco report done"
  exit
}

utl::error FLW 927 "ECO_PHASE is edit, route, swap, swap_check or report, not $phase."
