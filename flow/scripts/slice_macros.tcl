# ------------------------------------------------------------------
# slice_macros.tcl   banks in a row, register files mid south spine
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x0    [expr {[$core xMin] / double($dbu)}]
set y0    [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

set banks    [dict create]
set regfiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    dir_bank {
      set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
      if {[llength $numbers] != 1} {
        utl::error FLW 930 "No bank index in instance name [$inst getName]."
      }
      dict set banks [scan [lindex $numbers 0] %d] $inst
    }
    fakeregfile_64x64 {
      lappend regfiles $inst
    }
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3} || [llength $regfiles] != 2} {
  utl::error FLW 931 "Expected banks 0 to 3 and two register files."
}

# ---- banks ---------------------------------------------------------

# Banks 2 and 3 are mirrored, so the row is symmetric about the slice's
# centre line and every bank's request pins face the ingress.
set bank_master [[dict get $banks 0] getMaster]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]
set gap    $::env(SLICE_BANK_GAP_UM)
set y_bank [expr {$y0 + $core_h - $::env(SLICE_NORTH_UM) - $bank_h}]

dict for {index inst} $banks {
  set x [expr {$x0 + $index * ($bank_w + $gap)}]
  set orientation [expr {$index < 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y_bank] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ---- register files ------------------------------------------------

# The two register files stand back to back at mid-length, each with its
# pin edge facing its own logic: the first by name west (R0, pins west),
# the second east (MY, pins east).
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_w [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_h [expr {[$regfile_master getHeight] / double($dbu)}]
set south     [expr {$y_bank - $y0}]
set y_regfile [expr {$y0 + ($south - $regfile_h) / 2}]
set x_mid     [expr {$x0 + $core_w / 2}]

set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles]
if {[info exists ::env(SLICE_REGFILE_SITE)] && $::env(SLICE_REGFILE_SITE) eq "ends"} {
  # Standing full height at mid-length, the register files cut the south
  # spine's east-west tracks down to M6 alone. Here they stand at its two
  # ends instead, pins facing the middle.
  place_macro -macro_name [[lindex $regfiles 0] getName] -location [list $x0 $y_regfile] -orientation MY
  place_macro -macro_name [[lindex $regfiles 1] getName] -location [list [expr {$x0 + $core_w - $regfile_w}] $y_regfile] -orientation R0
} else {
  place_macro -macro_name [[lindex $regfiles 0] getName] -location [list [expr {$x_mid - $regfile_w}] $y_regfile] -orientation R0
  place_macro -macro_name [[lindex $regfiles 1] getName] -location [list $x_mid $y_regfile] -orientation MY
}
foreach inst $regfiles {
  $inst setPlacementStatus FIRM
}

# ---- keep-out and gaps ---------------------------------------------

set keep_out_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keep_out_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [concat [dict values $banks] $regfiles] {
  odb::dbBox_create $inst $keep_out_x $keep_out_y $keep_out_x $keep_out_y
}

# The gaps between banks are blocked to cells after the tap cells
# (slice_gaps.tcl).
