# ------------------------------------------------------------------
# bank_pins.tcl   bank pins in the order of their port registers
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/port_registers.tcl

# Runs after the placement without pins, so every port register has its
# rough place. Each pin goes above or below its registers, in their
# order along the edge, and pins that crowd are pushed apart just far
# enough to keep a least pitch. Clock, reset and the scan enable have no
# single register and take the middle of the north edge, so a mirrored
# copy keeps its clock pin where the others have it.
proc place_edge {map pattern side} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set layer [[$block getTech] findLayer $::env(IO_PLACER_V)]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set y     [expr {$side eq "north" ? [$die yMax] : [$die yMin]}]
  set pitch [expr {$::env(BANK_PIN_TRACKS) * ([lindex $tracks 1] - [lindex $tracks 0])}]
  set low   [expr {[$die xMin] + $pitch}]
  set high  [expr {[$die xMax] - $pitch}]

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern [$bterm getName]]} {
      continue
    }
    set registers [dict get $map [$bterm getName]]
    set x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    if {[llength $registers]} {
      set x 0.0
      foreach inst $registers {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      }
      set x [expr {$x / [llength $registers]}]
    }
    lappend pins [list [$bterm getName] [expr {min(max($x, $low), $high)}]]
  }
  set pins [lsort -real -index 1 $pins]

  # Runs of pins closer than a pitch are merged into blocks, each centred
  # on the mean of the places its pins want, until no two blocks overlap.
  set blocks {}
  foreach pin $pins {
    lappend blocks [list [lindex $pin 1] 1]
    while {[llength $blocks] > 1} {
      lassign [lindex $blocks end-1] left_centre left_count
      lassign [lindex $blocks end] right_centre right_count
      if {$right_centre - $right_count * $pitch / 2.0 >= $left_centre + $left_count * $pitch / 2.0} {
        break
      }
      set count  [expr {$left_count + $right_count}]
      set centre [expr {($left_centre * $left_count + $right_centre * $right_count) / $count}]
      set blocks [lreplace $blocks end-1 end [list $centre $count]]
    }
  }

  set places {}
  foreach block_entry $blocks {
    lassign $block_entry centre count
    for {set k 0} {$k < $count} {incr k} {
      lappend places [expr {$centre + ($k - ($count - 1) / 2.0) * $pitch}]
    }
  }

  # A block that runs past a corner is pushed back inside.
  set previous [expr {$low - $pitch}]
  for {set index 0} {$index < [llength $places]} {incr index} {
    set previous [expr {max([lindex $places $index], $previous + $pitch)}]
    lset places $index $previous
  }
  set following [expr {$high + $pitch}]
  for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
    set following [expr {min([lindex $places $index], $following - $pitch)}]
    lset places $index $following
  }

  foreach pin $pins place $places {
    set track [lindex $tracks [expr {max(0, [lsearch -bisect -integer $tracks [expr {round($place)}]])}]]
    place_pin -pin_name [lindex $pin 0] -layer [$layer getName] \
      -location [list [ord::dbu_to_microns $track] [ord::dbu_to_microns $y]] -force_to_die_boundary
  }
  return [llength $pins]
}

set map [port_register_map [ord::get_db_block] .]

# ---- north edge ----------------------------------------------------

set north [place_edge $map {^(req_|cfg_|clk$|rst_n$|scan_|test_mode$)} north]

# ---- south edge ----------------------------------------------------

set south [place_edge $map {^res_} south]

puts "Bank pins: $north north, $south south, in register order"
