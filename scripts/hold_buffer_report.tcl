# Where the hold buffers are: each chain of hold buffers by the pin it ends on

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc chain_end { iterm } {
  # Follow the buffer's output through further hold buffers to the real loads
  set ends {}
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return $ends
  }
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    if { [string match hold* [$inst getName]] } {
      set ends [concat $ends [chain_end [$inst findITerm Y]]]
    } else {
      lappend ends $load
    }
  }
  return $ends
}

set classes [dict create]
set buffers 0
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  incr buffers
  # Only the first buffer of a chain is counted with its ends
  set input_net [[$inst findITerm A] getNet]
  set first 1
  foreach driver [$input_net getITerms] {
    if { [$driver isOutputSignal] && [string match hold* [[$driver getInst] getName]] } {
      set first 0
    }
  }
  foreach load [chain_end [$inst findITerm Y]] {
    set sink [$load getInst]
    set pin [[$load getMTerm] getName]
    set master [[$sink getMaster] getName]
    if { [string match fakeram* $master] } {
      set class "macro input $pin"
      regsub {\[[0-9]+\]$} $class {} class
      regsub {_in[0-9]*$} $class {} class
    } elseif { $pin == "SI" || $pin == "SE" } {
      set class "scan $pin"
    } elseif { [regexp {_sync|abort_sync|pointer_sync} [$sink getName]] } {
      set class "synchronizer"
    } elseif { ![regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master] } {
      # A gate ahead of a register; flat synthesis leaves it without a unit
      set class "logic cell $pin"
      regsub {[0-9]+$} $class {} class
    } else {
      regexp {^([^.]+)\.} [$sink getName] -> unit
      if { ![info exists unit] } {
        set unit top
      }
      set class "register in $unit"
      unset unit
    }
    dict incr classes $class [expr { $first ? 1 : 0 }]
  }
}
puts "hold buffers $buffers"
puts [format "%-40s %s" "first buffer of a chain ends on" count]
foreach class [lsort [dict keys $classes]] {
  puts [format "%-40s %d" $class [dict get $classes $class]]
}
