# Clock structure ahead of the tree builder

set block [ulsg::block]
set db [ord::get_db]

# The tree builder would give the macros a tree of their own and clock them
# far from their lane registers, so their clock pins are taken off the net
# here and fed by a trunk of their own once the tree is built.
namespace eval ulsg {
  variable divider_register {clock_div2.divided$_DFF_PN0_}
  variable divider_clock_net ""
}
foreach inst [ulsg::macros] {
  [$inst findITerm clk] disconnect
}

# The divider would otherwise become a leaf of the core tree, and cfg_clk
# would start after the whole core insertion. It is joined to the mux output
# again after the tree.
set divider_pin [[$block findInst $ulsg::divider_register] findITerm CLK]
set ulsg::divider_clock_net [[$divider_pin getNet] getName]
$divider_pin disconnect

# SLVT clock path
# The larger cells no longer fit the fixed slots of the floorplan, so these
# cells are legalized with the tree's buffers. The divider's QN reaches its
# clock buffer through an inverter.
foreach iterm [[[[$block findInst clock_div2.buffer] findITerm A] getNet] getITerms] {
  if { [$iterm isOutputSignal] } {
    set divider_inverter [[$iterm getInst] getName]
  }
}
foreach {name master} [list \
  clock_mux.fr2_gate.gate ICGx1_ASAP7_75t_SL \
  clock_mux.fr1_gate.gate ICGx1_ASAP7_75t_SL \
  clock_mux.scan_gate.gate ICGx1_ASAP7_75t_SL \
  clock_mux.combine OR3x4_ASAP7_75t_SL \
  $ulsg::divider_register DFFASRHQNx1_ASAP7_75t_SL \
  $divider_inverter INVx2_ASAP7_75t_SL \
  clock_div2.buffer BUFx4_ASAP7_75t_SL \
  clock_div2.test_mux.functional_gate.gate ICGx1_ASAP7_75t_SL \
  clock_div2.test_mux.scan_gate.gate ICGx1_ASAP7_75t_SL \
  clock_div2.test_mux.combine OR2x6_ASAP7_75t_SL] {
  set inst [$block findInst $name]
  $inst swapMaster [$db findMaster $master]
  $inst setPlacementStatus PLACED
}

proc ulsg::clock_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ulsg::move_pins { pins net } {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

proc ulsg::centre { pins } {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set count [llength $pins]
  return [list [expr { round($x / $count) }] [expr { round($y / $count) }]]
}

# Clock routing
# Nets between clock buffers are routed on M6 and M7, whose resistance is
# about 12 ohm/um against 19 on M5 and 46 on M2. The global router takes this
# range only for clock nets without a register clock pin, so the leaves stay
# on the lower layers.
set_routing_layers -clock M6-M7

# Straps
# A buffer on a trunk net whose input pin lies under an M6 strap and beside
# an M7 strap cannot be reached on M6 and M7, and global routing then drops
# the trunk rule from its net (GRT-0273) after 30 congestion iterations, as
# it did on three level-2 nets in run 015. Each such buffer is moved clear
# of both straps before legalisation.
proc ulsg::strap_spans { layer_name margin } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set across [expr { [$layer getDirection] == "HORIZONTAL" ? {yMin yMax} : {xMin xMax} }]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ulsg::block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name } {
          continue
        }
        lassign $across low high
        lappend spans [list [expr { [$box $low] - $margin }] [expr { [$box $high] + $margin }]]
      }
    }
  }
  # Overlapping spans merge into one
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if { $merged != {} && $low <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max($high, [lindex $merged end 1]) }]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# The spans across each layer's direction that a buffer's input pin keeps
# clear of: 1.0 um beside an M7 strap, 0.4 um beside an M6 strap
set ulsg::m6_straps [ulsg::strap_spans M6 [ulsg::dbu 0.4]]
set ulsg::m7_straps [ulsg::strap_spans M7 [ulsg::dbu 1.0]]

# A coordinate inside a span moves to the span's nearer end
proc ulsg::clear_of { value spans } {
  foreach span $spans {
    lassign $span low high
    if { $value > $low && $value < $high } {
      return [expr { $value - $low < $high - $value ? $low : $high }]
    }
  }
  return $value
}

proc ulsg::clock_buffer_clear { name master x y input } {
  set pin [lindex [[[[ord::get_db] findMaster $master] findMTerm A] getMPins] 0]
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { [ulsg::clear_of [expr { $x + $pin_x }] $ulsg::m7_straps] - $pin_x }]
  set y [expr { [ulsg::clear_of [expr { $y + $pin_y }] $ulsg::m6_straps] - $pin_y }]
  return [ulsg::clock_buffer $name $master $x $y $input]
}

# Core trunk
# The first buffer stands beside the mux and drives the trunk to the centre
# of the tree's first level, where the second one starts the tree.
set mux [$block findInst clock_mux.combine]
lassign [$mux getLocation] mux_x mux_y
set core_net [[$mux findITerm Y] getNet]
set core_pins [ulsg::clock_pins $core_net]
set channel_x ""
for { set column 0 } { $column < $ulsg::banks } { incr column } {
  lassign [ulsg::channel $column] x_low x_high
  if { [ulsg::um $mux_x] >= $x_low && [ulsg::um $mux_x] <= $x_high } {
    set channel_x [ulsg::channel_centre $column]
  }
}
if { $channel_x == "" } {
  utl::error FLW 907 "clock_mux.combine is not in a macro channel."
}

# Core tree
# The tree builder gave the core eight levels and 516 ps of insertion, so the
# core tree is built here. Each level splits every group of registers into
# equal halves, across x or y, until it has its fan-out. Its leaves, about
# 560, take up to 34 registers each and stand at their registers' centroid.
set ulsg::leaf_span_um 45.0
set core_tree_levels {
  4 BUFx24_ASAP7_75t_SL
  8 BUFx24_ASAP7_75t_SL
  16 BUFx16f_ASAP7_75t_SL
}

# Span of a list of {pin x y} points: half the perimeter of their box
proc ulsg::point_span { points } {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# A group is halved along the axis whose halves span less. Halving across
# the longer side of the group's box let one register at the far end of a
# macro channel, 80 um off the band, turn the first split of the west half
# from x to y in run 019, and its two level-1 nets then spanned the half's
# whole width.
proc ulsg::split { pins parts } {
  if { $parts <= 1 } {
    return [list $pins]
  }
  set points {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set half [expr { [llength $points] / 2 }]
  set best_span ""
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $points]
    set low [lrange $sorted 0 [expr { $half - 1 }]]
    set high [lrange $sorted $half end]
    set span [expr { max([ulsg::point_span $low], [ulsg::point_span $high]) }]
    if { $best_span == "" || $span < $best_span } {
      set best_span $span
      set halves [list $low $high]
    }
  }
  return [concat {*}[lmap group $halves {
    ulsg::split [lmap point $group { lindex $point 0 }] [expr { $parts / 2 }]
  }]]
}

proc ulsg::group_span { pins } {
  set xs {}
  set ys {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [ulsg::um [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
}

# Leaf groups
# Halving by count leaves the groups in the macro channels and at the band's
# edges long and thin, and their leaf nets broke the clock slew limit in
# run 011. A leaf group is halved again until its registers span no more
# than leaf_span_um (half the perimeter of their box).
proc ulsg::leaf_groups { pins } {
  variable leaf_span_um
  if { [llength $pins] < 8 || [ulsg::group_span $pins] <= $leaf_span_um } {
    return [list $pins]
  }
  lassign [ulsg::split $pins 2] low high
  return [concat [ulsg::leaf_groups $low] [ulsg::leaf_groups $high]]
}

proc ulsg::box_centre { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}

# Tree plan
# Each group is {x y children}: the next level's groups, or the registers'
# clock pins at the leaves. The groups are planned from the leaves up, so
# that every buffer stands at the centre of the box of what it drives and
# its farthest load is as near as the loads' placement allows. A level-2
# buffer at its registers' centroid left one leaf 37 um away in run 015.

# The leaf groups of a last-level buffer's registers
proc ulsg::leaves { pins fanout } {
  return [concat {*}[lmap group [ulsg::split $pins $fanout] { ulsg::leaf_groups $group }]]
}

# A leaf buffer stands at its registers' centroid
proc ulsg::leaf_plan { leaves } {
  return [lmap leaf $leaves { concat [ulsg::centre $leaf] [list $leaf] }]
}

# A buffer above the leaves stands at the centre of its children's box
proc ulsg::node_plan { children } {
  return [concat [ulsg::box_centre [lmap child $children { lrange $child 0 1 }]] [list $children]]
}

proc ulsg::plan_tree { pins levels } {
  set fanout [lindex $levels 0]
  if { [llength $levels] == 2 } {
    return [ulsg::leaf_plan [ulsg::leaves $pins $fanout]]
  }
  set plan {}
  foreach group [ulsg::split $pins $fanout] {
    if { [llength $levels] > 4 } {
      lappend plan [ulsg::node_plan [ulsg::plan_tree $group [lrange $levels 2 end]]]
      continue
    }
    # A last-level buffer whose registers are spread gets more leaves than
    # its fan-out, and with 21 leaves one was 10 ps later than the rest of
    # its level in run 015. Such a group is halved into two buffers.
    set leaf_fanout [lindex $levels 2]
    set leaves [ulsg::leaves $group $leaf_fanout]
    if { [llength $leaves] <= $leaf_fanout } {
      lappend plan [ulsg::node_plan [ulsg::leaf_plan $leaves]]
      continue
    }
    foreach half [ulsg::split $group 2] {
      lappend plan [ulsg::node_plan [ulsg::leaf_plan [ulsg::leaves $half $leaf_fanout]]]
    }
  }
  return $plan
}

proc ulsg::build_tree { plan source levels path } {
  set master [lindex $levels 1]
  set index 0
  foreach group $plan {
    lassign $group x y children
    set output [ulsg::clock_buffer_clear core_tree_${path}_$index $master $x $y $source]
    if { [llength $levels] > 2 } {
      lappend ulsg::trunk_nets $output
      ulsg::build_tree $children $output [lrange $levels 2 end] ${path}_$index
    } else {
      ulsg::move_pins $children $output
    }
    incr index
  }
}

set plan [ulsg::plan_tree $core_pins $core_tree_levels]
lassign [ulsg::box_centre [lmap group $plan { lrange $group 0 1 }]] centre_x centre_y
set trunk_master BUFx24_ASAP7_75t_SL
set trunk [ulsg::clock_buffer core_trunk_0 $trunk_master $channel_x $mux_y $core_net]
set trunk_end [ulsg::clock_buffer_clear core_trunk_1 $trunk_master $centre_x $centre_y $trunk]
set ulsg::trunk_nets [list $trunk $trunk_end]
ulsg::build_tree $plan $trunk_end $core_tree_levels 0

# Trunk rule
# The trunk and the first two tree levels are routed on M6 and M7 at the
# minimum width and twice the spacing. The deck's width rule on M6 and M7
# (M6.W.3, M7.W.3) forbids a width that is an even multiple of the minimum,
# so double width breaks it. Three times the width passed the deck, but put
# the fr2 core insertion 4.1 ps above double width's (354.0 against 349.9 ps
# in run 013). Taken as the cause, not measured apart: the extracted
# capacitance grows with the width about as fast as the resistance falls,
# so a wider wire mostly loads the buffers more. The doubled spacing keeps
# the coupling capacitance down.
create_ndr -name clock_trunk -width {M1:Pad *1} -spacing {M6:M7 *2}
foreach net $ulsg::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Trunks of the small trees
# A mux's clock pins move to a buffer at their centre, which a buffer beside
# the mux drives. The fh_clk mux sits at the south edge, about 190 um from
# the centre of its registers, and its OR2x2 cannot drive that wire. The
# builder moves the driver of its root net to the root of its tree, so both
# trunks have two buffers. The cfg_clk mux output also drives the cfg_clk_out
# port, which stays ahead of the trunk.
proc ulsg::mux_trunk { prefix master mux_name } {
  set mux [[ulsg::block] findInst $mux_name]
  set net [[$mux findITerm Y] getNet]
  set pins [ulsg::clock_pins $net]
  set trunk [ulsg::clock_buffer ${prefix}_0 $master {*}[$mux getLocation] $net]
  set root [ulsg::clock_buffer_clear ${prefix}_1 $master {*}[ulsg::centre $pins] $trunk]
  ulsg::move_pins $pins $root
  return [list $trunk $root]
}

lassign [ulsg::mux_trunk cfg_trunk BUFx16f_ASAP7_75t_SL clock_div2.test_mux.combine] cfg_trunk cfg_root
lassign [ulsg::mux_trunk fh_trunk BUFx16f_ASAP7_75t_SL fh_clock_mux.combine] fh_trunk fh_root
assign_ndr -ndr clock_trunk -net [$fh_trunk getName]

# Tree builder roots
# The builder builds only the cfg_clk and fh_clk trees, below the nets named
# here. Without the list it would buffer the core trunk and tree again.
set ::env(CTS_ARGS) [concat [list -clk_nets [list [$cfg_root getName] [$fh_root getName]]] $::env(CTS_ARGS)]
