# ------------------------------------------------------------------
# slice_outline.tcl   5:1 slice outline around the row of banks
# ------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- bank row ------------------------------------------------------

set bank [$db findMaster dir_bank]
if {$bank eq "NULL"} {
  utl::error FLW 920 "The dir_bank abstract is not loaded."
}
set bank_w [expr {[$bank getWidth] / double($dbu)}]
set bank_h [expr {[$bank getHeight] / double($dbu)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]

# The die, not the core, keeps the 5:1 ratio.
set margin $::env(CORE_MARGIN)
set width  [expr {ceil((4 * $bank_w + 3 * $::env(SLICE_BANK_GAP_UM)) / $site_w) * $site_w}]
set height [expr {round(((2 * $margin + $width) / $::env(SLICE_RATIO) - 2 * $margin) / $row_h) * $row_h}]

# ---- spines --------------------------------------------------------

set south [expr {$height - $bank_h - $::env(SLICE_NORTH_UM)}]
if {$south < $::env(SLICE_SOUTH_UM) - 1.0} {
  utl::error FLW 921 "South spine of $south um is short of $::env(SLICE_SOUTH_UM) um."
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Slice outline: core %.2f x %.2f um, banks %.2f x %.2f um, south spine %.2f um" \
  $width $height $bank_w $bank_h $south]
