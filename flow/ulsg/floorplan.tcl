# Symbol buffer macros and pin channels

set block [ulsg::block]
set core [$block getCoreArea]
set core_bottom [ulsg::um [$core yMin]]
set core_top [ulsg::um [$core yMax]]

# Macro rows
# Set A is flush with the north edge, set B near the south edge and mirrored,
# so both rows turn rd_out toward the band. Bank k of both sets is column k,
# its pin edge facing the channel west of it. The strip below set B is kept
# free of cells.
set macros [ulsg::macros]
if { [llength $macros] != 2 * $ulsg::banks } {
  utl::error FLW 902 "Found [llength $macros] $ulsg::macro_master macros, expected [expr { 2 * $ulsg::banks }]."
}

set south_rows [ulsg::south_rows]
set set_b_y [ulsg::um [ulsg::south_row_y]]
utl::info FLW 917 "South macros raised by $south_rows cell rows onto the M4 tracks."
foreach inst $macros {
  lassign [ulsg::macro_slot $inst] set bank
  set x [lindex [ulsg::channel $bank] 1]
  if { $set == 0 } {
    set y [expr { $core_top - [ulsg::um [[$inst getMaster] getHeight]] }]
    set orientation R0
  } else {
    set y $set_b_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  if { $set == 1 && $south_rows > 0 } {
    set box [$inst getBBox]
    create_blockage -region [list [ulsg::um [$box xMin]] $core_bottom [ulsg::um [$box xMax]] $set_b_y]
  }
}

# Pin channels
# Soft blockages keep the band's logic out of the channels in global
# placement, while repeaters, hold buffers, taps and the clock cells may
# still be put there.
set macro_height [ulsg::um [[[ord::get_db] findMaster $ulsg::macro_master] getHeight]]
for { set column 0 } { $column < $ulsg::banks } { incr column } {
  lassign [ulsg::channel $column] x_low x_high
  create_blockage -region [list $x_low [expr { $core_top - $macro_height }] $x_high $core_top] -soft
  create_blockage -region [list $x_low $core_bottom $x_high [expr { $set_b_y + $macro_height }]] -soft
}
