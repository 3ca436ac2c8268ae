# ------------------------------------------------------------------
# outline.mk   slice outline figures shared by both levels
# ------------------------------------------------------------------

# The slice is a 5:1 rectangle: four banks in a row with 10 um gaps,
# a 30 um north spine above them and a 40 um south spine below. The
# ingress, the four request queues, the configuration decoder and the
# response generator hold about 6,600 flops in the north spine. With a
# 10 um spine the placer put the ingress in the south spine, 130 um from
# its pins. With 20 and 30 um spines the top's global route stayed 625
# gcells over at mid-length, where about 2,500 east-west wires cross a
# column (runs 21 and 24); 30 and 40 um, with a wider and lower bank of
# the same area, brought it to about 165 (run 26). The bank's width
# follows from these figures and its area.
export SLICE_RATIO       = 5
export SLICE_BANK_GAP_UM = 10
export SLICE_NORTH_UM    = 30
export SLICE_SOUTH_UM    = 40
export CORE_MARGIN       = 1.08


# The bank's frozen core, 200.178 x 93.96 um (die 202.34 x 96.12 um,
# 19,448.7 um2), is the outline that the figures above gave release 1.0's
# netlist at 52%. bank_outline.tcl holds the bank there, and the slice's
# outline follows from the bank's.
export BANK_CORE_WIDTH_UM  = 200.178
export BANK_CORE_HEIGHT_UM = 93.96
