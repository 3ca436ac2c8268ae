# ------------------------------------------------------------------
# repair_setup.tcl   setup repair after placement, before legalizing
# ------------------------------------------------------------------

# Runs after repair_design on placement parasitics. Only setup is
# repaired here: the stock step after placement also repairs hold on
# ideal clocks, which put 30 hold buffers into the slice before its
# clock tree existed. Hold waits for the tree.
repair_timing -setup -repair_tns 100 -verbose
