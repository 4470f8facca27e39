# Integrator's read of the hand-off views in one functional mode at one corner

set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set top_netlist $::env(TOP_NETLIST)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

proc give_up {message} {
  puts "FAIL $message"
  puts "views read failed"
  exit 1
}

# with_output_to_variable runs its body in a scope of its own, so the
# commands come with their arguments substituted.
proc run_quietly {label commands} {
  if { [catch { with_output_to_variable ::read_log $commands } message] } {
    give_up "$label: $message"
  }
  set messages {}
  foreach line [split $::read_log "\n"] {
    if { [regexp {^\[(WARNING|ERROR) |^Error} $line] } {
      lappend messages $line
    }
  }
  return $messages
}

if { $mode ni {fr2 fr1} } {
  give_up "$mode is not a functional mode"
}
set core [dict get {fr2 clk_fr2 fr1 clk_fr1} $mode]
set model_name ulsg_${mode}_$corner
foreach file [list ulsg.lef $model_name.lib $model_name.arrival] {
  if { ![file readable $views/$file] || [file size $views/$file] == 0 } {
    give_up "$views/$file is missing or empty"
  }
}

# Kit views of the SoC's own cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set kit_corner [dict get {slow SS fast FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${kit_corner}_nldm_*.lib*] 0]
}

# Block views
foreach message [run_quietly "reading ulsg.lef" [list read_lef $views/ulsg.lef]] {
  lappend failures "ulsg.lef: $message"
}

# OpenSTA warns of every timing group related to an output, which only the
# arcs related to cfg_clk_out may be.
set input [open $views/$model_name.lib]
set model_lines [split [read $input] "\n"]
close $input
foreach message [run_quietly "reading $model_name.lib" [list read_liberty $views/$model_name.lib]] {
  if { [regexp {STA-1212\] \S+ line (\d+), timing group from output port} $message match line]
       && [string match {*related_pin : "cfg_clk_out";*} [lindex $model_lines $line]] } {
    continue
  }
  lappend failures "$model_name.lib: $message"
}
foreach message [run_quietly "linking the top" "[list read_verilog $top_netlist]\nlink_design views_top"] {
  lappend failures "link: $message"
}
set master [[ord::get_db] findMaster ulsg]
if { $master == "NULL" } {
  give_up "ulsg.lef has no macro ulsg"
}
set model_cell [get_lib_cells -quiet $model_name/ulsg]
if { [llength $model_cell] == 0 } {
  give_up "$model_name.lib has no cell ulsg"
}

# Pins of the three views
# The LEF gives every bit with its side, the model its ports and the
# netlist's module header the ports of the block.
set lef_pins {}
set supply_pins {}
set width [$master getWidth]
set height [$master getHeight]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supply_pins $name
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] ne "M9" } {
          lappend failures "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  lappend lef_pins $name
  set box [$mterm getBBox]
  set side inside
  if { [$box xMin] == 0 } {
    set side west
  } elseif { [$box xMax] == $width } {
    set side east
  } elseif { [$box yMin] == 0 } {
    set side south
  } elseif { [$box yMax] == $height } {
    set side north
  }
  set expected south
  if { [string match fft_* $name] } {
    set expected west
  } elseif { [string match cp_* $name] || [string match up_* $name] } {
    set expected east
  }
  if { $side ne $expected } {
    lappend failures "pin $name is on the $side side, not $expected"
  }
}
if { [lsort $supply_pins] ne {VDD VSS} } {
  lappend failures "ulsg.lef has the supply pins [lsort $supply_pins], not VDD and VSS"
}

# get_lib_pins gives a bus and each of its bits.
set model_pins {}
foreach pin [get_lib_pins -of_objects $model_cell] {
  set name [get_name $pin]
  if { ![$pin is_bus] && $name ni {VDD VSS} } {
    lappend model_pins $name
  }
}

set netlist_pins {}
set input [open $views/ulsg.v]
set netlist [read $input]
close $input
set start [string first "module ulsg " $netlist]
if { $start < 0 } {
  give_up "ulsg.v has no module ulsg"
}
foreach line [split [string range $netlist $start [expr { $start + 200000 }]] "\n"] {
  if { [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line match direction range msb lsb name] } {
    if { $range eq "" } {
      lappend netlist_pins $name
    } else {
      for {set bit [expr { min($msb, $lsb) }]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend netlist_pins "$name\[$bit\]"
      }
    }
  } elseif { [regexp {^\s*(wire|endmodule)|_ASAP7_} $line] } {
    break
  }
}

set lef_pins [lsort $lef_pins]
foreach {view pins} [list $model_name.lib $model_pins ulsg.v $netlist_pins] {
  set pins [lsort $pins]
  foreach name $lef_pins {
    if { [lsearch -exact -sorted $pins $name] < 0 } {
      lappend failures "$name is in ulsg.lef but not in $view"
    }
  }
  foreach name $pins {
    if { [lsearch -exact -sorted $lef_pins $name] < 0 } {
      lappend failures "$name is in $view but not in ulsg.lef"
    }
  }
}
puts "pins: [llength $lef_pins] signal pins in the LEF, [llength $model_pins] in the model, [llength $netlist_pins] in the netlist"

# Unread and constant ports
# An input that no cell of the netlist reads, and an output that a tie cell
# drives, have no arcs in the model.
set connected [dict create]
foreach {match net} [regexp -all -inline {\.[A-Za-z0-9_]+\(([^()]+)\)} $netlist] {
  dict set connected [string trim $net] 1
}
set tied {}
foreach {match net} [regexp -all -inline {TIE(?:LO|HI)x1_ASAP7_75t_\w+\s+\S+\s*\(\.[LH]\(([^()]+)\)\)} $netlist] {
  lappend tied [string trim $net]
}

# The flow buffers every output port, so a constant output is a tie cell
# followed by one or more buffers or inverters.
set followers [dict create]
foreach {match input output} [regexp -all -inline \
    {\m(?:BUF|HB|INV)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\.A\(([^()]+)\),\s*\.Y\(([^()]+)\)\);} $netlist] {
  dict lappend followers [string trim $input] [string trim $output]
}
set pending $tied
while { [llength $pending] } {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if { [dict exists $followers $net] } {
    foreach output [dict get $followers $net] {
      if { $output ni $tied } {
        lappend tied $output
        lappend pending $output
      }
    }
  }
}
unset netlist followers

# SoC clocks
# The block sees the two PLL clocks, the framer clock and the test clock at
# its pins, and the SoC's AXI4-Lite master runs on cfg_clk_out. The FFT
# block's mux has the other leg's clock arc cut, as the block's own
# constraints cut theirs. clk_sel is left free, because a constant on the
# enable of the open gate stops its rising edges in OpenSTA.
set periods [dict create clk_fr2 1000.0 clk_fr1 2034.5 fh_clk 2560.0 scan_clk 10000.0]
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
create_generated_clock -name cfg_clk -source [get_ports $core] -master_clock $core -divide_by 2 [get_pins block/cfg_clk_out]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set off_gate [dict get {fr2 fft_fr1_gate fr1 fft_fr2_gate} $mode]
set_disable_timing -from CLK -to GCLK [get_cells $off_gate]
set_clock_groups -asynchronous -group [list $core cfg_clk] -group fh_clk -group scan_clk
dict set periods cfg_clk [expr { 2 * [dict get $periods $core] }]
dict for {clock period} $periods {
  set_clock_uncertainty -setup [expr { 0.03 * $period }] [get_clocks $clock]
  set_clock_uncertainty -hold 10.0 [get_clocks $clock]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SoC clock arrival
# Clocks are propagated, so the block's pins see them at zero and the
# model's arcs add its own tree. With ideal clocks OpenSTA would instead
# take the SoC's latency as that of the block's registers and move the pins
# earlier by the model's clock tree paths, whose range runs from the mux
# synchronisers to the deepest register. The SoC's registers are clocked
# at the block's mean arrival in their domain, where the port budgets count
# from, by a latency on their clock pins.
set_propagated_clock [all_clocks]
set arrival {}
set input [open $views/$model_name.arrival]
foreach line [split [read $input] "\n"] {
  if { [regexp {^(\S+) (-?[0-9.]+)$} $line match pin value] } {
    dict set arrival $pin $value
  }
}
close $input
set domains [dict create fft_clock $core fh_clk fh_clk cfg_clk_out cfg_clk_out]
foreach net [dict keys $domains] {
  set pin [dict get $domains $net]
  if { ![dict exists $arrival $pin] } {
    give_up "$model_name.arrival gives no arrival for $pin"
  }
  set clock_pins [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
  set clock_pins [lsearch -all -inline -not -glob [lmap clock_pin $clock_pins { get_full_name $clock_pin }] block/*]
  set_clock_latency [dict get $arrival $pin] [get_pins $clock_pins]
  puts [format "SoC registers on %s: %d, clocked at %.1f ps" $net [llength $clock_pins] [dict get $arrival $pin]]
}

# Boundary timing
# Each interface pin must have a setup and a hold path through it, or its
# arcs are missing from the model.
set interfaces {
  fft {fft_tvalid fft_tlast fft_tuser* fft_tdata*} {fft_tready}
  cplane {cp_tvalid cp_tlast cp_tkeep* cp_tdata*} {cp_tready}
  uplane {up_tready} {up_tvalid up_tlast up_tuser up_tkeep* up_tdata*}
  registers {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready
             s_axil_arvalid s_axil_araddr* s_axil_rready}
            {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid
             s_axil_rdata* s_axil_rresp* irq}
}
puts "mode $mode, corner $corner"
puts [format "%-10s %5s %7s %12s %12s" interface timed unused "setup (ps)" "hold (ps)"]
foreach {interface inputs outputs} $interfaces {
  set worst [dict create max {} min {}]
  set count 0
  set unused 0
  foreach {direction patterns} [list to $inputs through $outputs] {
    foreach pin [get_pins [lmap pattern $patterns { string cat block/ $pattern }]] {
      set port [string range [get_full_name $pin] [string length block/] end]
      if { $direction eq "to" && ![dict exists $connected $port] || $direction eq "through" && $port in $tied } {
        incr unused
        continue
      }
      incr count
      foreach side {max min} {
        set paths [find_timing_paths -$direction $pin -path_delay $side]
        if { [llength $paths] == 0 } {
          lappend failures "[get_full_name $pin] has no [dict get {max setup min hold} $side] path"
          continue
        }
        set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
        if { [dict get $worst $side] eq "" || $slack < [dict get $worst $side] } {
          dict set worst $side $slack
        }
      }
    }
  }
  set figures {}
  foreach side {max min} {
    set slack [dict get $worst $side]
    if { $slack eq "" } {
      lappend figures none
      continue
    }
    lappend figures [format %.1f $slack]
    if { $slack < 0 } {
      lappend failures "$interface [dict get {max setup min hold} $side] slack [format %.1f $slack] ps"
    }
  }
  puts [format "%-10s %5d %7d %12s %12s" $interface $count $unused {*}$figures]
}

if { [llength $failures] } {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  if { [llength $failures] > 20 } {
    puts "FAIL and [expr { [llength $failures] - 20 }] more"
  }
  puts "views read failed"
  exit 1
}
puts "views read passed: $mode at $corner"
