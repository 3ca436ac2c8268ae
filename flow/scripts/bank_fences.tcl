# ------------------------------------------------------------------
# bank_fences.tcl   port register bands and the busy-table fence
# ------------------------------------------------------------------

# Every bank port is registered within 10 um of its pin, so that each
# crossing to the top is flop to flop over a short wire. The registers
# of the north ports are fenced into a thin band along the north edge
# and those of the south ports along the south edge. A register is
# found from its port through at most two cells of logic.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set band  [expr {round($::env(BANK_PORT_BAND_UM) * $dbu)}]

proc port_registers {bterm depth} {
  set net [$bterm getNet]
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  set frontier [list $net]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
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
            if {[$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# ---- bands ---------------------------------------------------------

foreach {side patterns y_low y_high} [list \
    north {req_* cfg_*} [expr {[$core yMax] - $band}] [$core yMax] \
    south {res_*}       [$core yMin] [expr {[$core yMin] + $band}]] {
  set region [odb::dbRegion_create $block "${side}_ports"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] $y_low [$core xMax] $y_high
  set group [odb::dbGroup_create $region "${side}_ports"]

  set count 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    # A port that fans out to many registers is a broadcast, not a
    # port register, and stays out of the band.
    set registers [port_registers $bterm 2]
    if {[llength $registers] > 4} {
      continue
    }
    foreach inst $registers {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "Port band $side: $count registers"
}

# ---- busy table ----------------------------------------------------

# The busy table is matched in B3 beside the tag compare, so it is fenced
# into the south band just below the macro row. Left free, the placer
# put it in the north band, and the match crossed the row twice.
set prefix "$::env(BANK_SOUTH_FENCE)/"
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
}

set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set top    [expr {$macro_bottom - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set height [expr {min($top - [$core yMin] - 2 * $band, round(24.0 * $dbu))}]
if {$height <= 0} {
  utl::error FLW 950 "No room for the busy-table fence below the macro row."
}
set width  [expr {round($area / $::env(BANK_FENCE_DENSITY) / $height)}]
set x_mid  [expr {([$core xMin] + [$core xMax]) / 2}]

set region [odb::dbRegion_create $block busy_table]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$x_mid - $width / 2}] [expr {$top - $height}] [expr {$x_mid + $width / 2}] $top
set group [odb::dbGroup_create $region busy_table]
foreach inst $members {
  $group addInst $inst
}
puts [format "Busy-table fence: %d cells in %.1f x %.1f um" [llength $members] \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
