# Supply vias kept clear of the macros' pin edges

# Each symbol buffer macro has about 540 signal pins on M4 along its west
# edge. The M2 to M5 via stacks of a channel strap within a few microns of
# that edge leave too few M4 tracks between them, and detailed routing of
# run 010 stopped on pins it could not reach (DRT-0255). The straps stay,
# and the channel rails keep the stacks of the channel's other straps. The
# stacks' M3 and M4 landing patches go with their vias, or they would be
# left unconnected.
set pin_keep_out [ulsg::dbu 3.5]
set cleared_layers {M2 M3 M4}
set patch_layers {M3 M4}

set removed 0
foreach inst [ulsg::macros] {
  set box [$inst getBBox]
  set x_high [$box xMin]
  set x_low [expr { $x_high - $pin_keep_out }]
  foreach net_name {VDD VSS} {
    foreach swire [[[ulsg::block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] } {
          set via [$wire getBlockVia]
          if { $via == "NULL" } {
            set via [$wire getTechVia]
          }
          if { [[$via getBottomLayer] getName] ni $cleared_layers } {
            continue
          }
        } elseif { [[$wire getTechLayer] getName] ni $patch_layers } {
          continue
        }
        set x [expr { ([$wire xMin] + [$wire xMax]) / 2 }]
        set y [expr { ([$wire yMin] + [$wire yMax]) / 2 }]
        if { $x >= $x_low && $x < $x_high && $y >= [$box yMin] && $y <= [$box yMax] } {
          odb::dbSBox_destroy $wire
          incr removed
        }
      }
    }
  }
}
utl::info FLW 940 "Removed $removed supply vias and patches beside the macros' pin edges."
