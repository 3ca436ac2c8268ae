# ------------------------------------------------------------------
# bank_route_layers.tcl   M6 over the north band left to the top
# ------------------------------------------------------------------

# The bank's signals may use TOP_SHARED_LAYER only up to the top of its
# macro row and keep-out. Above that line, over the north band, the layer
# is obstructed for the bank's own routing, and the abstract leaves it
# open to the top (abstract_layers.tcl draws the same line).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [[ord::get_db] getTech]
set layer [$layer findLayer $::env(TOP_SHARED_LAYER)]

set line [$die yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set keep_out [expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] yMax]}]
  set line [expr {max($line, [[$inst getBBox] yMax] + $keep_out)}]
}

odb::dbObstruction_create $block $layer [$die xMin] $line [$die xMax] [$die yMax]
puts [format "%s obstructed for the bank's signals above %.2f um" $::env(TOP_SHARED_LAYER) [expr {$line / double($dbu)}]]
