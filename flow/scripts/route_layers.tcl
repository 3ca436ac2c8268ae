# ------------------------------------------------------------------
# route_layers.tcl   top routing layer open over the banks
# ------------------------------------------------------------------

# With MAX_ROUTING_LAYER as its top layer, the global router takes that
# layer over a macro as blocked wherever the macro obstructs the layer
# below it, and M7 over the banks was lost where they obstruct M6 (runs
# 19 and 24). The layer above is therefore named too, with no capacity,
# so that no guide uses it, and the layers go back once the guides are
# written (route_layers_end.tcl).
#
# The clock nets keep to SLICE_CLOCK_LAYER_MIN and above, as the
# platform's own global route set-up has them (M4): the tree is built and
# timed on M5 wires (clock_tree_pre.tcl), and routed from M2 up, the
# top's clock came out about 120 ps later at its registers than that
# model had it, with the banks hung 80 to 170 ps off (run 36).
set tech  [[ord::get_db] getTech]
set level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set ::route_layer_above [[$tech findRoutingLayer [expr {$level + 1}]] getName]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::route_layer_above
set_routing_layers -clock  $::env(SLICE_CLOCK_LAYER_MIN)-$::route_layer_above
#
# The layers keep 0.10 of their capacity back, as the bank's do
# (bank_grt_adjust.tcl), in place of the platform's 0.25. A global route
# of the placed slice of run 62 (no clock tree) at 0.25 detoured 219
# nets by more than 50 um over their pins' half-perimeter, the worst by
# 180 um, for 900,324 um of wire; at 0.10, 149 nets, the worst by 116 um,
# for 870,583 um, with no overflow either way (11% of the capacity used).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_global_routing_layer_adjustment $::route_layer_above 1.0
