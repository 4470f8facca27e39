# ulsg flow library, loaded with the design at every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are routed on M5 and above, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

namespace eval ulsg {
  variable macro_master fakeram7_256x256
  variable banks 7

  # Macro index in the symbol buffer is set * 7 + bank. The database keeps
  # the brackets of flattened names escaped.
  variable macro_pattern {symbol_buffer\.g_bank\\?\[([0-9]+)\\?\]\.}

  # Cells that sit with the clock pins
  variable clock_cell_pattern {^(clock_mux|clock_div2|fh_clock_mux)\.}
  variable clock_ports {clk_fr2 clk_fr1 fh_clk scan_clk cfg_clk_out clk_sel}
}

proc ulsg::block {} {
  return [ord::get_db_block]
}

proc ulsg::macros {} {
  variable macro_master
  set found {}
  foreach inst [[ulsg::block] getInsts] {
    if { [[$inst getMaster] getName] == $macro_master } {
      lappend found $inst
    }
  }
  return $found
}

# Set (0 for A, 1 for B) and bank of a symbol buffer macro, from its name
proc ulsg::macro_slot { inst } {
  variable macro_pattern
  variable banks
  if { ![regexp $macro_pattern [$inst getName] -> index] } {
    utl::error FLW 901 "Macro [$inst getName] is not a symbol buffer bank."
  }
  return [list [expr { $index / $banks }] [expr { $index % $banks }]]
}

proc ulsg::clock_cells {} {
  variable clock_cell_pattern
  set found {}
  foreach inst [[ulsg::block] getInsts] {
    if { [regexp $clock_cell_pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc ulsg::um { dbu } {
  return [expr { double($dbu) / [[ulsg::block] getDbUnitsPerMicron] }]
}

proc ulsg::dbu { um } {
  return [expr { round($um * [[ulsg::block] getDbUnitsPerMicron]) }]
}

# Channel of column k, west of bank k, in microns: {x_low x_high}
proc ulsg::channel { column } {
  set core [[ulsg::block] getCoreArea]
  set master [[ord::get_db] findMaster $ulsg::macro_master]
  set pitch [expr { $::env(ULSG_CHANNEL) + [ulsg::um [$master getWidth]] }]
  set x_low [expr { [ulsg::um [$core xMin]] + $column * $pitch }]
  return [list $x_low [expr { $x_low + $::env(ULSG_CHANNEL) }]]
}

proc ulsg::row_orientation { y } {
  foreach row [[ulsg::block] getRows] {
    if { [[$row getBBox] yMin] == [ulsg::dbu $y] } {
      return [$row getOrient]
    }
  }
  utl::error FLW 903 "No row starts at y = $y um."
}

proc ulsg::ports { args } {
  set names {}
  foreach bterm [[ulsg::block] getBTerms] {
    foreach pattern $args {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if { $names == {} } {
    utl::error FLW 904 "No port matches $args."
  }
  return $names
}

proc ulsg::span { x_low x_high } {
  return "[format %.3f $x_low]-[format %.3f $x_high]"
}
