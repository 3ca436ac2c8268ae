# ------------------------------------------------------------------
# bank_grt_adjust.tcl   global-route capacity of the bank's layers
# ------------------------------------------------------------------

# The platform's 0.25 made this OpenROAD build detour 137 nets by more
# than 50 um around the south band's congestion, up the pin channels and
# back, for setup -475 ps before repair (run 62). At 0.10 it detoured 45
# and read -73 ps, with M2 at 43% of its capacity and no overflow.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
