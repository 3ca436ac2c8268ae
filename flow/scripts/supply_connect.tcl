# ------------------------------------------------------------------
# supply_connect.tcl   supply pins of cells added after the grid
# ------------------------------------------------------------------

# Port buffers and repair buffers come after the grid's global connect,
# so their supply pins stay loose until the rules are applied again.
global_connect
