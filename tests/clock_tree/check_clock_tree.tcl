# Clock insertion and skew per domain, in one functional mode at the slow corner

set corner slow
source [file join [file dirname [info script]] session.tcl]

# Limits in ps, from the specification's clock targets. The aims are our
# own tighter goals and fail nothing.
set insertion_limits [dict create core 350.0 cfg_clk 420.0]
set insertion_aims [dict create core 340.0]
set skew_limit 80.0
set domain_clocks [dict create core core_clk cfg_clk cfg_clk fh_clk fh_clk]
set macro_master fakeram7_256x256
set macro_count 14

set macro_insts {}
set macro_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $macro_master } {
    lappend macro_insts $inst
    lappend macro_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
  }
}
if { [llength $macro_pins] != $macro_count } {
  lappend failures "found [llength $macro_pins] $macro_master clock pins, expected $macro_count"
}

# Latest arrival of the rising clock edge at a pin, in ps, or {} without one
proc late_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    return {}
  }
  return $arrival
}

# Domains
puts "mode $mode, slow corner with derates, parasitics $parasitics"
puts [format "%-8s %6s %10s %10s %8s" domain sinks insertion earliest skew]
set margins {}
dict for {domain clock_name} $domain_clocks {
  set clock [get_clocks -quiet $clock_name]
  if { $clock == "" } {
    give_up "$mode has no clock $clock_name"
  }
  set sinks [all_registers -clock $clock -clock_pins]

  # The cfg_clk divider takes the core clock at the mux output, ahead of the
  # tree, and counts toward cfg_clk's insertion, not the core's skew.
  if { $domain == "core" } {
    set core_sinks $macro_pins
    foreach pin $sinks {
      if { ![string match clock_div2.* [get_full_name $pin]] } {
        lappend core_sinks $pin
      }
    }
    set sinks $core_sinks
  }
  if { [llength $sinks] == 0 } {
    give_up "$domain has no sinks"
  }

  set latest {}
  set earliest {}
  set unclocked 0
  foreach pin $sinks {
    set arrival [late_arrival $pin]
    if { $arrival == {} } {
      incr unclocked
      if { $unclocked <= 5 } {
        lappend failures "$domain sink [get_full_name $pin] has no clock arrival"
      }
      continue
    }
    if { $latest == {} || $arrival > $latest } {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if { $earliest == {} || $arrival < $earliest } {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if { $unclocked > 0 } {
    lappend failures "$domain has $unclocked sinks without a clock arrival"
  }
  if { $latest == {} } {
    give_up "no $domain sink has a clock arrival"
  }

  set skew [expr { $latest - $earliest }]
  puts [format "%-8s %6d %10.1f %10.1f %8.1f" $domain [llength $sinks] $latest $earliest $skew]
  puts "  latest   $latest_pin"
  puts "  earliest $earliest_pin"
  if { $domain == "core" } {
    set core_latest_pin $latest_pin
    set core_earliest_pin $earliest_pin
  }
  if { [dict exists $insertion_limits $domain] } {
    set bounds [list limit [dict get $insertion_limits $domain]]
    if { [dict exists $insertion_aims $domain] } {
      lappend bounds aim [dict get $insertion_aims $domain]
    }
    lappend margins [list "$domain insertion" $latest $bounds]
    if { $latest > [dict get $insertion_limits $domain] } {
      lappend failures [format "%s insertion %.1f ps is over %.0f ps" $domain $latest [dict get $insertion_limits $domain]]
    }
  }
  lappend margins [list "$domain skew" $skew [list limit $skew_limit]]
  if { $skew > $skew_limit } {
    lappend failures [format "%s skew %.1f ps is over %.0f ps" $domain $skew $skew_limit]
  }
}

foreach margin $margins {
  print_margin {*}$margin
}

# Clock path breakdown
# Each stage from the clock port to a sink: the cell, its arrival at input
# and output, and the wire to the next stage. This is what the tree is sized
# against, so it is printed for the latest and the earliest core sink.
proc clock_stages { sink_name } {
  set block [ord::get_db_block]
  set stages {}
  set pin [get_pins $sink_name]
  set arrival [late_arrival $pin]
  for { set hop 0 } { $hop < 40 } { incr hop } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $driver == "" } {
      lappend stages [list port [get_full_name [get_ports -of_objects $net]] {} 0.0 $arrival]
      break
    }
    set driver_arrival [late_arrival $driver]
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set input {}
    foreach candidate $inputs {
      if { [late_arrival $candidate] != {} && [get_property $candidate is_clock] } {
        set input $candidate
        break
      }
    }
    if { $input == {} } {
      foreach candidate $inputs {
        if { [late_arrival $candidate] != {} } {
          set input $candidate
          break
        }
      }
    }
    set master [get_property $cell ref_name]
    if { $input == {} } {
      lappend stages [list cell [get_full_name $cell] $master {} $driver_arrival $arrival]
      break
    }
    set input_arrival [late_arrival $input]
    lappend stages [list cell [get_full_name $cell] $master $input_arrival $driver_arrival $arrival]
    set pin $input
    set arrival $input_arrival
  }
  return [lreverse $stages]
}

proc print_stages { label sink_name } {
  puts "  $label sink $sink_name"
  puts [format "    %-40s %-22s %8s %8s %8s %8s" stage cell in out delay wire]
  foreach stage [clock_stages $sink_name] {
    if { [lindex $stage 0] == "port" } {
      continue
    }
    lassign $stage kind name master input output next
    set cell_delay [expr { $input == {} ? 0.0 : $output - $input }]
    puts [format "    %-40s %-22s %8s %8.1f %8.1f %8.1f" [string range $name end-39 end] $master \
      [expr { $input == {} ? "-" : [format %.1f $input] }] $output $cell_delay [expr { $next - $output }]]
  }
}

if { [info exists core_latest_pin] } {
  puts "core clock path breakdown, ps"
  print_stages latest $core_latest_pin
  print_stages earliest $core_earliest_pin
}

# Macros against their lane registers
# A macro clocked later than the registers that take its read data would
# lose that time from the read path. The registers are found by tracing two
# bits of each read bus forward through the select logic.
proc lane_registers { macro } {
  set registers {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  set nets [list [lindex $nets 0] [lindex $nets end]]
  set visited [dict create]
  while { [llength $nets] > 0 && [dict size $visited] < 2000 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst findITerm CLK] != "NULL" } {
        lappend registers [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

foreach inst $macro_insts {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
  set arrival [late_arrival $pin]
  if { $arrival == {} } {
    continue
  }
  set earliest {}
  foreach name [lane_registers $inst] {
    set register_pin [get_pins -quiet -of_objects [get_cells $name] -filter "name == CLK"]
    if { $register_pin == "" } {
      continue
    }
    set register_arrival [late_arrival $register_pin]
    if { $register_arrival != {} && ($earliest == {} || $register_arrival < $earliest) } {
      set earliest $register_arrival
    }
  }
  set macro [$inst getName]
  if { $earliest == {} } {
    lappend failures "no lane register found behind $macro"
    continue
  }
  puts [format "macro %-44s %7.1f ps, lane registers from %7.1f ps" $macro $arrival $earliest]
  if { $arrival > $earliest } {
    lappend failures [format "%s is clocked %.1f ps after its earliest lane register" $macro [expr { $arrival - $earliest }]]
  }
}

finish
