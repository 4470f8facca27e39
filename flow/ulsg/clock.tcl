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

# Spread builder leaves
# The builder groups cfg_clk and fh_clk registers under a leaf by their place
# in its tree, not only by distance. In run 021 two cfg_clk leaves spanned 88
# and 91 um, and one of them reached 69.5 ps of clock slew at TT, where the
# builder's own clusters span up to 52 um at 26 ps. A leaf whose registers
# span more than one and a half core leaves is cut at the widest gap between
# its registers, across x or y, and its parts again until none spans more.
# The part nearest the leaf stays on it, and every other part gets a buffer
# of the leaf's cell at its centroid, on the same input. Halves of equal
# count cannot part one outlying register from its neighbours: in run 024 a
# cfg_clk register beside the AXI4-Lite pins shared its half with three
# registers 93 um north of it, and read 80.3 ps routed.
proc ulsg::gap_groups { pins limit } {
  if { [llength $pins] < 2 || [ulsg::group_span $pins] <= $limit } {
    return [list $pins]
  }
  set points {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set widest -1
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $points]
    for { set i 1 } { $i < [llength $sorted] } { incr i } {
      set gap [expr { [lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis] }]
      if { $gap > $widest } {
        set widest $gap
        set parts [list [lrange $sorted 0 $i-1] [lrange $sorted $i end]]
      }
    }
  }
  return [concat {*}[lmap part $parts {
    ulsg::gap_groups [lmap point $part { lindex $point 0 }] $limit
  }]]
}

set spread_leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    set pins [ulsg::clock_pins [[$inst findITerm Y] getNet]]
    if { [llength $pins] > 1 && [ulsg::group_span $pins] > 1.5 * $ulsg::leaf_span_um } {
      lappend spread_leaves [list $inst $pins]
    }
  }
}
set part_buffers 0
foreach leaf $spread_leaves {
  lassign $leaf inst pins
  lassign [$inst getLocation] leaf_x leaf_y
  set parts [ulsg::gap_groups $pins [expr { 1.5 * $ulsg::leaf_span_um }]]
  set nearest -1
  set index 0
  foreach part $parts {
    lassign [ulsg::centre $part] x y
    set distance [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
    if { $nearest < 0 || $distance < $nearest_distance } {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  set input [[$inst findITerm A] getNet]
  set suffix _far
  set index 0
  foreach part $parts {
    if { $index != $nearest } {
      set net [ulsg::clock_buffer_clear [$inst getName]$suffix [[$inst getMaster] getName] {*}[ulsg::centre $part] $input]
      ulsg::move_pins $part $net
      set suffix _far_[incr part_buffers]
    }
    incr index
  }
}
puts "Parted [llength $spread_leaves] spread builder leaves."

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

# The trunk and row nets run up to 220 um on M6 and M7 and take the core
# trunk's rule. On plain wire global route put the macros 47 to 94 ps later
# than the placement estimate.
foreach name [list macro_trunk macro_row_0 macro_row_1 macro_row_${near_set}_west macro_row_${near_set}_east] {
  assign_ndr -ndr clock_trunk -net [[[[$block findInst $name] findITerm Y] getNet] getName]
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

# Macro clock arrival
# The trunk leaves the macros 4 to 45 ps ahead of the earliest core register,
# and all of that lead is core skew. Each macro's mouth and outer buffers take
# the slowest pair below whose delay (slow corner, placement parasitics)
# keeps the macro 7 ps ahead of that register, and so ahead of its lane
# registers. With the tree of run 015, routing clocked three macros up to
# 6.9 ps later and the earliest register 2.3 ps later than placement
# estimates, which put them 0.1 to 2.2 ps after their lane registers. A
# mouth at the far end of a row feed slows more than its entry says, so a
# macro past the target steps back down a pair.
proc ulsg::macro_arrival { inst } {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"] arrival_max_rise]
}

# Clock arrivals at the sinks that have one
proc ulsg::arrivals { pins } {
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      lappend found $arrival
    }
  }
  if { $found == {} } {
    utl::error FLW 906 "No clock arrival at the sinks."
  }
  return $found
}

set register_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] != $ulsg::macro_master && ![string match clock_div2.* [get_full_name $cell]] } {
    lappend register_pins $pin
  }
}
set macro_target [expr { [tcl::mathfunc::min {*}[ulsg::arrivals $register_pins]] - 7.0 }]

set macro_pairs {
  {0.0 BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  {7.0 BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_L}
  {10.0 BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
  {14.0 BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  {18.0 BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_R}
  {25.0 BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_R}
  {27.0 BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_R}
  {34.0 BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
  {38.0 BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
  {47.0 BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_R}
}

proc ulsg::set_macro_pair { inst pair } {
  lassign [ulsg::macro_slot $inst] set bank
  lassign $pair delay mouth outer
  [[ulsg::block] findInst macro_mouth_${bank}_$set] swapMaster [[ord::get_db] findMaster $mouth]
  [[ulsg::block] findInst macro_outer_${bank}_$set] swapMaster [[ord::get_db] findMaster $outer]
}

# A swap drops the parasitics of the buffer's nets, and a mouth shares its
# input net with the rest of its row, so every macro is timed before any
# buffer is swapped.
set macro_start [dict create]
foreach inst [ulsg::macros] {
  dict set macro_start [$inst getName] [ulsg::macro_arrival $inst]
}
set macro_pair [dict create]
foreach inst [ulsg::macros] {
  set arrival [dict get $macro_start [$inst getName]]
  set index 0
  while { $index + 1 < [llength $macro_pairs] && $arrival + [lindex $macro_pairs [expr { $index + 1 }] 0] <= $macro_target } {
    incr index
  }
  dict set macro_pair [$inst getName] $index
  ulsg::set_macro_pair $inst [lindex $macro_pairs $index]
}
estimate_parasitics -placement

for { set pass 0 } { $pass < 4 } { incr pass } {
  set late {}
  foreach inst [ulsg::macros] {
    if { [dict get $macro_pair [$inst getName]] > 0 && [ulsg::macro_arrival $inst] > $macro_target } {
      lappend late $inst
    }
  }
  if { $late == {} } {
    break
  }
  foreach inst $late {
    dict incr macro_pair [$inst getName] -1
    ulsg::set_macro_pair $inst [lindex $macro_pairs [dict get $macro_pair [$inst getName]]]
  }
  estimate_parasitics -placement
}

puts [format "Macro clock target %.1f ps, 7 ps ahead of the earliest core register" $macro_target]
foreach inst [ulsg::macros] {
  lassign [ulsg::macro_slot $inst] set bank
  set mouth [[[ulsg::block] findInst macro_mouth_${bank}_$set] getMaster]
  set outer [[[ulsg::block] findInst macro_outer_${bank}_$set] getMaster]
  puts [format "%s: %.1f ps to %.1f ps, mouth %s, outer %s" [$inst getName] \
    [dict get $macro_start [$inst getName]] [ulsg::macro_arrival $inst] [$mouth getName] [$outer getName]]
}

# Scan legs of the small trees
# In shift, scan_clk reaches the cfg_clk and fh_clk registers through their
# own short trees and the core registers through the deep core tree, so the
# small trees are early and hold repair would pad their data paths into the
# core, which costs those paths their setup in the mission modes. The scan
# leg of each small tree is delayed instead, by the depth it lacks, which
# leaves the mission clocks as they are.
proc ulsg::mean_arrival { pins } {
  set found [ulsg::arrivals $pins]
  return [expr { [tcl::mathop::+ 0.0 {*}$found] / [llength $found] }]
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
source $::env(ULSG_FLOW)/scan_order.tcl
