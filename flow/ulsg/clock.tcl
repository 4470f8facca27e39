# After the clock tree: delay buffers out, macros, divider and scan legs in, then hold repair

set block [ulsg::block]
set buffer_master [[ord::get_db] findMaster $ulsg::macro_clock_buffer]

proc ulsg::distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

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

# Buffers of the core tree
# The tree is walked from the mux output through every buffer, the repair
# buffers on the trunk too, so the fh_clk and cfg_clk trees never feed a macro.
set core_root [[[$block findInst clock_mux.combine] findITerm Y] getNet]
set tree_depth [dict create]
set nets [list $core_root 0]
set leaf_depth 0
while { [llength $nets] > 0 } {
  lassign $nets net depth
  set nets [lrange $nets 2 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output != "NULL" } {
      dict set tree_depth $inst $depth
      set leaf_depth [expr { max($leaf_depth, $depth) }]
      lappend nets $output [expr { $depth + 1 }]
    }
  }
}
if { [dict size $tree_depth] == 0 } {
  utl::error FLW 905 "No clock tree buffer below clock_mux.combine/Y."
}

# The macro buffer and its 84 um of wire take about three tree levels, so
# the macro is fed from a net three levels above the leaf buffers.
set tap_depth [expr { max(0, $leaf_depth - 3) }]
set tree_buffers {}
dict for {inst depth} $tree_depth {
  if { $depth == $tap_depth } {
    lappend tree_buffers $inst
  }
}

# Macro clock pins
# Each macro is fed by a buffer at the outer end of its channel, beside its
# clock pin. The buffer takes its clock from the input of the tree buffer at
# the tap level nearest the channel's mouth, so the macro is not clocked later
# than the lane registers in the band.
set core [$block getCoreArea]
set macro_height [[[ord::get_db] findMaster $ulsg::macro_master] getHeight]
dict for {name net_name} $ulsg::macro_clock_nets {
  set inst [$block findInst $name]
  lassign [ulsg::macro_slot $inst] set bank
  lassign [ulsg::channel $bank] x_low x_high
  set channel_x [ulsg::dbu [expr { ($x_low + $x_high) / 2 }]]
  if { $set == 0 } {
    set mouth [list $channel_x [expr { [$core yMax] - $macro_height }]]
    set outer [list $channel_x [expr { [$core yMax] - [ulsg::dbu 1.0] }]]
  } else {
    set mouth [list $channel_x [expr { [$core yMin] + $macro_height }]]
    set outer [list $channel_x [expr { [$core yMin] + [ulsg::dbu 1.0] }]]
  }

  set source [$block findNet $net_name]
  set best -1
  foreach tree_buffer $tree_buffers {
    set input [[$tree_buffer findITerm A] getNet]
    if { $input == "NULL" } {
      continue
    }
    set distance [ulsg::distance [$tree_buffer getLocation] $mouth]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set source $input
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "macro_clkbuf_$bank\_$set"]
  set net [odb::dbNet_create $block "macro_clk_$bank\_$set"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation {*}$outer
  $buffer setPlacementStatus PLACED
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

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delay_per_buffer 30.0
set core_depth [ulsg::tree_depth clock_mux.combine core_clk]
foreach {mux clock} {clock_div2.test_mux cfg_clk fh_clock_mux fh_clk} {
  set lack [expr { $core_depth - [ulsg::tree_depth $mux.combine $clock] }]
  set count [expr { int($lack / $delay_per_buffer) }]
  puts [format "%s: tree %.1f ps shallower than the core tree, %d scan leg buffers" $mux $lack $count]
  set gate_clock [[$block findInst $mux.scan_gate.gate] findITerm CLK]
  set net [$gate_clock getNet]
  lassign [[$block findInst $mux.scan_gate.gate] getLocation] x y
  $gate_clock disconnect
  for { set i 0 } { $i < $count } { incr i } {
    set buffer [odb::dbInst_create $block $delay_master "scan_leg_[string map {. _} $mux]_$i"]
    set output [odb::dbNet_create $block "scan_leg_[string map {. _} $mux]_net_$i"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $gate_clock connect $net
}
global_connect
