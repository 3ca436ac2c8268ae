# ------------------------------------------------------------------
# slice_gaps.tcl   hard placement blockages in the gaps between banks
# ------------------------------------------------------------------
# The gaps between banks carry wires, not logic. Soft blockages let
# repair and hold buffers in: run 26 found 942 cells in the middle gap
# alone, and its global route stayed over there, on the horizontal
# layers the cells' pins need. Hard blockages keep every cell out; the
# wires that cross the bank row need no repeater within its 96 um.
#
# A blockage over a row's end caps leaves them outside any row in the
# detailed placer's check (2,142 of them, DPL-0004, in run 28 and again
# with the blockages made after the tap cells), and removing the row
# pieces in the gaps crashed the detailed placer (run 32). So the rows and
# their end caps stay, and each blockage covers the gap between the end
# caps' inner edges, with a hard blockage's full height over the gap.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dir_bank"} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $banks] != 4} {
  utl::error FLW 940 "Expected four banks, found [llength $banks]."
}
set banks [lsort -integer -index 0 $banks]
for {set index 0} {$index < 3} {incr index} {
  lassign [lindex $banks $index] w_x0 w_y0 w_x1 w_y1
  lassign [lindex $banks [expr {$index + 1}]] e_x0 e_y0 e_x1 e_y1
  if {$e_x0 <= $w_x1} {
    utl::error FLW 941 "Banks [expr {$index}] and [expr {$index + 1}] leave no gap."
  }
  set gap_y0 [expr {max($w_y0, $e_y0)}]
  set gap_y1 [expr {min($w_y1, $e_y1)}]
  # The row pieces inside the gap and the end caps at their two ends.
  set low  $e_x0
  set high $w_x1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $w_x1 && [$box xMax] <= $e_x0 && [$box yMin] >= $gap_y0 && [$box yMax] <= $gap_y1} {
      if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        utl::error FLW 942 "[$inst getName] ([[$inst getMaster] getName]) stands in gap $index before placement."
      }
      set low  [expr {min($low, [$box xMax])}]
      set high [expr {max($high, [$box xMin])}]
    }
  }
  if {$low >= $high} {
    utl::error FLW 943 "Gap $index holds no row pieces with end caps at both ends."
  }
  set region [list [expr {$low / double($dbu)}] [expr {$gap_y0 / double($dbu)}] \
                   [expr {$high / double($dbu)}] [expr {$gap_y1 / double($dbu)}]]
  create_blockage -region $region
  puts [format "Gap %d blocked to cells between its end caps: %.3f %.3f %.3f %.3f um" $index {*}$region]
}
