# ------------------------------------------------------------------
# place_report.tcl   slack, size and Vt mix of a placed level
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# ---- slack by corner -----------------------------------------------

foreach corner $::env(CORNERS) {
  puts [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

# ---- cells and threshold voltages ----------------------------------

set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
puts "cells $cells (taps and macros excluded)"
dict for {flavour count} $counts {
  puts [format "  %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
report_design_area

# ---- worst paths ---------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/place_worst_paths.rpt
