# ------------------------------------------------------------------
# bank_fences.tcl   port register bands and the busy-table fence
# ------------------------------------------------------------------

# Every bank port is registered within 10 um of its pin, so that each
# crossing to the top is flop to flop over a short wire. The registers
# of the north ports are fenced into a thin band along the north edge
# and those of the south ports along the south edge. The pin order then
# follows the registers along each band.

source $::env(FLOW_SCRIPTS)/port_registers.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set band  [expr {round($::env(BANK_PORT_BAND_UM) * $dbu)}]

# ---- bands ---------------------------------------------------------

foreach {side patterns y_low y_high} [list \
    north {req_* cfg_* rst_n} [expr {[$core yMax] - $band}] [$core yMax] \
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
    foreach inst [port_registers $bterm 2 4] {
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
# put it in the north band, and the match crossed the row twice. A flat
# netlist keeps the module in the names of its flops alone, so the fence
# then holds the table's flops and the placer brings their logic along.
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp "^$::env(BANK_SOUTH_FENCE)\[./\]" [$inst getName]]} {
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
