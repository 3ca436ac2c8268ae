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
set layer [[[ord::get_db] getTech] findLayer $::env(TOP_SHARED_LAYER)]

source $::env(FLOW_SCRIPTS)/macro_row_line.tcl
set line [macro_row_line $block]

odb::dbObstruction_create $block $layer [$die xMin] $line [$die xMax] [$die yMax]
puts [format "%s obstructed for the bank's signals above %.2f um" $::env(TOP_SHARED_LAYER) [expr {$line / double($dbu)}]]

source $::env(FLOW_SCRIPTS)/bank_grt_adjust.tcl
