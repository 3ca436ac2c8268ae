# ------------------------------------------------------------------
# slice_pins.tcl   slice pins by neighbour edge
# ------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc edge_span {length from to} {
  return [format "%.2f-%.2f" [expr {$from * $length}] [expr {$to * $length}]]
}

# ---- ring stop, north edge -----------------------------------------

# The ingress and response generator sit at mid-length under the ring
# pins. Requests take the west part of the span, responses the east.
set_io_pin_constraint -pin_names [get_ports ring_req*] -region top:[edge_span $width 0.25 0.50]
set_io_pin_constraint -pin_names [get_ports ring_rsp*] -region top:[edge_span $width 0.50 0.75]

# ---- link layer, south edge ----------------------------------------

set_io_pin_constraint -pin_names [get_ports link_snp*] -region bottom:[edge_span $width 0.25 0.60]
set_io_pin_constraint -pin_names [get_ports link_ack*] -region bottom:[edge_span $width 0.60 0.75]

# ---- clock, reset and scan, west edge ------------------------------

set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en test_mode scan_in* scan_out*}] \
  -region left:[edge_span $height 0.10 0.90]
