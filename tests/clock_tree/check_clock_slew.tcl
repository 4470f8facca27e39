# Clock pin slew in one functional mode at the typical corner

set corner typical
source [file join [file dirname [info script]] session.tcl]

# Limit in ps, from the specification. The aim is our own tighter goal and
# fails nothing.
set slew_limit 60.0
set slew_aim 55.0
set macro_master fakeram7_256x256

proc driver_of { net } {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { $driver == "" } {
    return "port [get_full_name [get_ports -of_objects $net]]"
  }
  return "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
}

# Clock pins
# Every pin that its Liberty marks as a clock, which takes in the registers,
# latches, clock gates and macros.
set clock_pins [get_pins -hierarchical -filter "is_clock == 1" *]
if { [llength $clock_pins] == 0 } {
  give_up "no clock pins in $database"
}

set kinds [dict create "registers and latches" 0 "clock gates" 0 macros 0]
set unclocked 0
set worst [dict create rise {0.0 {}} fall {0.0 {}}]
set over_limit 0
set over_aim 0
set nets [dict create]
foreach pin $clock_pins {
  if { [llength [get_property $pin clocks]] == 0 } {
    incr unclocked
    if { $unclocked <= 5 } {
      lappend failures "clock pin [get_full_name $pin] carries no clock"
    }
    continue
  }
  if { [get_property [get_cells -of_objects $pin] ref_name] == $macro_master } {
    dict incr kinds macros
  } elseif { [get_property $pin is_register_clock] } {
    dict incr kinds "registers and latches"
  } else {
    dict incr kinds "clock gates"
  }

  set pin_worst 0.0
  foreach transition {rise fall} {
    set slew [get_property $pin slew_max_$transition]
    if { $slew > [lindex [dict get $worst $transition] 0] } {
      dict set worst $transition [list $slew $pin]
    }
    if { $slew > $pin_worst } {
      set pin_worst $slew
      set pin_transition $transition
    }
  }
  if { $pin_worst > $slew_limit } {
    incr over_limit
  }
  if { $pin_worst > $slew_aim } {
    incr over_aim
  }

  # Worst pin on each clock net
  set net [get_nets -of_objects $pin]
  if { ![dict exists $nets $net] } {
    dict set nets $net [list 0.0 {} {} 0]
  }
  lassign [dict get $nets $net] net_worst net_pin net_transition count
  incr count
  if { $pin_worst > $net_worst } {
    dict set nets $net [list $pin_worst $pin $pin_transition $count]
  } else {
    dict set nets $net [list $net_worst $net_pin $net_transition $count]
  }
}
if { $unclocked > 0 } {
  lappend failures "$unclocked clock pins carry no clock"
}
if { [dict size $nets] == 0 } {
  give_up "no clock pin carries a clock"
}

puts "mode $mode, typical corner, parasitics $parasitics"
set counts {}
dict for {kind count} $kinds {
  lappend counts "$count $kind"
}
puts "clock pins [expr { [llength $clock_pins] - $unclocked }]: [join $counts {, }]"
foreach transition {rise fall} label {rising falling} {
  lassign [dict get $worst $transition] slew pin
  puts [format "worst %s slew %.1f ps at %s, driven by %s" $label $slew [get_full_name $pin] [driver_of [get_nets -of_objects $pin]]]
}
foreach transition {rise fall} label {rising falling} {
  print_margin "clock slew $label" [lindex [dict get $worst $transition] 0] [list limit $slew_limit aim $slew_aim]
}
puts [format "clock pins over the limit %d, over the aim %d" $over_limit $over_aim]

# Worst ten clock nets
set ranked [lsort -real -decreasing -index 1 [lmap {net entry} $nets { list $net {*}$entry }]]
puts "worst clock nets, ps"
puts [format "  %8s %4s %6s  %-50s %s" slew edge pins driver "worst pin"]
foreach entry [lrange $ranked 0 9] {
  lassign $entry net slew pin transition count
  puts [format "  %8.1f %4s %6d  %-50s %s" $slew $transition $count [driver_of $net] [get_full_name $pin]]
}

if { $over_limit > 0 } {
  lassign [lindex $ranked 0] net slew pin
  lappend failures [format "%d clock pins over %.0f ps, worst %.1f ps at %s" $over_limit $slew_limit $slew [get_full_name $pin]]
}

finish
