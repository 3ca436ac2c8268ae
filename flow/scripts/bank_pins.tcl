# ------------------------------------------------------------------
# bank_pins.tcl   bank pins by edge, grouped by interface
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

proc edge_span {width from to} {
  return [format "%.2f-%.2f" [expr {$from * $width}] [expr {$to * $width}]]
}

# ---- north edge ----------------------------------------------------

# Clock, reset and scan sit mid-edge, so a mirrored copy keeps its clock
# pin where the others have it. Lookup and completion fields take the
# east half, which faces the slice's ingress in every copy (banks 2 and
# 3 are mirrored), and grants and configuration the west half.
set controls [get_ports {clk rst_n scan_en test_mode scan_in* scan_out*}]
set requests [get_ports {req_valid req_kind* req_op* req_replay req_set* req_tag* req_line* req_agent* req_txn* req_way* req_tracker* req_gen* req_waiters req_state* req_present* req_owner* req_vector*}]
set grants   [get_ports {req_credit req_grant_* cfg_*}]

set_io_pin_constraint -pin_names $controls -region top:[edge_span $width 0.46 0.54]
set_io_pin_constraint -pin_names $grants   -region top:[edge_span $width 0.02 0.45]
set_io_pin_constraint -pin_names $requests -region top:[edge_span $width 0.55 0.98]

# ---- south edge ----------------------------------------------------

set results [get_ports res_*]
set_io_pin_constraint -pin_names $results -region bottom:[edge_span $width 0.02 0.98]
