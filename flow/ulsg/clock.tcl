# After the clock tree: delay buffers out, macros and divider in, scan legs padded

set block [ulsg::block]

# Delay buffers
# The builder pads whole trees to the latest tree of the same clock: the mux
# synchronisers up to the core tree, and the trees that scan_clk reaches up
# to each other. That breaks the mux's gate enables and the insertion budget,
# so every delay buffer is taken out again and its loads joined to its input.
set delay_buffers {}
foreach inst [$block getInsts] {
  if { [string match delaybuf_* [$inst getName]] } {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
puts "Removed [llength $delay_buffers] delay buffers."

# Macro trunk
# The macros' clock pins lie 84 um beyond the band, further from the mux than
# any register, so their trunk starts on the mux output beside the first core
# trunk buffer. The south row is nearer the mux, and its row buffer drives two
# more at the row's quarter points to keep its macros level with the north row's.
set core [$block getCoreArea]
set mux_net [[[$block findInst clock_mux.combine] findITerm Y] getNet]
set mux_y [lindex [[$block findInst clock_mux.combine] getLocation] 1]
set near_set [expr { 2 * $mux_y < [$core yMin] + [$core yMax] ? 1 : 0 }]
set row_master BUFx24_ASAP7_75t_SL
set macro_trunk [ulsg::clock_buffer macro_trunk $row_master {*}[[$block findInst core_trunk_0] getLocation] $mux_net]

set west_x [ulsg::channel_centre 0]
set east_x [ulsg::channel_centre [expr { $ulsg::banks - 1 }]]
set centre_x [expr { ($west_x + $east_x) / 2 }]
set row_feeds [dict create]
lassign [ulsg::band] band_bottom band_top
set edges [dict create 0 $band_top 1 $band_bottom]
dict for {set edge} $edges {
  set row [ulsg::clock_buffer macro_row_$set $row_master $centre_x $edge $macro_trunk]
  if { $set == $near_set } {
    set quarters [list [expr { ($west_x + $centre_x) / 2 }] [expr { ($centre_x + $east_x) / 2 }]]
    foreach x $quarters side {west east} {
      dict lappend row_feeds $set [list $x [ulsg::clock_buffer macro_row_${set}_$side $row_master $x $edge $row]]
    }
  } else {
    dict lappend row_feeds $set [list $centre_x $row]
  }
}

# Macro clock pins
# Each macro has a buffer at its channel's mouth and one at the outer end
# beside the clock pin. The 84 um of channel wire would take about 20 ps
# more with the macro's 25 fF pin at its end.
set outer_ends [dict create 0 [expr { [$core yMax] - [ulsg::dbu 1.0] }] 1 [expr { [$core yMin] + [ulsg::dbu 1.0] }]]
foreach inst [ulsg::macros] {
  lassign [ulsg::macro_slot $inst] set bank
  set x [ulsg::channel_centre $bank]
  set gap ""
  foreach feed [dict get $row_feeds $set] {
    lassign $feed feed_x feed_net
    if { $gap == "" || abs($feed_x - $x) < $gap } {
      set gap [expr { abs($feed_x - $x) }]
      set source $feed_net
    }
  }
  set mouth [ulsg::clock_buffer macro_mouth_${bank}_$set BUFx12_ASAP7_75t_SL $x [dict get $edges $set] $source]
  set outer [ulsg::clock_buffer macro_outer_${bank}_$set BUFx16f_ASAP7_75t_SL $x [dict get $outer_ends $set] $mouth]
  [$inst findITerm clk] connect $outer
}

# cfg_clk divider
# The divider takes the core clock at the mux output, ahead of the tree.
set divider [$block findInst $ulsg::divider_register]
[$divider findITerm CLK] connect [$block findNet $ulsg::divider_clock_net]

global_connect
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Timing with the tree
# The SDC is read again with the tree built, so that the port budgets count
# from the clocks' mean arrival and the core clock is declared at the mux.
set ::clock_tree_built 1
read_sdc $::env(ULSG_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan legs of the small trees
# In shift, scan_clk reaches the cfg_clk and fh_clk registers through their
# own short trees and the core registers through the deep core tree, so the
# small trees are early and hold repair would pad their data paths into the
# core, which costs those paths their setup in the mission modes. The scan
# leg of each small tree is delayed instead, by the depth it lacks, which
# leaves the mission clocks as they are.
proc ulsg::mean_arrival { pins } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 906 "No clock arrival at the sinks."
  }
  return [expr { $total / $count }]
}

proc ulsg::tree_depth { root clock } {
  set start [get_property [get_pins $root/Y] arrival_max_rise]
  return [expr { [ulsg::mean_arrival [all_registers -clock [get_clocks $clock] -clock_pins]] - $start }]
}

set delay_per_buffer 30.0
set core_depth [ulsg::tree_depth clock_mux.combine core_clk]
foreach {mux clock} {clock_div2.test_mux cfg_clk fh_clock_mux fh_clk} {
  set lack [expr { $core_depth - [ulsg::tree_depth $mux.combine $clock] }]
  set count [expr { int($lack / $delay_per_buffer) }]
  puts [format "%s: tree %.1f ps shallower than the core tree, %d scan leg buffers" $mux $lack $count]
  set gate [$block findInst $mux.scan_gate.gate]
  set gate_clock [$gate findITerm CLK]
  set net [$gate_clock getNet]
  $gate_clock disconnect
  for { set i 0 } { $i < $count } { incr i } {
    set net [ulsg::clock_buffer scan_leg_[string map {. _} $mux]_$i BUFx2_ASAP7_75t_R {*}[$gate getLocation] $net]
  }
  $gate_clock connect $net
}

# Legalize the buffers placed here
detailed_placement
check_placement
global_connect
