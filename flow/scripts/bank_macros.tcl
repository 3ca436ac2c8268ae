# ------------------------------------------------------------------
# bank_macros.tcl   way macros in facing pairs around pin channels
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x0    [expr {[$core xMin] / double($dbu)}]
set y0    [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

# ---- ways by instance name -----------------------------------------

# The way index is the number after "way" in the instance name, or its
# only number.
set ways [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  set numbers [regexp -all -inline {[0-9]+} $name]
  if {![regexp -nocase {way[^0-9]*([0-9]+)} $name -> way]} {
    if {[llength $numbers] != 1} {
      utl::error FLW 910 "No way index in macro name $name."
    }
    set way [lindex $numbers 0]
  }
  dict set ways [scan $way %d] $inst
}
if {[lsort -integer [dict keys $ways]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 911 "Expected ways 0 to 7, found [lsort -integer [dict keys $ways]]."
}

set master [[dict get $ways 0] getMaster]
set macro_w [expr {[$master getWidth] / double($dbu)}]
set macro_h [expr {[$master getHeight] / double($dbu)}]

# ---- rows and columns ----------------------------------------------

# Pins are on the macro's west edge. In each pair the even way is
# mirrored (MY) so that both pin edges face the channel between them,
# and the pairs stand back to back.
set rows $::env(BANK_MACRO_ROWS)
set per_row [expr {8 / $rows}]
set channel [expr {($core_w - $per_row * $macro_w) / ($per_row / 2)}]
set north_share $::env(BANK_NORTH_SHARE)
set row_pitch [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set y_south [expr {$y0 + $row_pitch * round((1.0 - $north_share) * ($core_h - $rows * $macro_h) / $row_pitch)}]

dict for {way inst} $ways {
  set row    [expr {$way / $per_row}]
  set column [expr {$way % $per_row}]
  set pair   [expr {$column / 2}]
  set x [expr {$x0 + $pair * (2 * $macro_w + $channel)}]
  if {$column % 2} {
    set x [expr {$x + $macro_w + $channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  set y [expr {$y_south + ($rows - 1 - $row) * $macro_h}]

  # place_macro truncates microns to database units, which put a pair 1 nm
  # into its neighbour. The location is passed a quarter unit above the
  # nearest unit.
  set x [expr {(round($x * $dbu) + 0.25) / $dbu}]
  set y [expr {(round($y * $dbu) + 0.25) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -allow_overlap
  $inst setPlacementStatus FIRM
}

# place_macro counts a shared edge as an overlap, and the pairs stand
# back to back, so its own check is off above and interiors are checked
# here.
dict for {way inst} $ways {
  set box [$inst getBBox]
  dict for {other_way other} $ways {
    set other_box [$other getBBox]
    if {$other_way > $way
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 912 "Macros [$inst getName] and [$other getName] overlap."
    }
  }
}
puts [format "Bank macros: %d row(s), channels %.2f um wide" $rows $channel]

# ---- keep-out ------------------------------------------------------

# The halo matches the row cut around each macro, so it is kept clear of
# cells on every side.
set keep_out_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keep_out_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
dict for {way inst} $ways {
  odb::dbBox_create $inst $keep_out_x $keep_out_y $keep_out_x $keep_out_y
}
