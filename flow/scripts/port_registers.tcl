# ------------------------------------------------------------------
# port_registers.tcl   registers that take or drive a block port
# ------------------------------------------------------------------

# A port's registers are the scan flops found from its pin through at
# most DEPTH cells of logic, forward from an input and backward from an
# output. A port that reaches more than LIMIT registers is a broadcast
# and gets none.
proc port_registers {bterm depth limit} {
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  set frontier [list [$bterm getNet]]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {($inward && ![$iterm isInputSignal]) || (!$inward && ![$iterm isOutputSignal])} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($inward && [$other isOutputSignal]) || (!$inward && [$other isInputSignal])} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  set found [lsort -unique $found]
  if {[llength $found] > $limit} {
    return {}
  }
  return $found
}

# Each port's own registers. A register that several ports reach, as
# the reset reaches the valid register of each port through its
# synchronous reset, belongs to the port that reaches the fewest
# registers. Broadcast ports are left out.
proc port_register_map {block pattern} {
  set reached [dict create]
  set owners  [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern [$bterm getName]]} {
      continue
    }
    set registers [port_registers $bterm 2 4]
    dict set reached [$bterm getName] $registers
    foreach inst $registers {
      dict lappend owners [$inst getName] [$bterm getName]
    }
  }
  set map [dict create]
  dict for {port registers} $reached {
    set own {}
    foreach inst $registers {
      set fewest [llength $registers]
      foreach other [dict get $owners [$inst getName]] {
        set fewest [expr {min($fewest, [llength [dict get $reached $other]])}]
      }
      if {[llength $registers] == $fewest} {
        lappend own $inst
      }
    }
    dict set map $port $own
  }
  return $map
}
