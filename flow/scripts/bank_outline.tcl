# ------------------------------------------------------------------
# bank_outline.tcl   bank outline sized from the synthesized netlist
# ------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- cell and macro area -------------------------------------------

# Flops are counted at the size of their scan twin, which replaces
# them right after the floorplan is made.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set scan_master [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
  if {$scan_master ne "NULL"} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Port buffers, taps and the placement's design repair add about this
# much cell area by the end of placement.
set repair_growth 1.04
set core_area [expr {($cell_area * $repair_growth + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# ---- width from the slice outline ----------------------------------

# Four banks with their gaps and margins must make a 5:1 slice together
# with the two spines. For a core of area A and width w, with margin m,
# gap g, ratio r and spines n and s:
#   4 (w + 2m) + 3g + 2m = r (A / w + 2m + n + s + 2m)
# which is a quadratic in w. The macro row with its least channels sets
# a floor under it.
set margin $::env(CORE_MARGIN)
set ratio  $::env(SLICE_RATIO)
set offset [expr {10 * $margin + 3 * $::env(SLICE_BANK_GAP_UM) \
  - $ratio * (4 * $margin + $::env(SLICE_NORTH_UM) + $::env(SLICE_SOUTH_UM))}]
set fit_width [expr {(-$offset + sqrt($offset * $offset + 16 * $ratio * $core_area)) / 8}]

set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set row_width    [expr {8 * $macro_width + 4 * $::env(BANK_CHANNEL_UM)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]

set width  [expr {ceil(max($fit_width, $row_width) / $site_w) * $site_w}]
set height [expr {ceil($core_area / $width / $row_h) * $row_h}]
if {$height < $::env(BANK_MACRO_ROWS) * $macro_height + 20.0} {
  utl::error FLW 901 "Bank core of $height um is too low for $::env(BANK_MACRO_ROWS) macro rows."
}

# ---- frozen outline ------------------------------------------------

# Where BANK_CORE_WIDTH_UM and BANK_CORE_HEIGHT_UM are set (outline.mk
# sets them), the bank takes that frozen core, and the outline sized
# above is printed beside it with the placed utilization that the
# estimate above gives.
if {[info exists ::env(BANK_CORE_WIDTH_UM)] && [info exists ::env(BANK_CORE_HEIGHT_UM)]} {
  puts [format "Bank outline: sized core %.2f x %.2f um" $width $height]
  set width  $::env(BANK_CORE_WIDTH_UM)
  set height $::env(BANK_CORE_HEIGHT_UM)
  if {abs($width / $site_w - round($width / $site_w)) > 1e-6
      || abs($height / $row_h - round($height / $row_h)) > 1e-6} {
    utl::error FLW 902 "The frozen bank core of $width x $height um is not a whole number of sites and rows."
  }
  puts [format "Bank outline: frozen core %.3f x %.2f um, estimated placed utilization %.1f%%" \
    $width $height [expr {100.0 * ($cell_area * $repair_growth + $macro_area) / ($width * $height)}]]
}

# ---- die and core --------------------------------------------------

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Bank outline: cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $width $height]
